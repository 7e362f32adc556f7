"""Count the markers of the kit's KLayout decks on a block's GDS.

Run with the Python that has the klayout module ($PYTHON_EXE):

    deck_report.py --kind drc --gds GDS --top TOP --name NAME REPORT.lyrdb...
    deck_report.py --kind antenna --gds GDS --top TOP --name NAME REPORT.lyrdb

drc: every marker in the block's own layout fails. A marker in a cell of
the kit's SRAM macros (RM_IHPSG13_*), or in the top cell with every point
inside such a macro's outline, is counted apart and does not fail: the
macros are the kit's own layout, which the block cannot change.

antenna: every marker fails, wherever its gate is, since the wires that
charge a gate inside a macro are the block's. The markers of one net carry
the same ratio on each layer, so they are grouped by those, and each group is printed with
its largest cumulative ratio and one gate's place. (Two nets with equal
ratios on every layer would be counted as one.)

A missing, empty or unreadable report, or an item without a category, cell
or place, fails the check. The last line is 'NAME: pass' or 'NAME: FAIL'.
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

MACRO_PREFIX = "RM_IHPSG13"
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(name, message):
    print(f"{name}: {message}")
    print(f"{name}: FAIL")
    sys.exit(1)


def read_items(name, path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(name, f"report {path} does not read: {error}")
    if root.tag != "report-database" or root.find("categories") is None:
        fail(name, f"{path} is no KLayout report database")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [v for v in values if re.match(r"^(polygon|edge-pair|box|edge|point|path):", v)]
        if not category or not cell or not shapes:
            fail(name, f"an item of {path} has no category, cell or place: {category!r} {cell!r}")
        numbers = [float(x) for x in NUMBER.findall(shapes[0].split(":", 1)[1])]
        points = list(zip(numbers[0::2], numbers[1::2]))
        if not points:
            fail(name, f"an item of {path} has no point: {shapes[0]!r}")
        properties = {}
        for value in values:
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
        items.append((category, cell, points, properties))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=["drc", "antenna"], required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out")
    parser.add_argument("reports", nargs="*")
    args = parser.parse_args()
    name = args.name

    if not args.reports:
        fail(name, "no report database")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(name, f"{args.gds} does not read: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(name, f"{args.gds} has no cell {args.top}")
    macros = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith(MACRO_PREFIX)]

    lines = []
    own = collections.Counter()
    kit = collections.Counter()
    groups = {}
    for path in args.reports:
        for category, cell, points, properties in read_items(name, path):
            if args.kind == "drc":
                in_macro = cell.startswith(MACRO_PREFIX) or (
                    cell == args.top and macros
                    and all(any(box.contains(db.DPoint(x, y)) for box in macros) for x, y in points))
                (kit if in_macro else own)[category] += 1
            else:
                own[category] += 1
                sums = [value for key, value in properties.items() if key.startswith("sum_") or key == "m1_ratio"]
                if not sums:
                    fail(name, f"antenna marker {category} at {points[0]} carries no cumulative ratio")
                key = tuple(sorted((k, v) for k, v in properties.items() if k.endswith("_ratio")))
                group = groups.setdefault(key, {"ratio": 0.0, "place": points[0], "rules": set()})
                group["ratio"] = max(group["ratio"], *sums)
                group["rules"].add(category)

    for category, count in sorted(own.items()):
        lines.append(f"{name}: {category} {count} markers in the block's own layout")
    for category, count in sorted(kit.items()):
        lines.append(f"{name}: {category} {count} markers inside the kit's SRAM macros (not counted)")
    if args.kind == "antenna":
        for group in sorted(groups.values(), key=lambda g: -g["ratio"]):
            x, y = group["place"]
            lines.append(f"{name}: net with cumulative ratio {group['ratio']:.1f} at gate ({x:.3f}, {y:.3f}),"
                         f" rules {', '.join(sorted(group['rules']))}")
    total = sum(own.values())
    verdict = "pass" if total == 0 else "FAIL"
    summary = f"{name}: {total} markers in the block's own layout"
    if args.kind == "drc":
        summary += f", {sum(kit.values())} inside the kit's SRAM macros"
    else:
        summary += f" on {len(groups)} nets"
    lines.append(summary)
    lines.append(f"{name}: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
