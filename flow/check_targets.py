# Specification targets of avs_fmc that sign-off does not measure
import os
import re
import subprocess
import sys
import tomllib

from openroad import Design, Tech

from check_floorplan import PIN_EDGES, area

# Targets
UTILISATION_PCT = 56.0
UTILISATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
# The fixed core is 2263.20 x 1512.00 um, whole sites and rows, and the pin
# margin is added on every side, so the die comes out a little under 1.5:1.
ASPECT_TOLERANCE = 0.02
# Guard, not the size target: logic cells of the netlist that the frozen
# outline was sized for. At the mean cell area of the floorplan (20.5 um2),
# 3% of the count is 0.88 point of starting utilisation on the fixed core.
OUTLINE_CELLS = 48963
OUTLINE_CELLS_TOLERANCE = 0.03
# Size target of the requirements, an estimate; "about" is taken as 10%
SIZE_ESTIMATE = 31000
SIZE_TOLERANCE = 0.10
# Misses listed in signoff/pending as targets.NAME are reported as PENDING
PENDING_PREFIX = "targets."
HOLD_SHARE_PCT = 8.0
LOWEST_PIN_LAYER = "Metal2"
SUPPLY_PIN_LAYER = "TopMetal1"

# SRAM clock lead over the register mean at each corner, in ns, the range
# of the clocking section of the specification
LEAD_SLOW_NS = (1.55, 2.05)
LEAD_FAST_NS = (0.60, 1.10)
LEAD_TIMEOUT_S = 1800

# Counted as the synthesis report counts: no buffers, ties or macros. On the
# placed database the delay gates of hold repair are buffers too, and fill,
# decap, antenna and tap cells are no logic.
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
PHYSICAL = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

# A hold cell is an instance that repair_timing -hold named hold<N>, or any
# delay gate. The name covers the plain buffers that hold repair falls back
# to once the kit update bans the delay gates, and the master covers a delay
# gate that was renamed. Nothing else in the flow uses delay gates, since
# synthesis bans them and the tree builder gets buffers only.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate4sd\d_\d+$")

results = []
figures = {}
sessions = []


def report(name, figure, limit, verdict):
    results.append(verdict)
    print(f"{name:<24} {figure:<34} {limit:<30} {verdict}")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    # Tech and Design are kept for the whole run, since the block dies with
    # them and a dropped Tech crashes readDb.
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise ValueError(f"{path} holds no placed design")
    return block


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock()
            and not inst.getMaster().getType().startswith(PHYSICAL)
            and not BUFFERS.match(inst.getMaster().getName())
            and inst.getMaster().getName() not in TIES]


def check_floorplan(path):
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # Cells and macros over the fixed core
    utilisation = 100 * area(block, block.getInsts()) / (core.dx() * core.dy() / dbu / dbu)
    figures["utilisation_start_pct"] = f"{utilisation:.2f}"
    figures["core_width_um"] = f"{core.dx() / dbu:.2f}"
    figures["core_height_um"] = f"{core.dy() / dbu:.2f}"
    report("utilisation_start_pct", f"{utilisation:.2f}% (core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f})",
           f"{UTILISATION_PCT:.0f}% +/- {UTILISATION_TOLERANCE_PCT:.0f} point",
           "PASS" if abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT else "FAIL")

    # Long side east-west, so the die is wider than tall
    width, height = die.dx() / dbu, die.dy() / dbu
    aspect = width / height
    figures["outline_aspect"] = f"{aspect:.3f}"
    figures["die_width_um"] = f"{width:.2f}"
    figures["die_height_um"] = f"{height:.2f}"
    report("outline_aspect", f"{aspect:.3f} ({width:.0f} x {height:.0f} um)",
           f"{ASPECT}:1 +/- {100 * ASPECT_TOLERANCE:.0f}%, E-W",
           "PASS" if abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE else "FAIL")


def judge_count(name, count):
    figures[name] = str(count)
    off = count / OUTLINE_CELLS - 1
    report(name, f"{count} ({100 * off:+.1f}% of outline's)",
           f"{OUTLINE_CELLS} +/- {100 * OUTLINE_CELLS_TOLERANCE:.0f}% (outline)",
           "PASS" if abs(off) <= OUTLINE_CELLS_TOLERANCE else "FAIL")


def pending_items():
    path = os.environ.get("TARGETS_PENDING", "signoff/pending")
    with open(path) as stream:
        keys = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    return {key[len(PENDING_PREFIX):] for key in keys if key.startswith(PENDING_PREFIX)}


def judge_size(count):
    name = "size_cells_logic"
    figures[name] = str(count)
    off = count / SIZE_ESTIMATE - 1
    met = abs(off) <= SIZE_TOLERANCE
    listed = name in pending_items()
    if met:
        verdict = "FAIL" if listed else "PASS"
    else:
        verdict = "PENDING" if listed else "FAIL"
    if met and listed:
        print(f"  {name} is met but still listed in signoff/pending")
    report(name, f"{count} ({100 * off:+.0f}% of estimate)",
           f"about {SIZE_ESTIMATE} (estimate, +/- {100 * SIZE_TOLERANCE:.0f}%)", verdict)


def check_synthesis(path):
    with open(path) as stream:
        text = stream.read()
    counts = re.findall(r"^\s*(\d+)\s+\S+\s+cells$", text, re.MULTILINE)
    if "partially selected" not in text or len(counts) != 1:
        raise ValueError(f"{path} has no single cell count of a partial selection")
    judge_count("outline_cells_logic", int(counts[0]))
    judge_size(int(counts[0]))


def check_final(path):
    block = load(path)
    judge_count("outline_cells_placed", len(logic_cells(block)))

    # Die against the specification's goal, as the sign-off limits state it
    limits = os.environ.get("TARGETS_LIMITS", "signoff/avs_fmc.limits.toml")
    with open(limits, "rb") as stream:
        goals = tomllib.load(stream).get("goal", [])
    ceiling = next((goal["max"] for goal in goals if goal.get("figure") == "die_area_um2"), None)
    if ceiling is None:
        raise ValueError(f"{limits} has no die_area_um2 goal")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_area = die.dx() * die.dy() / dbu / dbu
    figures["die_area_um2"] = f"{die_area:.0f}"
    report("die_area_um2", f"{die_area:,.0f} ({die.dx() / dbu:.2f} x {die.dy() / dbu:.2f})",
           f"<= {ceiling:,}", "PASS" if die_area <= ceiling else "FAIL")

    # Hold share of the standard-cell area, macros, fill and decap aside
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
    hold = [inst for inst in cells
            if HOLD_NAME.match(inst.getName()) or HOLD_MASTER.match(inst.getMaster().getName())]
    cell_area = area(block, cells)
    hold_area = area(block, hold)
    share = 100 * hold_area / cell_area
    figures["hold_cells"] = str(len(hold))
    figures["hold_cell_area_um2"] = f"{hold_area:.0f}"
    figures["cell_area_um2"] = f"{cell_area:.0f}"
    figures["hold_cell_area_pct"] = f"{share:.2f}"
    report("hold_cell_area_pct", f"{share:.2f}% ({len(hold)} cells)", f"< {HOLD_SHARE_PCT:.0f}% of cell area",
           "PASS" if share < HOLD_SHARE_PCT else "FAIL")

    check_pins(block)


def check_pins(block):
    die = block.getDieArea()
    tech = block.getTech()
    lowest = tech.findLayer(LOWEST_PIN_LAYER).getRoutingLevel()
    supply_layer = tech.findLayer(SUPPLY_PIN_LAYER)

    # Pin sides, by the floorplan check's table of edges
    misplaced = []
    signal_layers = set()
    low_pins = []
    ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = bterm.getName()
        edge = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, name)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if edge is None or not boxes:
            misplaced.append(name)
            continue
        for box in boxes:
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
            if not on_edge and name not in misplaced:
                misplaced.append(name)
            layer = box.getTechLayer()
            signal_layers.add((layer.getRoutingLevel(), layer.getName()))
            if layer.getRoutingLevel() < lowest and name not in low_pins:
                low_pins.append(name)
    for name in misplaced[:5]:
        print(f"  {name} is off its planned edge")
    figures["pins_off_edge"] = str(len(misplaced))
    report("pin_sides", f"{len(misplaced)} of {ports} off edge", "0 off edge",
           "PASS" if ports and not misplaced else "FAIL")

    # Layers of the signal pins. The ceiling (nothing on TopMetal2, for pins
    # and wires) is the sign-off routing check's top_layer and is not
    # repeated here.
    for name in low_pins[:5]:
        print(f"  {name} lies below {LOWEST_PIN_LAYER}")
    names = [name for _, name in sorted(signal_layers)]
    figures["pins_below_metal2"] = str(len(low_pins))
    report("signal_pin_layers", f"{names[0]} to {names[-1]}" if names else "none",
           f"{LOWEST_PIN_LAYER} and above", "PASS" if names and not low_pins else "FAIL")

    # Supply pins, where the chip's straps land
    supply_layers = set()
    stray = 0
    on_layer = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                supply_layers.add(box.getTechLayer().getName())
                if box.getTechLayer() == supply_layer:
                    on_layer[bterm.getSigType()] = on_layer.get(bterm.getSigType(), 0) + 1
                else:
                    stray += 1
    figures["supply_pins_off_topmetal1"] = str(stray)
    report("supply_pin_layers", ", ".join(sorted(supply_layers)) or "none",
           f"{SUPPLY_PIN_LAYER} only, VDD and VSS",
           "PASS" if not stray and set(on_layer) == {"POWER", "GROUND"} else "FAIL")


def check_clock_lead(path):
    spef = os.environ.get("TARGETS_SPEF") or os.path.join(os.path.dirname(path), "6_final.spef")
    for needed in (path, spef):
        if not os.path.isfile(needed):
            raise FileNotFoundError(f"{needed} does not exist")
    folder = os.path.dirname(os.environ["TARGETS_OUT"]) or "."
    os.makedirs(folder, exist_ok=True)

    # Each corner in an openroad session of its own, with the timing views
    # and SDC read as the flow stages read them
    for corner, (low, high) in (("slow", LEAD_SLOW_NS), ("fast", LEAD_FAST_NS)):
        log = os.path.join(folder, f"clock_lead_{corner}.log")
        command = ["openroad", "-no_init", "-exit", "-threads", os.environ.get("NUM_THREADS", "4"),
                   "flow/clock_lead.tcl"]
        with open(log, "w") as stream:
            run = subprocess.run(command, env=dict(os.environ, LEAD_ODB=path, LEAD_SPEF=spef, LEAD_CORNER=corner),
                                 stdout=stream, stderr=subprocess.STDOUT, timeout=LEAD_TIMEOUT_S)
        with open(log) as stream:
            text = stream.read()
        if run.returncode:
            print("\n".join(f"  {line}" for line in text.splitlines()[-5:]))
            raise RuntimeError(f"flow/clock_lead.tcl stopped with status {run.returncode}, see {log}")

        match = re.search(rf"^clock lead {corner}: registers ([-\d.]+) ns .*, SRAMs ([-\d.]+) ns "
                          rf"\(([-\d.]+) to ([-\d.]+)\), lead ([-\d.]+) ns$", text, re.MULTILINE)
        if not match:
            raise ValueError(f"{log} has no clock lead line for {corner}")
        registers, sram, lead = float(match.group(1)), float(match.group(2)), float(match.group(5))
        figures[f"sram_clock_lead_{corner}_ns"] = f"{lead:.3f}"
        figures[f"register_clock_mean_{corner}_ns"] = f"{registers:.3f}"
        figures[f"sram_clock_mean_{corner}_ns"] = f"{sram:.3f}"
        report(f"sram_clock_lead_{corner}", f"{lead:.3f} ns ({registers:.3f} - {sram:.3f})",
               f"{low} to {high} ns", "PASS" if low <= lead <= high else "FAIL")


def main():
    output = os.environ["TARGETS_OUT"]
    steps = [
        (["utilisation_start_pct", "outline_aspect"], check_floorplan, os.environ["TARGETS_FLOORPLAN_ODB"]),
        (["outline_cells_logic", "size_cells_logic"], check_synthesis, os.environ["TARGETS_SYNTH_REPORT"]),
        (["outline_cells_placed", "die_area_um2", "hold_cell_area_pct", "pin_sides", "signal_pin_layers",
          "supply_pin_layers"], check_final, os.environ["TARGETS_ODB"]),
        (["sram_clock_lead_slow", "sram_clock_lead_fast"], check_clock_lead, os.environ["TARGETS_ODB"]),
    ]
    print(f"{'target':<24} {'figure':<34} {'limit':<30} result")
    for names, step, path in steps:
        done = len(results)
        try:
            step(path)
        except Exception as error:
            print(f"  could not measure on {path}: {error}")
            for name in names[len(results) - done:]:
                report(name, "not measured", "-", "FAIL")

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as stream:
        stream.write("# written by flow/check_targets.py\n")
        for key, value in figures.items():
            stream.write(f"{key}={value}\n")

    failed = results.count("FAIL")
    pending = results.count("PENDING")
    print(f"targets: {'FAIL' if failed else 'PASS'} ({failed} failed of {len(results)}, {pending} pending)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
