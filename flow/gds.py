# DEF to GDS with the kit's cell and SRAM layouts, in KLayout
import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
top = os.environ["FLOW_TOP"]
macros = os.environ["FLOW_MACROS"].split()
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]

# LEF and DEF read with the kit's layer map. The map and every LEF are given
# by absolute path, because the technology file's paths would count from the
# DEF's folder and a missed LEF drops the signal vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = [
    os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(ref, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {def_file} has no cell {top}")

# Cells from LEF are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = [os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(ref, "sg13g2_sram", "gds", f"{macro}.gds") for macro in macros]
for path in cell_gds:
    layout.read(path)

# Only the tree under the top is written
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# A placed cell without layout is an error. The SRAMs' own bit-cell
# kit holds a few cells that are empty by design.
errors = 0
for cell in result.each_cell():
    if cell.name == top or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(out_file)
print(f"gds: {out_file} written, {result.cells()} cells")
