# Specification targets of the ECO block that sign-off does not measure
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_targets  # noqa: E402
from check_floorplan import area  # noqa: E402
from check_targets import HOLD_MASTER, HOLD_NAME, HOLD_SHARE_PCT  # noqa: E402

# Targets of the kit update
BANNED = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"}
KEPT_SHARE_PCT = 90.0

results = []
figures = {}


def report(name, figure, limit, verdict):
    results.append(verdict)
    print(f"{name:<20} {figure:<44} {limit:<26} {verdict}")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    if block is None or not block.getInsts():
        raise ValueError(f"{path} holds no placed design")
    return block


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def check_banned(block):
    banned = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in BANNED]
    for name in banned[:5]:
        print(f"  {name} is a banned cell")
    figures["banned_instances"] = str(len(banned))
    report("banned_instances", str(len(banned)), "0", "FAIL" if banned else "PASS")


def check_kept(block, frozen):
    """Every instance of the frozen database but fill and the banned cells is
    counted. It is kept if the ECO database has an instance of that name with
    the same master, origin and orientation."""
    now = {inst.getName(): inst for inst in block.getInsts()}
    counted = 0
    kept = 0
    for inst in frozen.getInsts():
        if is_fill(inst) or inst.getMaster().getName() in BANNED:
            continue
        counted += 1
        other = now.get(inst.getName())
        if other is not None and other.getMaster().getName() == inst.getMaster().getName() \
                and other.getLocation() == inst.getLocation() and other.getOrient() == inst.getOrient():
            kept += 1
    if not counted:
        raise ValueError("the frozen database has no unbanned instance")
    share = 100 * kept / counted
    figures["kept_instances"] = str(kept)
    figures["counted_instances"] = str(counted)
    figures["kept_share_pct"] = f"{share:.2f}"
    report("kept_share_pct", f"{share:.2f}% ({kept} of {counted})", f">= {KEPT_SHARE_PCT:.0f}%",
           "PASS" if share >= KEPT_SHARE_PCT else "FAIL")


def check_hold(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst)]
    hold = [inst for inst in cells
            if HOLD_NAME.match(inst.getName()) or HOLD_MASTER.match(inst.getMaster().getName())]
    share = 100 * area(block, hold) / area(block, cells)
    figures["hold_cells"] = str(len(hold))
    figures["hold_cell_area_pct"] = f"{share:.2f}"
    report("hold_cell_area_pct", f"{share:.2f}% ({len(hold)} cells)", f"< {HOLD_SHARE_PCT:.0f}% of cell area",
           "PASS" if share < HOLD_SHARE_PCT else "FAIL")


def check_lead(path):
    """The frozen level's measurement and range of the SRAM clock lead, here on
    the ECO database, its final parasitics and the updated Liberty"""
    done = len(check_targets.results)
    try:
        check_targets.check_clock_lead(path)
    finally:
        results.extend(check_targets.results[done:])
        figures.update({key: value for key, value in check_targets.figures.items() if "clock" in key})


def main():
    output = os.environ["TARGETS_OUT"]
    print(f"{'target':<20} {'figure':<44} {'limit':<26} result")
    loaded = {}

    def eco():
        if "eco" not in loaded:
            loaded["eco"] = load(os.environ["ECO_DB"])
        return loaded["eco"]

    steps = [
        (["banned_instances", "hold_cell_area_pct"], lambda: [check_banned(eco()), check_hold(eco())]),
        (["kept_share_pct"], lambda: check_kept(eco(), load(os.environ["ECO_FROZEN_DB"]))),
        (["sram_clock_lead_slow", "sram_clock_lead_fast"], lambda: check_lead(os.environ["ECO_DB"])),
    ]
    for names, step in steps:
        done = len(results)
        try:
            step()
        except Exception as error:
            print(f"  could not measure: {error}")
            for name in names[len(results) - done:]:
                report(name, "not measured", "-", "FAIL")

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as stream:
        stream.write("# written by flow/eco/check_eco.py\n")
        for key, value in figures.items():
            stream.write(f"{key}={value}\n")

    failed = results.count("FAIL")
    print(f"targets-eco: {'FAIL' if failed else 'PASS'} ({failed} failed of {len(results)})")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
