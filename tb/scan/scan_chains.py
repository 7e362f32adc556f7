#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from each scan_out back to its scan_in."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import parse  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xzXZ]+|\d+|[^\s\w]")
CONSTANT = re.compile(r"\d+'[bB][01xzXZ]+$")
REPORT_LINE = re.compile(r"^scan chain (\d+): (\w+), (\d+) flops, (\S+) to (\S+)$")


def plain(name):
    """Escaped Verilog and OpenDB names compared without their escapes."""
    return name.lstrip("\\").replace("\\", "")


class Cell:
    """Pin roles of one Liberty cell, as far as chain tracing needs them."""

    def __init__(self, group):
        self.outputs = {}
        self.inputs = set()
        self.scan_flop = False
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction")
            if direction == "output":
                self.outputs[pin.args[0]] = pin.attributes.get("function", "").replace(" ", "")
            elif direction == "input":
                self.inputs.add(pin.args[0])
        for flop in group.children("ff"):
            if "SCD" in flop.attributes.get("next_state", ""):
                self.scan_flop = True
        self.clock_gate = bool(group.children("statetable")) and "GCLK" in self.outputs

    def follow(self, pin):
        """Input pin that an output passes on, with its inversion, or None for logic."""
        function = self.outputs.get(pin, "")
        if function in self.inputs:
            return function, 0
        match = re.fullmatch(r"!\(?(\w+)\)?", function)
        if match and match.group(1) in self.inputs:
            return match.group(1), 1
        return None


def read_netlist(path):
    with open(path) as handle:
        words = TOKEN.findall(handle.read())

    # Bit selects of plain names join the name, so that scan_in[3] is one net
    merged = []
    index = 0
    while index < len(words):
        word = words[index]
        if (word[0].isalpha() or word[0] == "_") and index + 3 < len(words) and words[index + 1] == "[" \
                and words[index + 2].isdigit() and words[index + 3] == "]":
            merged.append(f"{word}[{words[index + 2]}]")
            index += 4
            continue
        merged.append(plain(word) if word.startswith("\\") else word)
        index += 1

    aliases = {}
    instances = []
    ports = {}
    statement = []
    for word in merged:
        if word == "endmodule" and not statement:
            continue
        if word != ";":
            statement.append(word)
            continue
        head = statement[0] if statement else ""
        if head in ("module", "wire"):
            pass
        elif head in ("input", "output", "inout"):
            for name in statement[1:]:
                if name not in ("[", "]", ":", ",") and not name.isdigit():
                    ports[name] = head
        elif head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                sys.exit(f"scan trace: FAIL, cannot read {' '.join(statement)}")
            aliases[statement[1]] = statement[3]
        elif head:
            master, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != "." or statement[position + 2] != "(":
                    sys.exit(f"scan trace: FAIL, cannot read the pins of {name}")
                pin = statement[position + 1]
                depth = 0
                value = []
                position += 2
                while True:
                    word = statement[position]
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    position += 1
                    if depth == 0:
                        break
                    value.append(word)
                pins[pin] = value[1:]
            instances.append((master, name, pins))
        statement = []
    if statement:
        sys.exit("scan trace: FAIL, the netlist ends inside a statement")
    return instances, aliases, ports


def expand_ports(ports, instances, aliases):
    """Bus ports are declared by name only, so their bits are collected from their uses."""
    bits = dict(ports)
    used = set(aliases) | set(aliases.values())
    for _, _, pins in instances:
        for value in pins.values():
            used.update(value)
    for net in used:
        base = net.split("[")[0]
        if net != base and ports.get(base):
            bits[net] = ports[base]
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", default="", help="stitching log of flow/scan.py, or empty for none")
    parser.add_argument("--bench-file", required=True, help="chain, length and inversion for the bench")
    parser.add_argument("--listing", required=True, help="flops of every chain from scan_in to scan_out")
    args = parser.parse_args()

    for path in (args.netlist, args.liberty):
        if not os.path.isfile(path):
            sys.exit(f"scan trace: FAIL, {path} is missing")

    with open(args.liberty) as handle:
        library = parse(handle.read()).children("library")[0]
    cells = {group.args[0]: Cell(group) for group in library.children("cell")}

    instances, aliases, ports = read_netlist(args.netlist)
    ports = expand_ports(ports, instances, aliases)

    drivers = {}
    flops = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None:
            continue
        if cell.scan_flop:
            flops[name] = pins
        for pin in cell.outputs:
            value = pins.get(pin)
            if value and len(value) == 1:
                drivers[value[0]] = (master, name, pin, pins)
    print(f"scan trace: {args.netlist}, {len(instances)} instances, {len(flops)} scan flops")

    def clock_root(net):
        for _ in range(256):
            if ports.get(net) == "input":
                return net
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return None
            master, _, pin, pins = drivers[net]
            cell = cells[master]
            source = "CLK" if cell.clock_gate else (cell.follow(pin) or (None,))[0]
            if source is None or not pins.get(source):
                return None
            net = pins[source][0]
        return None

    def trace(chain):
        """Flops from scan_in to scan_out, the inversions on the way, and the fault if any."""
        net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        order = []
        inversions = 0
        seen = set()
        for _ in range(10 * len(flops) + 100):
            if net == f"scan_in[{chain}]":
                return list(reversed(order)), inversions, None
            if CONSTANT.match(net):
                return list(reversed(order)), inversions, f"net is tied to {net}"
            if ports.get(net) == "input":
                return list(reversed(order)), inversions, f"reaches input port {net}"
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return list(reversed(order)), inversions, f"net {net} has no driver"
            master, name, pin, pins = drivers[net]
            cell = cells[master]
            if cell.scan_flop:
                if name in seen:
                    return list(reversed(order)), inversions, f"loops back to {name}"
                seen.add(name)
                order.append(name)
                inversions += cell.outputs[pin] == "IQN"
                if not pins.get("SCD"):
                    return list(reversed(order)), inversions, f"SCD of {name} is open"
                net = pins["SCD"][0]
                continue
            passed = cell.follow(pin)
            if passed is None or not pins.get(passed[0]):
                return list(reversed(order)), inversions, f"net {net} is driven by {master} {name}"
            inversions += passed[1]
            net = pins[passed[0]][0]
        return list(reversed(order)), inversions, "trace does not end"

    expected = {}
    if args.report:
        if not os.path.isfile(args.report):
            sys.exit(f"scan trace: FAIL, stitching report {args.report} is missing")
        with open(args.report) as handle:
            for line in handle:
                match = REPORT_LINE.match(line.strip())
                if match:
                    chain = int(match.group(1))
                    expected[chain] = (match.group(2), int(match.group(3)), plain(match.group(4)), plain(match.group(5)))
        if sorted(expected) != list(range(args.chains)):
            sys.exit(f"scan trace: FAIL, {args.report} lists chains {sorted(expected)}")

    failed = 0
    placed = {}
    bench_lines = []
    listing = []
    for chain in range(args.chains):
        order, inversions, fault = trace(chain)
        problems = [fault] if fault else []
        domains = sorted({clock_root(flops[name]["CLK"][0]) if flops[name].get("CLK") else None
                          for name in order}, key=str)
        domains = [domain or "no clock port" for domain in domains]
        if len(domains) > 1:
            problems.append(f"flops clocked from {' and '.join(domains)}")
        for name in order:
            placed.setdefault(name, []).append(chain)

        length = len(order)
        if chain in expected:
            domain, length, head, tail = expected[chain]
            if len(order) != length:
                problems.append(f"{len(order)} flops in the netlist, {length} in the stitching report")
            elif (order[0], order[-1]) != (head, tail):
                problems.append(f"runs from {order[0]} to {order[-1]}, not as stitched")
            if len(domains) == 1 and domains != [domain]:
                problems.append(f"clocked from {domains[0]}, stitched on {domain}")

        verdict = "FAIL, " + "; ".join(problems) if problems else "PASS"
        print(f"scan trace: chain {chain}, {len(order)} flops on {' and '.join(domains) or 'no clock'}, "
              f"{inversions} inversions, {verdict}")
        failed += bool(problems)
        bench_lines.append(f"{chain} {length} {inversions % 2}")
        listing += [f"chain {chain} {position} {name}" for position, name in enumerate(order)]

    # Every scan flop on exactly one chain
    loose = sorted(set(flops) - set(placed))
    shared = sorted(name for name, chains in placed.items() if len(chains) > 1)
    for name in loose[:10]:
        print(f"scan trace: FAIL, {name} is on no chain")
    for name in shared[:10]:
        print(f"scan trace: FAIL, {name} is on chains {placed[name]}")
    if loose or shared:
        print(f"scan trace: {len(loose)} scan flops on no chain, {len(shared)} on more than one")
        failed += 1

    with open(args.bench_file, "w") as handle:
        handle.write("\n".join(bench_lines) + "\n")
    with open(args.listing, "w") as handle:
        handle.write("\n".join(listing) + "\n")
    print(f"scan trace: {'PASS' if not failed else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
