#!/usr/bin/env python3
"""Logic cells of the synthesised avs_fmc netlist by unit, as an RST table."""
import argparse
import collections
import os
import re
import sys

# Rows of the table: label, module, instance prefixes
UNITS = [
    ("u_cmd_in", "fmc_cmd_in", ["u_cmd_in"]),
    ("u_ahb_regs", "fmc_ahb_regs", ["u_ahb_regs"]),
    ("u_crossing", "fmc_async_fifo", ["u_crossing"]),
    ("u_desc_regs", "fmc_desc_regs", ["u_desc_regs"]),
    ("u_list_build", "fmc_list_build, fmc_div_serial", ["u_list_build"]),
    ("u_vector", "fmc_vector", ["u_vector"]),
    ("u_fetch_plan", "fmc_fetch_plan", ["u_fetch_plan"]),
    ("u_cache_probe, u_cache_miss, u_cache_read", "fmc_cache_probe, fmc_cache_miss, fmc_cache_read",
     ["u_cache_probe", "u_cache_miss", "u_cache_read"]),
    ("u_align", "fmc_align", ["u_align"]),
    ("u_interp", "fmc_interp, fmc_interp_lane", ["u_interp"]),
    ("u_avg", "fmc_avg", ["u_avg"]),
]
SHARED = ("shared", "cells that feed two or more of the units above")
OTHERS = ("others", "fmc_reset_sync (u_core_reset), logic that feeds only ports")
TOP_INSTANCES = {"u_core_reset"}

BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def read_liberty(paths):
    outputs = collections.defaultdict(set)
    flops = set()
    areas = {}
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([A-Za-z_]\w*)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and pin is None:
                    areas[cell] = float(match.group(1))
                if cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    return outputs, flops, areas


def read_netlist(path, outputs):
    with open(path) as stream:
        text = stream.read()
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.DOTALL)
    bit = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+")
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in outputs:
            raise ValueError(f"{master} ({name}) is in none of the Liberty files")
        driven, read = [], []
        for pin in connection.finditer(body):
            nets = [token.lstrip("\\") for token in bit.findall(pin.group(2)) if "'" not in token]
            (driven if pin.group(1) in outputs[master] else read).extend(nets)
        cells[name] = (master, driven, read)
    if not cells:
        raise ValueError(f"{path} holds no cell instances")

    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.MULTILINE):
        if match.group(1):
            ports.update(f"{match.group(3)}[{i}]" for i in range(int(match.group(2)), int(match.group(1)) + 1))
        else:
            ports.add(match.group(3))
    return cells, ports


def owner(name):
    """The unit instance that a hierarchical name lies in, or None for a synthesis name."""
    if "." not in name:
        return None
    return name.split(".")[0]


def fanout_units(cells, ports):
    """For every cell without a unit in its name, the units it feeds through
    other such cells: named cells, macros and output ports end the walk."""
    loads = collections.defaultdict(list)
    for name, (_, _, read) in cells.items():
        for net in read:
            loads[net].append(name)

    def successors(name):
        for net in cells[name][1]:
            if net in ports:
                yield "port"
            yield from loads.get(net, [])

    reached = {}
    for start in cells:
        if owner(start) or start in reached:
            continue
        # Depth-first in post-order. A loop can only close through a flop,
        # and the cell met again on the stack adds nothing.
        stack = [start]
        open_cells = set()
        while stack:
            name = stack[-1]
            if name in reached:
                stack.pop()
                continue
            if name not in open_cells:
                open_cells.add(name)
                stack.extend(load for load in successors(name)
                             if load != "port" and not owner(load)
                             and load not in reached and load not in open_cells)
                continue
            stack.pop()
            units = set()
            for load in successors(name):
                if load == "port":
                    units.add("port")
                elif owner(load):
                    units.add(owner(load))
                elif load in reached:
                    units |= reached[load]
            reached[name] = frozenset(units)
    return reached


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    default_liberty = [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")] + [
        os.path.join(kit, f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib") for macro in MACROS]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=default_liberty)
    arguments = parser.parse_args()

    outputs, flops, areas = read_liberty(arguments.liberty)
    cells, ports = read_netlist(arguments.netlist, outputs)

    # Buffers, ties and macros are left out, as in the synthesis report
    kinds = collections.Counter()
    logic = []
    for name, (master, _, _) in cells.items():
        if master.startswith("RM_"):
            kinds["macros"] += 1
        elif BUFFERS.match(master):
            kinds["buffers"] += 1
        elif master in TIES:
            kinds["ties"] += 1
        else:
            logic.append(name)

    group_of = {prefix: label for label, _, prefixes in UNITS for prefix in prefixes}
    group_of.update({prefix: OTHERS[0] for prefix in TOP_INSTANCES})
    unknown = {owner(name) for name in cells if owner(name)} - set(group_of)
    if unknown:
        raise ValueError(f"instances in no row of the table: {', '.join(sorted(unknown))}")

    reached = fanout_units(cells, ports)
    counts = collections.Counter()
    flop_counts = collections.Counter()
    area = collections.Counter()
    for name in logic:
        master = cells[name][0]
        if owner(name):
            row = group_of[owner(name)]
        else:
            rows = {group_of[unit] for unit in reached[name] if unit != "port"} - {OTHERS[0]}
            row = rows.pop() if len(rows) == 1 else (SHARED[0] if rows else OTHERS[0])
        counts[row] += 1
        flop_counts[row] += master in flops
        area[row] += areas[master]

    total = sum(counts.values())
    if total != len(logic):
        raise AssertionError("a logic cell was counted twice or not at all")

    print(f".. {len(cells)} cells in {os.path.basename(arguments.netlist)}: {len(logic)} logic, "
          f"{kinds['buffers']} buffers, {kinds['ties']} ties, {kinds['macros']} macros")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    rows = [(label, module) for label, module, _ in UNITS] + [SHARED, OTHERS]
    print("   * - instance\n     - module\n     - cells\n     - flip-flops\n     - area (um2)\n     - share")
    for label, module in rows:
        print(f"   * - {label if label in (SHARED[0], OTHERS[0]) else '``' + label.replace(', ', '``, ``') + '``'}")
        print(f"     - {module}")
        print(f"     - {counts[label]:,}")
        print(f"     - {flop_counts[label]:,}")
        print(f"     - {area[label]:,.0f}")
        print(f"     - {100 * counts[label] / total:.1f}%")
    print(f"   * - total\n     -\n     - {total:,}\n     - {sum(flop_counts.values()):,}\n"
          f"     - {sum(area.values()):,.0f}\n     - 100%")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AssertionError) as error:
        print(f"count_units: {error}", file=sys.stderr)
        sys.exit(1)
