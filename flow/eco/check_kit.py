# The updated kit against the installed one: only the banned cells gone, no
# figure looser than the kit's and the specification's increases applied
import argparse
import os
import re
import sys
from decimal import Decimal

# The specification's kit update, stated here again so that a wrong figure
# in flow/eco/kit_update.py cannot pass its own check
BANNED = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"}
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
INCREASE = {"Metal2": Decimal("1.10"), "Metal3": Decimal("1.10"), "Metal4": Decimal("1.10"),
            "Metal5": Decimal("1.10"), "TopMetal1": Decimal("1.06")}
RULES_LEVEL = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}
RULES_NAME = "IHP_rcx_patterns.rules"

verdicts = []


def report(item, figure, verdict, detail=""):
    verdicts.append(verdict)
    print(f"{item:<34} {figure:<44} {verdict}")
    if detail:
        print(f"  {detail}")


def liberty_parts(path):
    """Text before the first cell, and each cell's text up to the next cell"""
    with open(path) as stream:
        lines = stream.readlines()
    starts = [i for i, line in enumerate(lines) if re.match(r"^\s*cell\s*\(", line)]
    if not starts:
        raise ValueError(f"{path} has no cell")
    cells = {}
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        name = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", lines[start]).group(1)
        cells[name] = "".join(lines[start:end])
    header = "".join(lines[:starts[0]])
    return header, cells


def check_liberty(kit, update):
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        item = f"liberty {corner}"
        try:
            kit_header, kit_cells = liberty_parts(os.path.join(kit, "sg13g2_stdcell", "lib", name))
            header, cells = liberty_parts(os.path.join(update, "libs.ref", "sg13g2_stdcell", "lib", name))
        except (OSError, ValueError, AttributeError) as error:
            report(item, "not read", "FAIL", str(error))
            continue
        removed = set(kit_cells) - set(cells)
        added = set(cells) - set(kit_cells)
        changed = sorted(cell for cell in cells if cell in kit_cells and cells[cell] != kit_cells[cell])
        # The update's note is a comment of its own ahead of the library group
        plain_header = re.sub(r"/\* Kit update of the ECO:.*?\*/\n", "", header, count=1, flags=re.DOTALL)
        problems = []
        if removed != BANNED:
            problems.append(f"removed {sorted(removed)}, expected exactly {sorted(BANNED)}")
        if added:
            problems.append(f"cells not in the kit: {sorted(added)}")
        if changed:
            problems.append(f"cells that differ from the kit's: {changed[:5]}")
        if plain_header != kit_header:
            problems.append("library header differs from the kit's")
        report(item, f"{len(cells)} of {len(kit_cells)} cells, {len(removed)} removed",
               "FAIL" if problems else "PASS", "; ".join(problems))

    sram = os.path.join(update, "libs.ref", "sg13g2_sram")
    same = os.path.isdir(sram) and os.path.samefile(sram, os.path.join(kit, "sg13g2_sram"))
    report("liberty SRAM", "the kit's" if same else "not the kit's", "PASS" if same else "FAIL")


def lef_capacitance(lef, layer):
    with open(lef) as stream:
        text = stream.read()
    body = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}\s*$", text, re.MULTILINE | re.DOTALL).group(1)
    width = Decimal(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE).group(1))
    rpersq = Decimal(re.search(r"RPERSQ\s+(\S+)\s*;", body).group(1))
    cpersq = Decimal(re.search(r"CPERSQDIST\s+(\S+)\s*;", body).group(1))
    edge = Decimal(re.search(r"EDGECAPACITANCE\s+(\S+)\s*;", body).group(1))
    return {"resistance": rpersq / width / 1000, "capacitance": cpersq * width + 2 * edge}


def layer_rc(path):
    """{(kind, name): {resistance, capacitance}} of every set_layer_rc and set_wire_rc"""
    entries = {}
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] not in ("set_layer_rc", "set_wire_rc"):
                raise ValueError(f"{path}: unexpected line '{line}'")
            key = (words[1], words[2] if words[0] == "set_layer_rc" else "")
            values = {words[i][1:]: Decimal(words[i + 1]) for i in range(1, len(words) - 1)
                      if words[i] in ("-resistance", "-capacitance")}
            entries[key] = values
    return entries


def check_layer_rc(kit, platform, update):
    try:
        kit_rc = layer_rc(os.path.join(platform, "setRC.tcl"))
        new_rc = layer_rc(os.path.join(update, "platform", "setRC.tcl"))
        lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
        for layer in INCREASE:
            kit_rc.setdefault(("-layer", layer), lef_capacitance(lef, layer))
    except (OSError, ValueError, AttributeError) as error:
        report("layer RC", "not read", "FAIL", str(error))
        return
    for key, values in sorted(kit_rc.items()):
        item = f"layer RC {key[0][1:]} {key[1]}" if key[0] in ("-layer", "-via") else f"wire RC {key[0][1:]}"
        factor = INCREASE.get(key[1], Decimal(1)) if key[0] == "-layer" else Decimal(1)
        new = new_rc.get(key)
        if new is None or set(new) != set(values):
            report(item, "missing", "FAIL")
            continue
        problems = [f"{what} {new[what]} below the kit's {values[what]}" for what in values
                    if what == "resistance" and new[what] < values[what]]
        if "capacitance" in values and new["capacitance"] < values["capacitance"] * factor:
            problems.append(f"capacitance {new['capacitance']} below the kit's {values['capacitance']:.6E} x{factor}")
        ratio = f"C x{new['capacitance'] / values['capacitance']:.4f}" if "capacitance" in values else "R only"
        report(item, ratio, "FAIL" if problems else "PASS", "; ".join(problems))
    for key in sorted(set(new_rc) - set(kit_rc)):
        report(f"RC {' '.join(key)}", "not in the kit", "FAIL")


def check_rules(kit_rules, update):
    folder = os.path.join(update, "rcx")
    path = os.path.join(folder, RULES_NAME)
    try:
        with open(kit_rules) as stream:
            kit_lines = stream.readlines()
        with open(path) as stream:
            lines = stream.readlines()
        others = sorted(set(os.listdir(folder)) - {RULES_NAME})
    except OSError as error:
        report("extraction rules", "not read", "FAIL", str(error))
        return
    if others:
        report("extraction rules folder", f"{len(others)} other files", "FAIL", f"{others[:3]}")
    if len(lines) != len(kit_lines):
        report("extraction rules", f"{len(lines)} lines, the kit's {len(kit_lines)}", "FAIL")
        return

    # Capacitance columns (coupling, fringe) of each layer's distance tables
    least = {}
    problems = []
    level, table = None, None
    for number, (kit_line, line) in enumerate(zip(kit_lines, lines), 1):
        header = re.match(r"^Metal (\d+) (\w+)", kit_line)
        if header:
            level, table = int(header.group(1)), header.group(2)
        kit_fields, fields = kit_line.split(), line.split()
        numeric = len(kit_fields) == 4 and all(re.fullmatch(r"[-+.\dEe]+", field) for field in kit_fields)
        if not numeric or table == "RESOVER":
            if kit_fields != fields:
                problems.append(f"line {number} differs from the kit's")
            continue
        try:
            kit_values = [Decimal(field) for field in kit_fields]
            values = [Decimal(field) for field in fields]
        except ArithmeticError:
            problems.append(f"line {number} is not four numbers")
            continue
        if len(values) != 4 or values[0] != kit_values[0] or values[3] < kit_values[3]:
            problems.append(f"line {number}: distance or resistance differs from the kit's")
        layer = RULES_LEVEL.get(level)
        factor = INCREASE.get(layer, Decimal(1))
        ratios = [values[column] / kit_values[column] for column in (1, 2) if kit_values[column] != 0]
        if not ratios:
            continue
        least[layer] = min([least.get(layer, ratios[0])] + ratios)
        if min(ratios) < factor:
            problems.append(f"line {number} (Metal {level} {table}): capacitance x{min(ratios):.4f}, "
                            f"less than x{factor}")
    figure = ", ".join(f"{layer} x{least[layer]:.4f}" for layer in RULES_LEVEL.values() if layer in least)
    report("extraction rules", "least C ratio by layer", "FAIL" if problems else "PASS",
           "; ".join(problems[:5]) + (f"; {len(problems) - 5} more" if len(problems) > 5 else ""))
    print(f"  {figure}")


def main():
    pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="check the updated kit of the ECO against the installed kit")
    parser.add_argument("--kit", default=os.path.join(pdk, "libs.ref"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--rules", default=os.path.join(pdk, "libs.tech", "librelane", "openrcx", RULES_NAME))
    parser.add_argument("--update", required=True)
    args = parser.parse_args()

    print(f"{'item':<34} {'figure':<44} result")
    check_liberty(args.kit, args.update)
    check_layer_rc(args.kit, args.platform, args.update)
    check_rules(args.rules, args.update)
    failed = verdicts.count("FAIL")
    print(f"kit check: {'FAIL' if failed else 'PASS'} ({failed} failed of {len(verdicts)})")
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
