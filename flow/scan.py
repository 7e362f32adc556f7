# Scan insertion on OpenDB: flop swap before the floorplan, stitching after global
# placement, and the restitch by clock leaf once the clock tree is built
import os
import re
import sys

import odb
from openroad import Design, Tech

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_MASTERS = set(SCAN_TWIN.values())
SHARED_PINS = ("D", "CLK", "RESET_B", "Q", "Q_N")
FLOP = re.compile(r"^sg13g2_s?df")

# Registers of fmc_sync and fmc_reset_sync are all called sync_q
SYNCHRONISER = re.compile(r"(^|[./])sync_q\\?\[\d+\\?\]")

CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CLOCK_PASS = ("sg13g2_buf_", "sg13g2_inv_")


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def fail(message):
    print(f"[ERROR FLOW-SCAN] {message}")
    sys.exit(1)


def swap(block):
    db = block.getDb()
    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        fail("port scan_en is missing")
    enable_net = scan_en.getNet()

    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    swapped = 0
    for inst in flops:
        name = inst.getMaster().getName()
        if name in SCAN_MASTERS:
            continue
        if name not in SCAN_TWIN:
            fail(f"{inst.getName()} is a {name}, which has no scan twin")
        twin = db.findMaster(SCAN_TWIN[name])
        old_name = inst.getName()
        new = odb.dbInst_create(block, twin, old_name + "__scan")
        for pin in SHARED_PINS:
            old_term = inst.findITerm(pin)
            if old_term is None or old_term.getNet() is None:
                continue
            net = old_term.getNet()
            old_term.disconnect()
            new.findITerm(pin).connect(net)
        new.findITerm("SCE").connect(enable_net)
        odb.dbInst_destroy(inst)
        new.rename(old_name)
        swapped += 1

    print(f"scan swap: {swapped} flops swapped, {len(flops) - swapped} already scan flops")


def clock_root(iterm):
    """Port name that clocks a flop's CLK pin, through clock gates, buffers and inverters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term.getInst()
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master in CLOCK_GATES:
            net = driver.findITerm("CLK").getNet()
        elif master.startswith(CLOCK_PASS):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def snake(items, ascending, bin_height, place=lambda inst: (*centre(inst), inst.getName())):
    """Order items in bins of bin_height, each bin along x in turn; place gives x, y and a name."""
    bins = {}
    for item in items:
        x, y, name = place(item)
        bins.setdefault(y // bin_height, []).append((x, name, item))
    order = []
    for index, key in enumerate(sorted(bins, reverse=not ascending)):
        row = sorted(bins[key], key=lambda entry: (entry[0], entry[1]))
        if index % 2:
            row.reverse()
        order.extend(item for _, _, item in row)
    return order


def chains_by_location(flops, count, bin_height):
    """Cut flops into count vertical strips; each chain climbs its strip's west half and comes down the east half."""
    ranked = sorted(flops, key=lambda inst: (centre(inst)[0], inst.getName()))
    chains = []
    for index in range(count):
        strip = ranked[index * len(ranked) // count:(index + 1) * len(ranked) // count]
        half = len(strip) // 2
        chains.append(snake(strip[:half], True, bin_height) + snake(strip[half:], False, bin_height))
    return chains


def end_off_synchroniser(chain):
    """Move the last ordinary flop to the tail, so that no chain ends on a synchroniser stage."""
    for index in range(len(chain) - 1, -1, -1):
        if not SYNCHRONISER.search(chain[index].getName()):
            chain.append(chain.pop(index))
            return chain
    fail("a scan chain holds only synchroniser flops")


def scan_domains(block):
    """Scan flops by the clock port at their CLK pin."""
    domains = {"clk": [], "hclk": []}
    for inst in block.getInsts():
        if inst.getMaster().getName() not in SCAN_MASTERS:
            if FLOP.match(inst.getMaster().getName()):
                fail(f"{inst.getName()} is not a scan flop")
            continue
        root = clock_root(inst.findITerm("CLK"))
        if root is None:
            fail(f"{inst.getName()} is clocked from no port (CLK net {inst.findITerm('CLK').getNet().getName()})")
        if root not in domains:
            fail(f"{inst.getName()} is clocked by {root}, not by clk or hclk")
        domains[root].append(inst)
    return domains


def connect(block, index, chain, clock):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"scan ports of chain {index} are missing")

    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(in_net)
    previous = in_net
    for inst in chain:
        inst.findITerm("SCD").connect(previous)
        previous = inst.findITerm("Q").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_q_{inst.getId()}")
            inst.findITerm("Q").connect(previous)

    # The RTL ties scan_out low until stitching: drop the tie and drive the port from the tail.
    out_net = scan_out.getNet()
    if out_net is not None:
        for term in list(out_net.getITerms()):
            tie = term.getInst()
            term.disconnect()
            if tie.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi") and not any(
                    other.getNet() is not None for other in tie.getITerms() if other.isOutputSignal()):
                odb.dbInst_destroy(tie)
        scan_out.disconnect()
        if not list(out_net.getITerms()) and not list(out_net.getBTerms()):
            odb.dbNet_destroy(out_net)
    scan_out.connect(previous)

    head, tail = chain[0].getName(), chain[-1].getName()
    print(f"scan chain {index}: {clock}, {len(chain)} flops, {head} to {tail}")


def stitch(block):
    clk_chains = int(os.environ.get("SCAN_CHAINS_CLK", "7"))
    hclk_chains = int(os.environ.get("SCAN_CHAINS_HCLK", "1"))
    bin_height = block.getRows()[0].getSite().getHeight() * 4

    domains = scan_domains(block)
    for inst in domains["clk"] + domains["hclk"]:
        if inst.findITerm("SCD").getNet() is not None:
            fail(f"{inst.getName()} is stitched already")

    chains = chains_by_location(domains["clk"], clk_chains, bin_height)
    chains += chains_by_location(domains["hclk"], hclk_chains, bin_height)

    for index, chain in enumerate(chains):
        end_off_synchroniser(chain)
        connect(block, index, chain, "clk" if index < clk_chains else "hclk")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def pass_pins(inst):
    """Input and output pin of a buffer, inverter or delay cell, else None."""
    name = inst.getMaster().getName()
    if FLOP.match(name) or name in CLOCK_GATES:
        return None
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def trace(block, index):
    """Flops of chain index from scan_in to scan_out, through any buffers and hold cells."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or block.findBTerm(f"scan_in[{index}]") is None:
        fail(f"scan ports of chain {index} are missing")
    net = port.getNet()
    order = []
    for _ in range(len(block.getInsts()) + 1):
        if net is None:
            fail(f"chain {index} is open after {len(order)} flops from scan_out")
        if any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms()):
            return order[::-1]
        term = driver(net)
        if term is None:
            fail(f"chain {index}: net {net.getName()} has no driver")
        inst = term.getInst()
        if inst.getMaster().getName() in SCAN_MASTERS and term.getMTerm().getName() == "Q":
            order.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif pass_pins(inst) is not None:
            net = pass_pins(inst)[0].getNet()
        else:
            fail(f"chain {index}: net {net.getName()} is driven by {inst.getName()}")
    fail(f"chain {index} loops")


def clock_branch(net):
    """Clock gate output above a leaf net, or the clock port of an ungated leaf."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        term = driver(net)
        if term is None:
            return None
        master = term.getInst().getMaster().getName()
        if master in CLOCK_GATES:
            return net.getName()
        if not master.startswith(CLOCK_PASS):
            return None
        net = term.getInst().findITerm("A").getNet()
    return None


def unstitch(block, chains):
    """Disconnect every SCD pin and scan_out port, then remove the cells left driving nothing."""
    loose = {}
    for index in range(len(chains)):
        port = block.findBTerm(f"scan_out[{index}]")
        loose[port.getNet().getId()] = port.getNet()
        port.disconnect()
    for chain in chains:
        for inst in chain:
            term = inst.findITerm("SCD")
            loose[term.getNet().getId()] = term.getNet()
            term.disconnect()

    # Hold and fanout buffers that served only the old scan nets go with them
    removed = {}
    while loose:
        _, net = loose.popitem()
        if net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
            continue
        term = driver(net)
        if term is None or pass_pins(term.getInst()) is None:
            continue
        inst = term.getInst()
        source = pass_pins(inst)[0].getNet()
        master = inst.getMaster().getName()
        removed[master] = removed.get(master, 0) + 1
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        if source is not None:
            loose[source.getId()] = source
    return removed


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def leaf_clusters(flops, reach):
    """Flops of each clock leaf net, split where no flop of the leaf lies within reach."""
    groups = {}
    for inst in flops:
        groups.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    clusters = []
    for name in sorted(groups):
        remaining = sorted(groups[name], key=lambda inst: inst.getName())
        while remaining:
            cluster = [remaining.pop(0)]
            for inst in cluster:
                near = [other for other in remaining if distance(centre(inst), centre(other)) <= reach]
                cluster += near
                remaining = [other for other in remaining if other not in near]
            clusters.append(cluster)
    return clusters


def shortest_path(points, start, targets):
    """Order of points from start that ends nearest to any of targets (exact up to nine points)."""
    count = len(points)
    enter = [distance(start, point) if start else 0 for point in points]
    leave = [min(distance(point, target) for target in targets) if targets else 0 for point in points]
    if count > 9:
        return sorted(range(count), key=lambda index: enter[index] - leave[index])
    cost = {(1 << index, index): (enter[index], None) for index in range(count)}
    for mask in range(1, 1 << count):
        for last in range(count):
            if (mask, last) not in cost:
                continue
            base = cost[(mask, last)][0]
            for step in range(count):
                if mask & (1 << step):
                    continue
                key = (mask | (1 << step), step)
                value = base + distance(points[last], points[step])
                if key not in cost or value < cost[key][0]:
                    cost[key] = (value, last)
    full = (1 << count) - 1
    last = min(range(count), key=lambda index: cost[(full, index)][0] + leave[index])
    order = []
    mask = full
    while last is not None:
        order.append(last)
        previous = cost[(mask, last)][1]
        mask &= ~(1 << last)
        last = previous
    return order[::-1]


def chains_by_leaf(flops, count, bin_height, reach):
    """Snake the leaf clusters through count strips, each flop to flop, and cut into count chains."""
    clusters = leaf_clusters(flops, reach)
    centroids = []
    for cluster in clusters:
        points = [centre(inst) for inst in cluster]
        centroids.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

    def split(indices, parts):
        """Cut clusters ranked by centroid x into parts of about equal flop counts."""
        ranked = sorted(indices, key=lambda index: (centroids[index][0], clusters[index][0].getName()))
        size = sum(len(clusters[index]) for index in ranked)
        pieces = [[] for _ in range(parts)]
        done = 0
        for index in ranked:
            middle = done + len(clusters[index]) / 2
            pieces[min(parts - 1, int(middle * parts / size))].append(index)
            done += len(clusters[index])
        return pieces

    # Each strip climbs its west half and comes down the east half, as in chains_by_location
    order = []
    place = lambda index: (*centroids[index], clusters[index][0].getName())
    for strip in split(range(len(clusters)), count):
        west, east = split(strip, 2) if strip else ([], [])
        order += snake(west, True, bin_height, place) + snake(east, False, bin_height, place)

    # Inside a cluster the flops run from the last flop before to the nearest flop of the next cluster
    ranked = []
    for position, index in enumerate(order):
        points = [centre(inst) for inst in clusters[index]]
        start = centre(ranked[-1]) if ranked else None
        targets = [centre(inst) for inst in clusters[order[position + 1]]] if position + 1 < len(order) else []
        ranked += [clusters[index][step] for step in shortest_path(points, start, targets)]
    return [ranked[index * len(ranked) // count:(index + 1) * len(ranked) // count] for index in range(count)]


def hops(chain, leaves, branches, dbu):
    """Hops across leaf nets and across branches, longest hop and total wire in um."""
    across_leaves = across_branches = 0
    longest = total = 0.0
    for first, second in zip(chain, chain[1:]):
        across_leaves += leaves[first.getName()] != leaves[second.getName()]
        across_branches += branches[first.getName()] != branches[second.getName()]
        length = distance(centre(first), centre(second)) / dbu
        longest = max(longest, length)
        total += length
    return across_leaves, across_branches, longest, total


def restitch_by_leaf(block):
    clk_chains = int(os.environ.get("SCAN_CHAINS_CLK", "7"))
    hclk_chains = int(os.environ.get("SCAN_CHAINS_HCLK", "1"))
    count = clk_chains + hclk_chains
    dbu = block.getDbUnitsPerMicron()
    bin_height = block.getRows()[0].getSite().getHeight() * 8

    # A leaf net can spread over several hundred um. Its flops further than
    # SCAN_LEAF_REACH from the rest are chained with their neighbours instead,
    # because keeping whole leaves together doubles the scan wire.
    reach = round(float(os.environ.get("SCAN_LEAF_REACH", "60")) * dbu)

    domains = scan_domains(block)
    old_chains = [trace(block, index) for index in range(count)]
    seen = {}
    for index, chain in enumerate(old_chains):
        clock = "clk" if index < clk_chains else "hclk"
        for inst in chain:
            if inst.getName() in seen:
                fail(f"{inst.getName()} is on chains {seen[inst.getName()]} and {index}")
            seen[inst.getName()] = index
            if clock_root(inst.findITerm("CLK")) != clock:
                fail(f"{inst.getName()} on chain {index} is not clocked by {clock}")
    loose = [inst.getName() for inst in domains["clk"] + domains["hclk"] if inst.getName() not in seen]
    if loose:
        fail(f"{len(loose)} scan flops are on no chain, {loose[0]} first")

    # Leaf net and branch of every scan flop
    leaves = {}
    branches = {}
    drivers = {}
    branch_of_net = {}
    for inst in domains["clk"] + domains["hclk"]:
        net = inst.findITerm("CLK").getNet()
        leaves[inst.getName()] = net.getName()
        if net.getName() not in branch_of_net:
            branch_of_net[net.getName()] = clock_branch(net)
            term = driver(net)
            master = term.getInst().getMaster().getName() if term else "port"
            drivers[master] = drivers.get(master, 0) + 1
        branches[inst.getName()] = branch_of_net[net.getName()]
    print(f"scan leaf: {len(leaves)} scan flops on {len(branch_of_net)} leaf nets and "
          f"{len(set(branch_of_net.values()))} branches; leaf drivers "
          + ", ".join(f"{master} {number}" for master, number in sorted(drivers.items())))

    removed = unstitch(block, old_chains)
    print(f"scan leaf: old stitching removed with {sum(removed.values())} cells"
          + "".join(f", {master} {number}" for master, number in sorted(removed.items())))

    chains = chains_by_leaf(domains["clk"], clk_chains, bin_height, reach)
    chains += chains_by_leaf(domains["hclk"], hclk_chains, bin_height, reach)
    for index, chain in enumerate(chains):
        end_off_synchroniser(chain)
        connect(block, index, chain, "clk" if index < clk_chains else "hclk")

    # The new stitching traced back from the ports
    for index, chain in enumerate(chains):
        if [inst.getName() for inst in trace(block, index)] != [inst.getName() for inst in chain]:
            fail(f"chain {index} does not trace as stitched")

    # Hops before and after
    before = [hops(chain, leaves, branches, dbu) for chain in old_chains]
    after = [hops(chain, leaves, branches, dbu) for chain in chains]
    for index, chain in enumerate(chains):
        old, new = before[index], after[index]
        print(f"scan leaf chain {index}: {len(chain)} flops; hops across leaves {old[0]} before, {new[0]} after; "
              f"across clock branches {old[1]} before, {new[1]} after; "
              f"longest hop {old[2]:.1f} um before, {new[2]:.1f} um after; wire {old[3]:.0f} um before, {new[3]:.0f} um after")
    old, new = [(sum(leaf), sum(branch), max(longest), sum(wire)) for leaf, branch, longest, wire in
                (zip(*before), zip(*after))]
    print(f"scan leaf total: {len(leaves)} flops; hops across leaves {old[0]} before, {new[0]} after; "
          f"across clock branches {old[1]} before, {new[1]} after; "
          f"longest hop {old[2]:.1f} um before, {new[2]:.1f} um after; wire {old[3]:.0f} um before, {new[3]:.0f} um after")

    # Hops between leaves, where hold repair has to work
    hop_list = os.environ.get("SCAN_HOPS")
    if hop_list:
        with open(hop_list, "w") as handle:
            handle.write("chain position from to from_leaf to_leaf wire_um\n")
            for index, chain in enumerate(chains):
                for position in range(1, len(chain)):
                    first, second = chain[position - 1], chain[position]
                    if leaves[first.getName()] == leaves[second.getName()]:
                        continue
                    length = distance(centre(first), centre(second)) / dbu
                    handle.write(f"{index} {position} {first.getName()} {second.getName()} "
                                 f"{leaves[first.getName()]} {leaves[second.getName()]} {length:.1f}\n")


def main():
    step = os.environ["SCAN_STEP"]
    tech, design, block = load(os.environ["SCAN_IN"])
    if step == "swap":
        swap(block)
    elif step == "stitch":
        stitch(block)
    elif step == "leaf":
        restitch_by_leaf(block)
    else:
        fail(f"unknown step {step}")
    design.writeDb(os.environ["SCAN_OUT"])


main()
