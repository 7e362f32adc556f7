#!/usr/bin/env python3
"""Copy of a netlist in which one flop of a chain takes its scan data from two places upstream."""
import argparse
import re
import sys


def statement(text, name):
    """Span of the instance statement of name, written plain or escaped."""
    pattern = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r"\s*\()", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"break chain: instance {name} not found")
    end = text.index(";", match.start())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.listing) as handle:
        order = [line.split(maxsplit=3)[3].strip() for line in handle if line.startswith(f"chain {args.chain} ")]
    if len(order) < 3:
        sys.exit(f"break chain: chain {args.chain} has {len(order)} flops in {args.listing}")
    victim, skipped = order[len(order) // 2], order[len(order) // 2 - 1]

    with open(args.netlist) as handle:
        text = handle.read()
    scan_data = re.compile(r"\.SCD\(([^()]*)\)")
    start, end = statement(text, skipped)
    source = scan_data.search(text, start, end)
    start, end = statement(text, victim)
    target = scan_data.search(text, start, end)
    if source is None or target is None:
        sys.exit("break chain: SCD pin not found")

    text = text[:target.start(1)] + source.group(1) + text[target.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break chain: chain {args.chain}, {victim} now shifts from {source.group(1).strip()}, "
          f"so {skipped} drops out")


if __name__ == "__main__":
    main()
