#!/usr/bin/env python3
"""Corner order of the block's timing views.

Each Liberty timing model is written in a session with its one corner
loaded. Had a view been written with several corners loaded, the fast view
would carry the slow corner's clock-to-output and hide hold misses at the
chip level. This check reads the three views of a mode and fails unless:

- each view's nominal voltage and temperature are its corner's;
- every clock-to-output arc (timing_type rising_edge) and every clock-tree
  path of the block is strictly faster at fast than at typical, and at
  typical than at slow, at the smallest load of its table;
- the three views have the same arcs;
- each view's min view (VIEW_min.lib, with the shortest clock-to-output
  paths) has its corner, the same arcs as the view, no clock-to-output arc
  longer than the view's, and its arcs in the same corner order.

Usage: check_views.py --views DIR [--design avs_fmc] [--mode func|shift]
A missing view, an unread library or no arc at all fails the check.
"""
import argparse
import re
import sys

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}


def groups(text, start, end):
    """Yield (header, body) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
    pos = start
    while True:
        match = pattern.search(text, pos, end)
        if not match:
            return
        depth = 1
        i = match.end()
        while depth and i < end:
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        if depth:
            raise ValueError(f"unbalanced group {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), i - 1
        pos = i


def attribute(text, start, end, name):
    match = re.compile(r'\b' + name + r'\s*:\s*"?([^";\s]+)"?\s*;').search(text, start, end)
    return match.group(1) if match else None


def read_view(path):
    """Return (voltage, temperature, {(pin, related, kind, table): first value})."""
    text = open(path).read()
    top = list(groups(text, 0, len(text)))
    if len(top) != 1 or top[0][0] != "library":
        raise ValueError(f"{path}: no library group")
    _, _, lstart, lend = top[0]
    voltage = attribute(text, lstart, lend, "nom_voltage")
    temperature = attribute(text, lstart, lend, "nom_temperature")
    if voltage is None or temperature is None:
        raise ValueError(f"{path}: no nom_voltage or nom_temperature")
    arcs = {}
    for kind, name, cstart, cend in groups(text, lstart, lend):
        if kind != "cell":
            continue
        for pkind, pin, pstart, pend in groups(text, cstart, cend):
            # bus(...) { pin(...) {...} } and pin(...) alike
            pins = [(pin, pstart, pend)] if pkind == "pin" else \
                [(p, s, e) for k, p, s, e in groups(text, pstart, pend) if k == "pin"] if pkind == "bus" else []
            for pname, s, e in pins:
                for tkind, _, ts, te in groups(text, s, e):
                    if tkind != "timing":
                        continue
                    ttype = attribute(text, ts, te, "timing_type")
                    related = attribute(text, ts, te, "related_pin")
                    if ttype not in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                        continue
                    for table, _, vs, ve in groups(text, ts, te):
                        if table not in ("cell_rise", "cell_fall"):
                            continue
                        values = re.search(r'values\s*\(\s*"([^"]+)"', text[vs:ve])
                        if not values:
                            raise ValueError(f"{path}: {pname} {table} has no values")
                        arcs[(pname, related, ttype, table)] = float(values.group(1).split(",")[0])
    return float(voltage), float(temperature), arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", default="avs_fmc")
    parser.add_argument("--mode", default="func", choices=["func", "shift"])
    args = parser.parse_args()
    suffix = "" if args.mode == "func" else "_shift"
    failed = False
    views = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = f"{args.views}/{args.design}{suffix}_{corner}.lib"
        try:
            views[corner] = read_view(path)
        except (OSError, ValueError) as error:
            print(f"views {args.mode} {corner}: {error}: FAIL")
            failed = True
            continue
        v, t, arcs = views[corner]
        ok = abs(v - voltage) < 1e-6 and abs(t - temperature) < 1e-6 and arcs
        print(f"views {args.mode} {corner}: {path}, {v} V, {t} C, {len(arcs)} arcs: {'pass' if ok else 'FAIL'}")
        failed |= not ok
    if failed:
        print("views check: FAIL")
        return 1
    keys = set(views["slow"][2])
    if set(views["typ"][2]) != keys or set(views["fast"][2]) != keys:
        print(f"views {args.mode}: the three views have different arcs: FAIL")
        print("views check: FAIL")
        return 1
    wrong = []
    ratios = []
    for key in sorted(keys):
        slow, typ, fast = (views[c][2][key] for c in ("slow", "typ", "fast"))
        if not fast < typ < slow:
            wrong.append((key, slow, typ, fast))
        ratios.append(fast / slow if slow else 1.0)
    worst = max(ratios)
    print(f"views {args.mode}: {len(keys)} clock-to-output and clock-tree arcs, "
          f"fast/slow at the smallest load {min(ratios):.3f} to {worst:.3f}")
    for key, slow, typ, fast in wrong[:10]:
        print(f"views {args.mode}: {key[0]} from {key[1]} ({key[2]}, {key[3]}): "
              f"slow {slow:.5f}, typ {typ:.5f}, fast {fast:.5f} ns, not in corner order: FAIL")
    if wrong:
        print(f"views {args.mode}: {len(wrong)} arcs out of corner order: FAIL")
        print("views check: FAIL")
        return 1
    # The min views
    mins = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = f"{args.views}/{args.design}{suffix}_{corner}_min.lib"
        try:
            mins[corner] = read_view(path)
        except (OSError, ValueError) as error:
            print(f"views {args.mode} {corner} min: {error}: FAIL")
            failed = True
            continue
        v, t, arcs = mins[corner]
        longer = [key for key in arcs if key[2] == "rising_edge" and key in views[corner][2]
                  and arcs[key] > views[corner][2][key] + 1e-6]
        ok = abs(v - voltage) < 1e-6 and abs(t - temperature) < 1e-6 and set(arcs) == set(views[corner][2])
        shorter = [views[corner][2][key] - arcs[key] for key in arcs if key in views[corner][2]]
        print(f"views {args.mode} {corner} min: {path}, {v} V, {t} C, {len(arcs)} arcs, "
              f"{'the same arcs as the view' if set(arcs) == set(views[corner][2]) else 'other arcs than the view'}, "
              f"up to {max(shorter, default=0):.3f} ns shorter, {len(longer)} longer: "
              f"{'pass' if ok and not longer else 'FAIL'}")
        failed |= not ok or bool(longer)
    if not failed:
        out_of_order = [key for key in keys if not mins["fast"][2][key] < mins["typ"][2][key] < mins["slow"][2][key]]
        for key in out_of_order[:10]:
            print(f"views {args.mode} min: {key[0]} from {key[1]} ({key[2]}, {key[3]}): not in corner order: FAIL")
        if out_of_order:
            print(f"views {args.mode} min: {len(out_of_order)} arcs out of corner order: FAIL")
            failed = True
    if failed:
        print("views check: FAIL")
        return 1
    print("views check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
