# Holds the placed avs_fmc to its floorplan and scan plan
import os
import re
import sys

from openroad import Design, Tech

DATA = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TAG = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
# Flip-flops and latches (dlh*, dll*); the delay gates (dlygate*) are not
# storage: the scan trace passes through them like buffers
FLOP = re.compile(r"^sg13g2_s?df|^sg13g2_dl[hl]")
SYNCHRONISER = re.compile(r"(^|[./])sync_q\\?\[\d+\\?\]")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")

PIN_EDGES = [
    (r"cmd_.*|clk|rst_n", "west"),
    (r"pred_.*", "east"),
    (r"m_axi_.*", "north"),
    (r"ahb_.*|scan_.*|hclk|hresetn", "south"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def area(block, insts):
    dbu = block.getDbUnitsPerMicron()
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu


def check_utilisation(path):
    tech, design, block = load(path)
    target = float(os.environ["CORE_UTILISATION"])
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    used = area(block, block.getInsts()) / (core.dx() * core.dy() / dbu / dbu)
    print(f"utilisation at the floorplan: {100 * used:.2f}% (target {100 * target:.0f}%)")
    if abs(used - target) > 0.01:
        fail(f"utilisation {100 * used:.2f}% is not within 1 point of {100 * target:.0f}%")


def index_of(inst):
    numbers = re.findall(r"\d+", inst.getName().replace("u_macro", ""))
    return int(numbers[-1]) if numbers else -1


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    row = block.getRows()[0].getSite().getHeight() if block.getRows() else 0
    halo = int(float(os.environ["MACRO_HALO"]) * dbu)
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            fail(f"macro {inst.getName()} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"macro {inst.getName()} is off the manufacturing grid")
    for i, inst in enumerate(macros):
        for other in macros[i + 1:]:
            a, b = inst.getBBox(), other.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                fail(f"macros {inst.getName()} and {other.getName()} overlap")

    def near(a, b):
        return abs(a - b) <= row

    def expect(inst, orient, where, ok):
        if inst.getOrient() != orient:
            fail(f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
        if not ok:
            fail(f"{inst.getName()} is not {where}")

    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    data = sorted(by_master.get(DATA, []), key=index_of)
    tags = sorted(by_master.get(TAG, []), key=index_of)
    small = by_master.get(SMALL, [])
    lists = [inst for inst in small if not re.search(r"avg|aver", inst.getName())]
    averagers = [inst for inst in small if re.search(r"avg|aver", inst.getName())]
    if [index_of(inst) for inst in data] != [0, 1, 2, 3] or [index_of(inst) for inst in tags] != [0, 1] \
            or len(lists) != 1 or len(averagers) != 1:
        fail("the eight macros are not found by master and path")
        return

    middle_low = core.yMin() + core.dy() // 3
    middle_high = core.yMax() - core.dy() // 3
    corners = [("north-west", "R0", True, True), ("north-east", "R0", False, True),
               ("south-west", "MX", True, False), ("south-east", "MX", False, False)]
    for inst, (where, orient, west, north) in zip(data, corners):
        box = inst.getBBox()
        x_ok = near(box.xMin(), core.xMin()) if west else near(box.xMax(), core.xMax())
        y_ok = near(box.yMax(), core.yMax()) if north else near(box.yMin(), core.yMin())
        expect(inst, orient, f"flush in the {where} corner", x_ok and y_ok)

    tag0, tag1 = (inst.getBBox() for inst in tags)
    expect(tags[0], "MX", "above tag 1, back to back at the west centre",
           tag0.yMin() == tag1.yMax() and near(tag0.xMin(), core.xMin())
           and middle_low <= tag0.yMin() <= middle_high)
    expect(tags[1], "R0", "at the west edge", near(tag1.xMin(), core.xMin()))

    table = lists[0].getBBox()
    expect(lists[0], "MX", "at the west edge between data way 2 and the tags",
           near(table.xMin(), core.xMin()) and data[2].getBBox().yMax() < table.yMin() < tag1.yMin())
    store = averagers[0].getBBox()
    expect(averagers[0], "R270", "upright at the east edge between data ways 3 and 1",
           near(store.xMax(), core.xMax()) and data[3].getBBox().yMax() < store.yMin()
           and store.yMax() < data[1].getBBox().yMin())

    # Keep-out: no cell within the halo of a macro
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            outer = macro.getBBox()
            if box.xMax() > outer.xMin() - halo and box.xMin() < outer.xMax() + halo \
                    and box.yMax() > outer.yMin() - halo and box.yMin() < outer.yMax() + halo:
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies within the keep-out of {macro.getName()}")
    if intruders:
        fail(f"{intruders} cells lie within macro keep-outs")
    print(f"macros: {len(macros)} checked")


def check_pins(block, top_level):
    die = block.getDieArea()
    gap_low = gap_high = None
    data = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == DATA), key=index_of)
    if len(data) == 4:
        gap_low, gap_high = data[0].getBBox().xMax(), data[1].getBBox().xMin()
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, name)), None)
        if edge is None:
            fail(f"port {name} has no planned edge")
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top_level:
                    fail(f"port {name} is on {layer.getName()}, above the top routing layer")
                on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                           "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
                if not on_edge:
                    fail(f"port {name} is not on the {edge} edge")
                if edge == "north" and gap_low is not None and not (gap_low <= box.xMin() and box.xMax() <= gap_high):
                    fail(f"port {name} is not in the gap between data ways 0 and 1")
        count += 1
    print(f"pins: {count} checked")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((term.getInst() for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master in CLOCK_GATES:
            net = driver.findITerm("CLK").getNet()
        elif master.startswith(PASS_CELLS):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """SCD pins and scan outputs that a net reaches, through buffers and inverters."""
    found, ports, seen, todo = [], [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SCD":
                found.append(inst)
            elif inst.getMaster().getName().startswith(PASS_CELLS):
                todo.append(inst.findITerm("Y" if inst.getMaster().getName().startswith("sg13g2_inv_") else "X").getNet())
    return found, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if inst.getMaster().getName() not in SCAN_FLOPS]
    for name in plain[:5]:
        fail(f"{name} is not a scan flop")
    if plain:
        fail(f"{len(plain)} flops are not scan flops")

    stitched = [inst for inst in flops if inst.findITerm("SCD") and inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        print(f"scan: {len(flops)} scan flops, chains not stitched yet")
        return
    expected = int(os.environ["SCAN_CHAINS_CLK"]) + int(os.environ["SCAN_CHAINS_HCLK"])
    on_chain = set()
    for index in range(expected):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"chain {index} has no scan_in[{index}]")
            continue
        clock = "clk" if index < int(os.environ["SCAN_CHAINS_CLK"]) else "hclk"
        net, length, last = scan_in.getNet(), 0, None
        while True:
            heads, ports = scan_loads(net)
            if ports:
                if ports != [f"scan_out[{index}]"] or heads:
                    fail(f"chain {index} ends on {ports} after {length} flops")
                break
            if len(heads) != 1:
                fail(f"chain {index} forks or breaks after {length} flops ({len(heads)} next flops)")
                break
            last = heads[0]
            if last.getId() in on_chain:
                fail(f"chain {index} loops at {last.getName()}")
                break
            on_chain.add(last.getId())
            root = clock_root(last.findITerm("CLK"))
            if root != clock:
                fail(f"chain {index} holds {last.getName()}, clocked by {root}, not {clock}")
            length += 1
            net = last.findITerm("Q").getNet()
        if last is not None and SYNCHRONISER.search(last.getName()):
            fail(f"chain {index} ends on the synchroniser stage {last.getName()}")
        print(f"scan chain {index}: {clock}, {length} flops")
    extra = block.findBTerm(f"scan_in[{expected}]")
    if extra is not None:
        fail(f"there are more than {expected} scan inputs")
    missing = len(flops) - len(on_chain)
    if missing:
        fail(f"{missing} scan flops are on no chain")


def main():
    top = os.environ["MAX_ROUTING_LAYER"]
    check_utilisation(os.environ["CHECK_FLOORPLAN_ODB"])

    tech, design, block = load(os.environ["CHECK_PLACE_ODB"])
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    top_level = levels["TopMetal1"]
    if top not in levels or levels[top] == 0:
        fail(f"MAX_ROUTING_LAYER {top} is no routing layer")
    elif levels[top] > top_level:
        fail(f"MAX_ROUTING_LAYER {top} lies above TopMetal1")
    check_macros(block)
    check_pins(block, top_level)
    check_scan(block)

    if failures:
        print(f"floorplan check: FAIL ({len(failures)})")
        sys.exit(1)
    print("floorplan check: PASS")


if __name__ == "__main__":
    main()
