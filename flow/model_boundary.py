#!/usr/bin/env python3
"""Timing models with the boundary figures that write_timing_model leaves
out (make views; flow/model_boundary.tcl writes the figures).

    model_boundary.py --raw RAW.lib --boundary FIGURES.tsv --load PF
        --out VIEW.lib --out-min VIEW_min.lib

VIEW.lib is the model as write_timing_model wrote it, with every setup and
hold constraint replaced by the one that flow/model_boundary.tcl timed with
the mode's derates, so that the constraints carry the on-chip variation of
the block's own input paths and clock tree. The model writer times at
slews of 0 and writes scalar constraints and clock-to-output tables over
the load alone; here each constraint becomes a table over the clock pin's
and the data pin's transition (template korat_constraint), and each
clock-to-output table one over the clock pin's transition and the load
(template korat_clock_load), so that a chip's driver and clock slews
count. The constraint at clock slew C and data slew S is the figure at
(0, S) plus the figure at (C, 0) less the one at (0, 0): the clock slew
moves the capture clock, the data slew the data arrival. Each row of a
clock-to-output table is the model writer's row moved by the longest path
at that clock slew less the longest at 0.

VIEW_min.lib is VIEW.lib with every clock-to-output row moved down so
that, at the output load PF that the figures were timed with (the SDC's
set_load) and the pin's own capacitance, which a timer adds to it, it
gives the shortest path at its clock slew (without derates), for a timer's
min analysis (OpenSTA: read_liberty -min), so that hold on the paths out
of the block sees the shortest path and not the longest. Its library is
named NAME_min.

The rows are moved by the table's own value at that load, interpolated
linearly as a timer does, less the shortest path, and not by the longest
path less the shortest: a timer reads the model writer's tables above the
longest path, by up to 18 ps at slow at 10 fF, since it adds the pin's
capacitance to the load, and a min table moved by the path figures alone
kept that excess as optimism.

It fails, writing nothing, unless every constraint and clock-to-output arc
of the model has its figure and every figure has its arc, the figures give
the data and clock slews (each list rising from 0) and a value at each,
every derated constraint at slews of 0 is at least the model's own
(derates only add), every shortest path is no longer than the longest at
each clock slew, and every clock-to-output table gives the longest path at
PF or more, within 5 ps. A missing or empty file or a line that does not
parse fails it too. The last line is 'model boundary: pass' or 'model
boundary: FAIL'.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import attribute, groups  # noqa: E402

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}
# Derated constraints below the model's own by more than this fail
SLACK_NS = 0.001
# A clock-to-output table under the longest path at the timed load by more
# than this fails: the tables and the figures must belong together. The
# model writer's tables, read at 10 fF and the pin's capacitance, were seen
# up to 18 ps over the longest path, and at 10 fF alone up to 8 ps under.
TABLE_NS = 0.005


def read_slews(fields, name):
    if fields[0] != name or len(fields) != 2:
        raise ValueError
    slews = [float(x) for x in fields[1].split(",")]
    if slews[0] != 0.0 or slews != sorted(set(slews)):
        raise ValueError
    return slews


def read_figures(path):
    checks, outputs = {}, {}
    slews = clock_slews = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if number == 1:
                    slews = read_slews(fields, "slews")
                elif number == 2:
                    clock_slews = read_slews(fields, "clock_slews")
                elif fields[0] == "check" and len(fields) == 6 and fields[4] in ("setup", "hold") \
                        and fields[3] in ("rise", "fall"):
                    values = [float(x) for x in fields[5].split(",")]
                    if len(values) != len(slews) + len(clock_slews) - 1:
                        raise ValueError
                    # rows over the clock slews, columns over the data slews
                    base = values[:len(slews)]
                    clock = [base[0]] + values[len(slews):]
                    checks[(fields[1], fields[2], fields[3], fields[4])] = \
                        [[v + c - base[0] for v in base] for c in clock]
                elif fields[0] == "output" and len(fields) == 6 and fields[3] in ("rise", "fall"):
                    shortest = [float(x) for x in fields[4].split(",")]
                    longest = [float(x) for x in fields[5].split(",")]
                    if len(shortest) != len(clock_slews) or len(longest) != len(clock_slews):
                        raise ValueError
                    outputs[(fields[1], fields[2], fields[3])] = (shortest, longest)
                else:
                    raise ValueError
            except (ValueError, TypeError):
                raise ValueError(f"{path}:{number}: does not parse: {line.strip()!r}")
    if not checks or not outputs:
        raise ValueError(f"{path}: no {'constraint' if not checks else 'clock-to-output'} figure")
    return slews, clock_slews, checks, outputs


CONSTRAINT = "korat_constraint"
CLOCK_LOAD = "korat_clock_load"
SCALAR = re.compile(r'\(\s*scalar\s*\)')
NAMED = re.compile(r'\(\s*[A-Za-z_0-9]+\s*\)')
TEMPLATES = re.compile(r'\n([ \t]*)lu_table_template\s*\(')


def tables(text):
    """Yield (kind, key, start, end, capacitance) of every constraint and
    clock-to-output table of the model's cell: kind 'check' with key (pin,
    clock, rf, check), kind 'output' with key (pin, clock, rf) and the
    output pin's own capacitance (pF, None if it has none)."""
    top = list(groups(text, 0, len(text)))
    if len(top) != 1 or top[0][0] != "library":
        raise ValueError("no library group")
    for kind, _, cstart, cend in groups(text, top[0][2], top[0][3]):
        if kind != "cell":
            continue
        for pkind, pin, pstart, pend in groups(text, cstart, cend):
            pins = [(pin, pstart, pend)] if pkind == "pin" else \
                [(p, s, e) for k, p, s, e in groups(text, pstart, pend) if k == "pin"] if pkind == "bus" else []
            for pname, s, e in pins:
                cap = attribute(text, s, e, "capacitance")
                for tkind, _, ts, te in groups(text, s, e):
                    if tkind != "timing":
                        continue
                    ttype = attribute(text, ts, te, "timing_type")
                    related = attribute(text, ts, te, "related_pin")
                    for table, _, vs, ve in groups(text, ts, te):
                        if ttype in CHECKS and table in CONSTRAINTS:
                            yield "check", (pname, related, CONSTRAINTS[table], CHECKS[ttype]), vs, ve, None
                        elif ttype == "rising_edge" and table in DELAYS:
                            yield "output", (pname, related, DELAYS[table]), vs, ve, \
                                None if cap is None else float(cap)


TREE_PATHS = {"min_clock_tree_path": 0, "max_clock_tree_path": 1}


def in_order(text):
    """The model with the timing groups of each pin in one order, by
    related pin, timing type (the shortest clock-tree path ahead of the
    longest, as the model writer puts them, the rest by name), timing
    sense and text. write_timing_model
    writes a pin's groups in an order that follows its thread count (the
    two clocks of hresetn changed places between four and eight threads,
    run views-threads-1); a timer reads them in any order. The groups of a
    pin must stand together."""
    top = list(groups(text, 0, len(text)))
    if len(top) != 1 or top[0][0] != "library":
        raise ValueError("no library group")
    spans = []
    for kind, _, cstart, cend in groups(text, top[0][2], top[0][3]):
        if kind != "cell":
            continue
        for pkind, pin, pstart, pend in groups(text, cstart, cend):
            pins = [(pin, pstart, pend)] if pkind == "pin" else \
                [(p, s, e) for k, p, s, e in groups(text, pstart, pend) if k == "pin"] if pkind == "bus" else []
            for pname, s, e in pins:
                found = []
                for tkind, _, ts, te in groups(text, s, e):
                    if tkind == "timing":
                        related, ttype, sense = (attribute(text, ts, te, a) or ""
                                                 for a in ("related_pin", "timing_type", "timing_sense"))
                        key = (related, TREE_PATHS.get(ttype, len(TREE_PATHS)), ttype, sense)
                        found.append((text.rfind("\n", 0, ts) + 1, te + 1, key))
                for (_, end, _), (start, _, _) in zip(found, found[1:]):
                    if text[end:start].strip():
                        raise ValueError(f"the timing groups of pin {pname} do not stand together")
                if len(found) > 1:
                    spans.append(found)
    out, pos = [], 0
    for found in spans:
        order = sorted(found, key=lambda g: (g[2], text[g[0]:g[1]]))
        out.append(text[pos:found[0][0]])
        for i, (start, end, _) in enumerate(order):
            out.append(text[start:end])
            if i + 1 < len(found):
                out.append(text[found[i][1]:found[i + 1][0]])
        pos = found[-1][1]
    out.append(text[pos:])
    return "".join(out)


VALUES = re.compile(r'values\s*\(\s*"([^"]+)"\s*\)')
INDEX = re.compile(r'index_1\s*\(\s*"([^"]+)"\s*\)')


def at_load(body, values, load):
    """The table's value at load, interpolated (or extrapolated from the
    nearest two points) linearly over its index_1, as a timer does."""
    if len(values) == 1:
        return values[0]
    match = INDEX.search(body)
    if not match:
        raise ValueError("a clock-to-output table without index_1")
    index = [float(x) for x in match.group(1).split(",")]
    if len(index) != len(values) or index != sorted(index):
        raise ValueError("a clock-to-output table whose index_1 does not fit its values")
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def values_of(body):
    match = VALUES.search(body)
    if not match:
        raise ValueError("a table without values")
    return [float(x) for x in match.group(1).split(",")]


def edit(text, edits):
    out, pos = [], 0
    for start, end, body in sorted(edits):
        out.append(text[pos:start] + body)
        pos = end
    out.append(text[pos:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-min", required=True)
    parser.add_argument("--load", required=True, type=float,
                        help="output load (pF) that the figures were timed with")
    args = parser.parse_args()
    failures = []
    try:
        slews, clock_slews, checks, outputs = read_figures(args.boundary)
        text = in_order(open(args.raw).read())
        found = list(tables(text))
        # The new templates go ahead of the model writer's, after the units
        library = TEMPLATES.search(text)
        if not library:
            raise ValueError("no table template")
    except (OSError, ValueError) as error:
        print(f"model boundary: {args.raw}: {error}")
        print("model boundary: FAIL")
        return 1

    def row(values):
        return ", ".join(f"{v:.5f}" for v in values)

    def table(header, indent, template, index_2, rows):
        """A two-dimensional table over the clock slews (index_1) in place
        of the model writer's group whose header line is header."""
        values = f'", \\\n{indent}    "'.join(row(r) for r in rows)
        head = SCALAR.sub(f"({template})", header, count=1) if SCALAR.search(header) \
            else NAMED.sub(f"({template})", header, count=1)
        return (head + f'\n{indent}  index_1("{row(clock_slews)}");'
                f'\n{indent}  index_2("{row(index_2)}");'
                f'\n{indent}  values("{values}");\n{indent}')

    check_edits, max_edits, min_edits = [], [], []
    used_checks, used_outputs = set(), set()
    added = {"setup": [], "hold": []}
    by_slew = {"setup": [], "hold": []}
    by_clock = {"setup": [], "hold": []}
    shifts, excess, later = [], [], []
    loads = None
    for kind, key, start, end, cap in found:
        body = text[start:end]
        old = values_of(body)
        line = text.rfind("\n", 0, start) + 1
        header = text[line:start]
        indent = header[:len(header) - len(header.lstrip())]
        if kind == "check":
            if key not in checks:
                failures.append(f"{key[0]} {key[3]} {key[2]} to {key[1]}: no derated figure")
                continue
            used_checks.add(key)
            new = checks[key]
            if len(old) != 1 or not SCALAR.search(header):
                failures.append(f"{key[0]} {key[3]} {key[2]} to {key[1]}: not a scalar constraint")
                continue
            if new[0][0] < old[0] - SLACK_NS:
                failures.append(f"{key[0]} {key[3]} {key[2]} to {key[1]}: derated {new[0][0]:.5f} ns "
                                f"below the model's {old[0]:.5f} ns")
            added[key[3]].append((new[0][0] - old[0], key[0]))
            by_slew[key[3]].append((new[0][-1] - new[0][0], key[0]))
            by_clock[key[3]].append((new[-1][0] - new[0][0], key[0]))
            check_edits.append((line, end, table(header, indent, CONSTRAINT, slews, new)))
        else:
            if key not in outputs:
                failures.append(f"{key[0]} {key[2]} from {key[1]}: no shortest path")
                continue
            used_outputs.add(key)
            shortest, longest = outputs[key]
            for c, low, high in zip(clock_slews, shortest, longest):
                if low > high + 1e-6:
                    failures.append(f"{key[0]} {key[2]} from {key[1]}: shortest {low:.5f} ns "
                                    f"over longest {high:.5f} ns at a clock slew of {c:.3f} ns")
            # A timer looks the table up at the net's whole load, the
            # output pin's own capacitance with the load outside
            load = args.load + (cap or 0.0)
            try:
                model = at_load(body, old, load)
                match = INDEX.search(body)
                index = [float(x) for x in match.group(1).split(",")]
            except (ValueError, AttributeError) as error:
                failures.append(f"{key[0]} {key[2]} from {key[1]}: {error}")
                continue
            if loads is None:
                loads = index
            if model < longest[0] - TABLE_NS:
                failures.append(f"{key[0]} {key[2]} from {key[1]}: the model's {model:.5f} ns at "
                                f"{load:.4f} pF under the longest path's {longest[0]:.5f} ns")
            excess.append((model - longest[0], key[0]))
            shifts.append((model - shortest[0], key[0]))
            later.append((longest[-1] - longest[0], key[0]))
            max_edits.append((line, end, table(header, indent, CLOCK_LOAD, index,
                                               [[v + high - longest[0] for v in old] for high in longest])))
            min_edits.append((line, end, table(header, indent, CLOCK_LOAD, index,
                                               [[v - (model - low) for v in old] for low in shortest])))
    for key in sorted(set(checks) - used_checks):
        failures.append(f"{key[0]} {key[3]} {key[2]} to {key[1]}: timed, but not in the model")
    for key in sorted(set(outputs) - used_outputs):
        failures.append(f"{key[0]} {key[2]} from {key[1]}: timed, but no arc in the model")
    if not check_edits or not min_edits:
        failures.append("no constraint or no clock-to-output arc in the model")
    else:
        # The templates, ahead of the model writer's
        pad = library.group(1)
        check_edits.append((library.start(), library.start(),
                            f'\n{pad}lu_table_template({CONSTRAINT}) {{\n'
                            f'{pad}  variable_1 : related_pin_transition;\n'
                            f'{pad}  variable_2 : constrained_pin_transition;\n'
                            f'{pad}  index_1("{row(clock_slews)}");\n'
                            f'{pad}  index_2("{row(slews)}");\n{pad}}}'
                            f'\n{pad}lu_table_template({CLOCK_LOAD}) {{\n'
                            f'{pad}  variable_1 : input_net_transition;\n'
                            f'{pad}  variable_2 : total_output_net_capacitance;\n'
                            f'{pad}  index_1("{row(clock_slews)}");\n'
                            f'{pad}  index_2("{row(loads)}");\n{pad}}}'))

    for check in ("setup", "hold"):
        if added[check]:
            low, high = min(added[check]), max(added[check])
            print(f"model boundary: {len(added[check])} {check} constraints raised by the derates "
                  f"from {low[0]:+.3f} ns ({low[1]}) to {high[0]:+.3f} ns ({high[1]})")
            low, high = min(by_slew[check]), max(by_slew[check])
            print(f"model boundary: {check} constraints at an input slew of {slews[-1]:.3f} ns less at 0 "
                  f"from {low[0]:+.3f} ns ({low[1]}) to {high[0]:+.3f} ns ({high[1]})")
            low, high = min(by_clock[check]), max(by_clock[check])
            print(f"model boundary: {check} constraints at a clock slew of {clock_slews[-1]:.3f} ns less at 0 "
                  f"from {low[0]:+.3f} ns ({low[1]}) to {high[0]:+.3f} ns ({high[1]})")
    if shifts:
        high = max(shifts)
        low, top = min(excess), max(excess)
        print(f"model boundary: {len(shifts)} clock-to-output tables at {args.load} pF and the pin's "
              f"capacitance from "
              f"{low[0]:+.3f} ns ({low[1]}) to {top[0]:+.3f} ns ({top[1]}) over the longest path; "
              f"min tables moved down by up to {high[0]:.3f} ns ({high[1]})")
        low, high = min(later), max(later)
        print(f"model boundary: longest clock-to-output paths at a clock slew of {clock_slews[-1]:.3f} ns "
              f"less at 0 from {low[0]:+.3f} ns ({low[1]}) to {high[0]:+.3f} ns ({high[1]})")
    for line in failures[:10]:
        print(f"model boundary: {line}")
    if failures:
        print(f"model boundary: {len(failures)} failures, nothing written")
        print("model boundary: FAIL")
        return 1

    model = edit(text, check_edits + max_edits)
    name = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', model)
    if not name:
        print("model boundary: no library name")
        print("model boundary: FAIL")
        return 1
    note = ('comment : "setup and hold constraints with the mode\'s derates; '
            'clock-to-output on the longest path";')
    note_min = ('comment : "setup and hold constraints with the mode\'s derates; '
                'clock-to-output on the shortest path, for min analysis";')
    comment = re.compile(r'comment\s*:\s*"[^"]*"\s*;')
    if not comment.search(model):
        print("model boundary: no comment attribute to replace")
        print("model boundary: FAIL")
        return 1
    # The min model: the same constraints, the shortest clock-to-output
    # paths, and a library name of its own
    min_text = edit(text, check_edits + min_edits)
    min_text = min_text.replace(name.group(0), name.group(0).replace(name.group(1), name.group(1) + "_min"), 1)
    with open(args.out + ".part", "w") as handle:
        handle.write(comment.sub(note, model, count=1))
    with open(args.out_min + ".part", "w") as handle:
        handle.write(comment.sub(note_min, min_text, count=1))
    os.replace(args.out + ".part", args.out)
    os.replace(args.out_min + ".part", args.out_min)
    print(f"model boundary: {args.out} and {args.out_min} written")
    print("model boundary: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
