# Layout picture of a placed or routed DEF: macros, and standard cells
# coloured by unit, written as a small PNG.
# Run with the klayout Python module: python picture.py DEF PNG
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Master sizes from the LEF views
sizes = {}
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
sram_lef = os.path.join(kit, "sg13g2_sram", "lef")
lefs += [os.path.join(sram_lef, name) for name in os.listdir(sram_lef) if name.endswith(".lef")]
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Units and their colours
units = [("u_cache", 0xd95f02), ("u_interp", 0x1b9e77), ("u_align", 0x66a61e),
         ("u_fetch_plan", 0xe6ab02), ("u_avg", 0x7570b3), ("u_vector", 0xe7298a),
         ("u_list_build", 0xa6761d), ("u_cmd_in", 0x1f78b4), ("u_desc_regs", 0x6a3d9a),
         ("u_ahb_regs", 0xb15928), ("u_crossing", 0xb15928)]
other = 0xbbbbbb
macro_colour = 0x404040

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("avs_fmc")
layers = {}
colours = {}


def layer_of(colour):
    if colour not in layers:
        number = len(layers) + 1
        layers[colour] = layout.layer(number, 0)
        colours[number] = colour
    return layers[colour]


text = open(def_file).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_box = db.Box(*[int(value) * 1000 // units_per_micron for value in die.groups()])
top.shapes(layer_of(0x000000)).insert(db.Path([db.Point(die_box.left, die_box.bottom), db.Point(die_box.right, die_box.bottom),
                                               db.Point(die_box.right, die_box.top), db.Point(die_box.left, die_box.top),
                                               db.Point(die_box.left, die_box.bottom)], 2000))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components.split(";"):
    found = pattern.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes or "fill" in master or "decap" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) * 1000 // units_per_micron
    y0 = int(y) * 1000 // units_per_micron
    box = db.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000))
    if master.startswith("RM_IHPSG13"):
        colour = macro_colour
    else:
        colour = next((value for prefix, value in units if name.lstrip("\\").startswith(prefix)), other)
    top.shapes(layer_of(colour)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours.get(properties.source_layer, 0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 610)
