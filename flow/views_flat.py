#!/usr/bin/env python3
"""Boundary timing of the hand-off timing models against the flat block
(make views-flat; flow/views_flat.tcl times both sides).

    views_flat.py ports --model VIEW.lib --design avs_fmc --out DIR
        writes DIR/ports.tsv (port, direction, clocks) for every data port
        that the model relates to a clock (hresetn to both), and DIR/wrapper.v, a module
        DESIGN_wrapper with the block's ports around one instance of it
    views_flat.py shorten --model VIEW.lib --pin PIN --by NS --out COPY.lib
        a copy of the view with PIN's clock-to-output delays cut (fault run)
    views_flat.py compare --flat FLAT.tsv --model MODEL.tsv --name NAME
        [--tolerance-ns 0.02] [--tolerance-share 0.02]

compare prints, for inputs and outputs and for setup and hold, the range of
the model's slack less the flat one (positive: the model is optimistic). It
fails unless both sides give every port the same checks, each with a slack
on both sides or on neither, and every slack of the model is within the
tolerance of the flat one: the larger of the absolute tolerance and the
share of the flat path's own delay, taken as the clock period minus the
slack for setup and as the slack itself for hold. A missing, empty or
unreadable file, or a line that does not parse, fails it. The last line is
'NAME: pass' or 'NAME: FAIL'.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import attribute, groups  # noqa: E402

PERIODS = {"func": {"clk": 8.47, "hclk": 10.0}, "shift": {"clk": 40.0, "hclk": 40.0}}


def model_ports(path, design):
    text = open(path).read()
    top = list(groups(text, 0, len(text)))
    if len(top) != 1 or top[0][0] != "library":
        raise ValueError(f"{path}: no library group")
    ports = {}
    clocks = {}
    for kind, name, cstart, cend in groups(text, top[0][2], top[0][3]):
        if kind != "cell" or name != design:
            continue
        for pkind, pin, pstart, pend in groups(text, cstart, cend):
            pins = [(pin, pstart, pend)] if pkind == "pin" else \
                [(p, s, e) for k, p, s, e in groups(text, pstart, pend) if k == "pin"] if pkind == "bus" else []
            for pname, s, e in pins:
                direction = attribute(text, s, e, "direction")
                if direction is None:
                    raise ValueError(f"{path}: pin {pname} has no direction")
                ports[pname] = direction
                for tkind, _, ts, te in groups(text, s, e):
                    if tkind != "timing":
                        continue
                    ttype = attribute(text, ts, te, "timing_type")
                    if ttype in ("setup_rising", "hold_rising", "rising_edge"):
                        related = attribute(text, ts, te, "related_pin")
                        if related is None:
                            raise ValueError(f"{path}: a {ttype} arc of {pname} has no related pin")
                        clocks.setdefault(pname, set()).add(related)
    if not ports:
        raise ValueError(f"{path}: no cell {design}")
    return ports, clocks


def write_ports(args):
    ports, clocks = model_ports(args.model, args.design)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "ports.tsv"), "w") as out:
        for port in sorted(clocks):
            out.write(f"{port}\t{ports[port]}\t{','.join(sorted(clocks[port]))}\n")
    scalars, buses = [], {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bus, bit = match.group(1), int(match.group(2))
            _, low, high = buses.get(bus, (direction, bit, bit))
            buses[bus] = (direction, min(low, bit), max(high, bit))
        else:
            scalars.append((port, direction))
    names = [p for p, _ in scalars] + list(buses)
    lines = [f"module {args.design}_wrapper ({', '.join(names)});"]
    lines += [f"  {d} {p};" for p, d in scalars]
    lines += [f"  {d} [{h}:{lo}] {b};" for b, (d, lo, h) in buses.items()]
    lines.append(f"  {args.design} u_block ({', '.join(f'.{n}({n})' for n in names)});")
    lines.append("endmodule")
    with open(os.path.join(args.out, "wrapper.v"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"views flat: {len(clocks)} timed data ports of {len(ports)} in {args.model}")
    return 0 if len(clocks) >= 100 else 1


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: does not parse: {line.strip()!r}")
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    if not slacks:
        raise ValueError(f"{path}: empty")
    return slacks


def compare(args):
    name = args.name
    try:
        flat = read_slacks(args.flat)
        model = read_slacks(args.model)
    except (OSError, ValueError) as error:
        print(f"{name}: {error}")
        print(f"{name}: FAIL")
        return 1
    period = PERIODS[args.mode]
    clocks = {}
    directions = {}
    with open(args.ports) as handle:
        for line in handle:
            port, direction, clock = line.rstrip("\n").split("\t")
            clocks[port] = clock.split(",")
            directions[port] = direction
    bad = []
    spread = {}
    compared = 0
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        bad.append(f"checks on one side only: {len(only)}, e.g. {only[0]}")
    for key in sorted(set(flat) & set(model)):
        port, check = key
        f, m = flat[key], model[key]
        if (f is None) != (m is None):
            bad.append(f"{port} {check}: slack {f} flat, {m} in the model")
            continue
        if f is None:
            continue
        compared += 1
        delay = (min(period[c] for c in clocks[port]) - f) if check == "setup" else f
        allowed = max(args.tolerance_ns, args.tolerance_share * abs(delay))
        diff = m - f
        group = (directions[port], check)
        spread.setdefault(group, []).append((diff, port))
        if abs(diff) > allowed:
            bad.append(f"{port} {check}: {f:+.3f} ns flat, {m:+.3f} ns in the model "
                       f"({diff:+.3f}, allowed {allowed:.3f})")
    for (direction, check), diffs in sorted(spread.items()):
        diffs.sort()
        (low, lport), (high, hport) = diffs[0], diffs[-1]
        print(f"{name}: {direction} {check}: model - flat from {low:+.3f} ns ({lport}) to {high:+.3f} ns ({hport})")
        top = ", ".join(f"{port} {diff:+.3f}" for diff, port in reversed(diffs[-3:]))
        print(f"{name}: {direction} {check}: most optimistic in the model: {top} ns")
    for line in bad[:args.show]:
        print(f"{name}: {line}")
    print(f"{name}: {compared} port checks compared, {len(bad)} outside the tolerance")
    ok = not bad and compared > 0
    print(f"{name}: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


def shorten(args):
    """A copy of a view with the clock-to-output delays of one pin cut by
    args.by ns, for the fault run."""
    text = open(args.model).read()
    top = list(groups(text, 0, len(text)))
    edits = []
    for kind, name, cstart, cend in groups(text, top[0][2], top[0][3]):
        for pkind, pin, pstart, pend in groups(text, cstart, cend):
            pins = [(pin, pstart, pend)] if pkind == "pin" else \
                [(p, s, e) for k, p, s, e in groups(text, pstart, pend) if k == "pin"] if pkind == "bus" else []
            for pname, s, e in pins:
                if pname != args.pin:
                    continue
                for tkind, _, ts, te in groups(text, s, e):
                    if tkind == "timing" and attribute(text, ts, te, "timing_type") == "rising_edge":
                        for table, _, vs, ve in groups(text, ts, te):
                            if table in ("cell_rise", "cell_fall"):
                                edits.append((vs, ve))
    if not edits:
        raise ValueError(f"{args.model}: no clock-to-output arc of {args.pin}")
    out = []
    pos = 0
    for vs, ve in sorted(edits):
        # Every number of the values group, one row or several
        body = re.sub(r'values\s*\(([^)]*)\)',
                      lambda m: 'values(' + re.sub(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?',
                                                   lambda n: f"{float(n.group(0)) - args.by:.5f}",
                                                   m.group(1)) + ')',
                      text[vs:ve])
        out.append(text[pos:vs] + body)
        pos = ve
    out.append(text[pos:])
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"views flat: {len(edits)} tables of {args.pin} cut by {args.by} ns in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    ports = sub.add_parser("ports")
    ports.add_argument("--model", required=True)
    ports.add_argument("--design", default="avs_fmc")
    ports.add_argument("--out", required=True)
    comp = sub.add_parser("compare")
    comp.add_argument("--flat", required=True)
    comp.add_argument("--model", required=True)
    comp.add_argument("--ports", required=True)
    comp.add_argument("--mode", default="func", choices=list(PERIODS))
    comp.add_argument("--name", required=True)
    comp.add_argument("--tolerance-ns", type=float, default=0.02)
    comp.add_argument("--tolerance-share", type=float, default=0.02)
    comp.add_argument("--show", type=int, default=10)
    cut = sub.add_parser("shorten")
    cut.add_argument("--model", required=True)
    cut.add_argument("--pin", required=True)
    cut.add_argument("--by", type=float, required=True)
    cut.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"ports": write_ports, "compare": compare, "shorten": shorten}[args.step](args)
    except (OSError, ValueError) as error:
        print(f"views flat: {error}")
        print("views flat: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
