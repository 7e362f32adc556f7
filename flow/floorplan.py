# Outline, macro placement, keep-outs and pins of avs_fmc
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

CORE_WIDTH = float(os.environ["CORE_WIDTH"])
CORE_HEIGHT = float(os.environ["CORE_HEIGHT"])
MARGIN = float(os.environ["CORE_MARGIN"])
HALO = float(os.environ["MACRO_HALO"])
# Channels narrower than this between macros or a macro and the core edge are blocked
CHANNEL_MIN = 2 * HALO + 40.0
# Room for the read registers of data way 2 under the list table
LIST_TABLE_GAP = 110.0
# Logic between data way 3 and the upright averager store
STORE_SOUTH_GAP = 140.0

DATA = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TAG = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def fail(message):
    print(f"[ERROR FLOW-FLOORPLAN] {message}")
    sys.exit(1)


def index_of(inst):
    numbers = re.findall(r"\d+", inst.getName().replace("u_macro", ""))
    if not numbers:
        fail(f"{inst.getName()} carries no index in its path")
    return int(numbers[-1])


def find_macros(block):
    by_master = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)

    data = sorted(by_master.get(DATA, []), key=index_of)
    tags = sorted(by_master.get(TAG, []), key=index_of)
    small = by_master.get(SMALL, [])
    list_table = [inst for inst in small if not re.search(r"avg|aver", inst.getName())]
    averager = [inst for inst in small if re.search(r"avg|aver", inst.getName())]

    if [index_of(inst) for inst in data] != [0, 1, 2, 3]:
        fail(f"expected data ways 0 to 3, found {[inst.getName() for inst in data]}")
    if [index_of(inst) for inst in tags] != [0, 1]:
        fail(f"expected tags 0 and 1, found {[inst.getName() for inst in tags]}")
    if len(list_table) != 1 or len(averager) != 1 or len(small) != 2:
        fail(f"expected one list table and one averager store, found {[inst.getName() for inst in small]}")
    return data, tags, list_table[0], averager[0]


def area_um2(block, insts):
    dbu = block.getDbUnitsPerMicron()
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["FLOORPLAN_IN"])
    block = design.getBlock()
    db = block.getDb()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return int(round(value * dbu))

    # Outline frozen at RTL freeze
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = area_um2(block, cells)
    macro_area = area_um2(block, macros)

    site = None
    for lib in db.getLibs():
        site = site or lib.findSite("CoreSite")
    if site is None:
        fail("site CoreSite is missing")
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    width = round(CORE_WIDTH / site_width) * site_width
    height = round(CORE_HEIGHT / row_height) * row_height
    if abs(width - CORE_WIDTH) > 1e-3 or abs(height - CORE_HEIGHT) > 1e-3:
        fail(f"core {CORE_WIDTH} x {CORE_HEIGHT} um is not a whole number of sites and rows")
    margin = math.ceil(MARGIN / row_height) * row_height
    # The core starts on the site grid, so its west margin is a little wider
    # than the east one.
    core_x = math.ceil(margin / site_width) * site_width
    die = odb.Rect(0, 0, um(width + 2 * margin), um(height + 2 * margin))
    core = odb.Rect(um(core_x), um(margin), um(core_x + width), um(margin + height))
    design.getFloorplan().initFloorplan(die, core, site)
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu

    print(f"floorplan: cells {cell_area:.0f} um2 ({len(cells)}), macros {macro_area:.0f} um2 ({len(macros)})")
    print(f"floorplan: core {width:.2f} x {height:.2f} um = {width * height:.0f} um2, "
          f"die {width + 2 * margin:.2f} x {height + 2 * margin:.2f} um, "
          f"utilisation {100 * (cell_area + macro_area) / (width * height):.2f}%")

    # Tracks on the cells' grid
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        design.evalTclString(f"make_tracks {layer} -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42")
    design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")

    # Macros
    data, tags, list_table, averager = find_macros(block)
    xl, yl, xh, yh = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    def floor_row(y):
        return yl + math.floor((y - yl) / row_height + 1e-6) * row_height

    def ceil_row(y):
        return yl + math.ceil((y - yl) / row_height - 1e-6) * row_height

    def size(inst):
        return inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu

    def place(inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(um(x), um(y))
        box = inst.getBBox()
        inst.setLocation(2 * um(x) - box.xMin(), 2 * um(y) - box.yMin())
        inst.setPlacementStatus("FIRM")
        print(f"macro {inst.getName()}: {orient} at ({x:.2f}, {y:.2f})")

    data_width, data_height = size(data[0])
    east_x = xl + math.floor((xh - xl - data_width) / site_width) * site_width
    north_y = floor_row(yh - data_height)
    # Data ways flush in the corners, pin edges toward the centre
    place(data[0], xl, north_y, "R0")
    place(data[1], east_x, north_y, "R0")
    place(data[2], xl, yl, "MX")
    place(data[3], east_x, yl, "MX")

    # Tags back to back at the west centre
    tag_width, tag_height = size(tags[0])
    middle = floor_row((yl + yh) / 2)
    place(tags[0], xl, middle, "MX")
    place(tags[1], xl, middle - tag_height, "R0")

    # List table under the tags, pins up toward the probe and the command input
    list_y = ceil_row(yl + data_height + LIST_TABLE_GAP)
    place(list_table, xl, list_y, "MX")

    # Averager store upright along the east edge, pins facing west. Lying
    # across the east half it left only TopMetal1 for north-south wires and
    # crowded its 200 pins under the averager logic; upright it blocks only
    # the east edge, and the prediction pins stand above it.
    small_width, small_height = size(averager)
    store_x = xl + math.floor((xh - xl - small_height) / site_width) * site_width
    store_y = ceil_row(data[3].getBBox().yMax() / dbu + STORE_SOUTH_GAP)
    place(averager, store_x, store_y, "R270")

    # Rows under the macros and their keep-out go
    design.evalTclString(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

    # Narrow channels get a hard blockage
    boxes = [(inst.getName(), inst.getBBox()) for inst in macros]
    edges = {"core west": odb.Rect(core.xMin() - 1, core.yMin(), core.xMin(), core.yMax()),
             "core east": odb.Rect(core.xMax(), core.yMin(), core.xMax() + 1, core.yMax()),
             "core south": odb.Rect(core.xMin(), core.yMin() - 1, core.xMax(), core.yMin()),
             "core north": odb.Rect(core.xMin(), core.yMax(), core.xMax(), core.yMax() + 1)}
    blocked = 0
    for i, (name, box) in enumerate(boxes):
        for other_name, other in boxes[i + 1:] + list(edges.items()):
            overlap_x = min(box.xMax(), other.xMax()) - max(box.xMin(), other.xMin())
            overlap_y = min(box.yMax(), other.yMax()) - max(box.yMin(), other.yMin())
            if overlap_x > 0 and overlap_y > 0 and other_name not in edges:
                fail(f"{name} overlaps {other_name}")
            gap_x = max(box.xMin(), other.xMin()) - min(box.xMax(), other.xMax())
            gap_y = max(box.yMin(), other.yMin()) - min(box.yMax(), other.yMax())
            if overlap_y > 0 and 0 < gap_x < um(CHANNEL_MIN):
                channel = (min(box.xMax(), other.xMax()), max(box.yMin(), other.yMin()),
                           max(box.xMin(), other.xMin()), min(box.yMax(), other.yMax()))
            elif overlap_x > 0 and 0 < gap_y < um(CHANNEL_MIN):
                channel = (max(box.xMin(), other.xMin()), min(box.yMax(), other.yMax()),
                           min(box.xMax(), other.xMax()), max(box.yMin(), other.yMin()))
            else:
                continue
            odb.dbBlockage_create(block, *channel)
            blocked += 1
            print(f"blockage: channel between {name} and {other_name}, "
                  f"{(channel[2] - channel[0]) / dbu:.1f} x {(channel[3] - channel[1]) / dbu:.1f} um")
    print(f"floorplan: {blocked} channel blockages")

    # Pins by interface
    def ports(pattern):
        names = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]

        def key(name):
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            return (match.group(1), int(match.group(2))) if match else (name, -1)
        found = sorted(names, key=key)
        if not found:
            fail(f"no port matches {pattern}")
        return found

    def group(*patterns):
        names = []
        for pattern in patterns:
            names += ports(pattern)
        return names

    def layer_pin(layer_name, along_x):
        layer = tech.getDB().getTech().findLayer(layer_name)
        width = layer.getWidth() / dbu
        length = max(1.0, layer.getArea() / width if layer.getArea() else 0.0)
        return (width, length) if along_x else (length, width)

    def place_edge(names, edge, start, pitch, layer):
        die_w, die_h = die.xMax() / dbu, die.yMax() / dbu
        pin_w, pin_h = layer_pin(layer, edge in ("north", "south"))
        for k, name in enumerate(names):
            along = start + k * pitch
            x, y = {"west": (0.0, along), "east": (die_w, along),
                    "south": (along, 0.0), "north": (along, die_h)}[edge]
            design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                                 f"-pin_size {{{pin_w:.3f} {pin_h:.3f}}} -force_to_die_boundary")

    def centred(count, pitch, low, high):
        span = (count - 1) * pitch
        if span > high - low:
            fail(f"{count} pins at {pitch} um need {span:.0f} um, but only {high - low:.0f} um are free")
        return low + (high - low - span) / 2

    horizontal_pitch = 1.68
    vertical_pitch = 1.92

    west = group(r"cmd_.*", "clk", "rst_n")
    west = [name for name in west if name not in ("clk", "rst_n")]
    west = west[:len(west) // 2] + ["rst_n", "clk"] + west[len(west) // 2:]
    # Pins may face a keep-out, since their wires run across it, but never a macro
    west_low = list_table.getBBox().yMax() / dbu + 2.0
    west_high = tags[1].getBBox().yMin() / dbu - 2.0
    place_edge(west, "west", centred(len(west), horizontal_pitch, west_low, west_high), horizontal_pitch, "Metal3")

    east = group(r"pred_.*")
    east_low = averager.getBBox().yMax() / dbu + HALO
    east_high = data[1].getBBox().yMin() / dbu - 2.0
    place_edge(east, "east", centred(len(east), horizontal_pitch, east_low, east_high), horizontal_pitch, "Metal3")

    gap_low = data[0].getBBox().xMax() / dbu + 2.0
    gap_high = data[1].getBBox().xMin() / dbu - 2.0
    north = group(r"m_axi_ar.*", r"m_axi_r[^a].*")
    place_edge(north, "north", centred(len(north), vertical_pitch, gap_low, gap_high), vertical_pitch, "Metal4")

    south_ahb = group(r"ahb_.*")
    south = south_ahb[:len(south_ahb) // 2] + ["hresetn", "hclk"] + south_ahb[len(south_ahb) // 2:] \
        + group(r"scan_en", r"scan_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
    place_edge(south, "south", centred(len(south), vertical_pitch, gap_low, gap_high), vertical_pitch, "Metal4")

    placed = {bterm.getName() for bterm in block.getBTerms()
              if any(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for bpin in bterm.getBPins())}
    missing = sorted({bterm.getName() for bterm in block.getBTerms()} - placed)
    if missing:
        fail(f"ports without a planned edge: {missing}")
    print(f"floorplan: pins west {len(west)}, east {len(east)}, north {len(north)}, south {len(south)}")

    design.writeDb(os.environ["FLOORPLAN_OUT"])


main()
