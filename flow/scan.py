# Scan insertion on OpenDB: flop swap before the floorplan, stitching after global placement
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


def snake(flops, ascending, bin_height):
    """Order flops in bins of bin_height, each bin along x in turn."""
    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    bins = {}
    for inst in flops:
        x, y = centre(inst)
        bins.setdefault(y // bin_height, []).append((x, inst.getName(), inst))
    order = []
    for index, key in enumerate(sorted(bins, reverse=not ascending)):
        row = sorted(bins[key], key=lambda item: (item[0], item[1]))
        if index % 2:
            row.reverse()
        order.extend(inst for _, _, inst in row)
    return order


def chains_by_location(flops, count, bin_height):
    """Cut flops into count vertical strips; each chain climbs its strip's west half and comes down the east half."""
    def centre_x(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) // 2

    ranked = sorted(flops, key=lambda inst: (centre_x(inst), inst.getName()))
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


def stitch(block):
    clk_chains = int(os.environ.get("SCAN_CHAINS_CLK", "7"))
    hclk_chains = int(os.environ.get("SCAN_CHAINS_HCLK", "1"))
    bin_height = block.getRows()[0].getSite().getHeight() * 4

    domains = {"clk": [], "hclk": []}
    for inst in block.getInsts():
        if inst.getMaster().getName() not in SCAN_MASTERS:
            if FLOP.match(inst.getMaster().getName()):
                fail(f"{inst.getName()} is not a scan flop")
            continue
        if inst.findITerm("SCD").getNet() is not None:
            fail(f"{inst.getName()} is stitched already")
        root = clock_root(inst.findITerm("CLK"))
        if root not in domains:
            fail(f"{inst.getName()} is clocked by {root}, not by clk or hclk")
        domains[root].append(inst)

    chains = chains_by_location(domains["clk"], clk_chains, bin_height)
    chains += chains_by_location(domains["hclk"], hclk_chains, bin_height)

    for index, chain in enumerate(chains):
        end_off_synchroniser(chain)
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

        clock = "clk" if index < clk_chains else "hclk"
        head, tail = chain[0].getName(), chain[-1].getName()
        print(f"scan chain {index}: {clock}, {len(chain)} flops, {head} to {tail}")


def main():
    step = os.environ["SCAN_STEP"]
    tech, design, block = load(os.environ["SCAN_IN"])
    if step == "swap":
        swap(block)
    elif step == "stitch":
        stitch(block)
    else:
        fail(f"unknown step {step}")
    design.writeDb(os.environ["SCAN_OUT"])


main()
