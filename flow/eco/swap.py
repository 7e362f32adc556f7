# Banned cells of the frozen database swapped in place for unbanned ones
import collections
import os
import re
import sys

import odb

# Drive-1 buffers and inverters take their drive-2 cells. A delay gate takes
# a drive-2 buffer on the same nets, and the ECO's hold repair then adds
# what the path still lacks.
SWAPS = {
    "sg13g2_buf_1": "sg13g2_buf_2",
    "sg13g2_inv_1": "sg13g2_inv_2",
    "sg13g2_dlygate4sd1_1": "sg13g2_buf_2",
    "sg13g2_dlygate4sd2_1": "sg13g2_buf_2",
    "sg13g2_dlygate4sd3_1": "sg13g2_buf_2",
}

# The swap runs on OpenDB alone. With the updated Liberty loaded, the
# timer's callback on swapMaster finds no Liberty cell for a banned master
# and crashes, so no timing session can make this change.
database = odb.dbDatabase.create()
database = odb.read_db(database, os.environ["ECO_FROZEN_DB"])
block = database.getChip().getBlock()

swapped = []
counts = collections.Counter()
for inst in block.getInsts():
    old = inst.getMaster().getName()
    if old not in SWAPS:
        continue
    new = database.findMaster(SWAPS[old])
    if new is None or not inst.swapMaster(new):
        sys.exit(f"swap: {inst.getName()} ({old}) could not take {SWAPS[old]}")
    swapped.append(f"{inst.getName()} {old} {SWAPS[old]}\n")
    counts[old] += 1

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in SWAPS]
if left:
    sys.exit(f"swap: {len(left)} banned instances left, such as {left[0]}")

with open(os.environ["ECO_SWAP_LIST"], "w") as stream:
    stream.writelines(swapped)
odb.write_db(database, os.environ["ECO_SWAP_OUT"])
for old, count in sorted(counts.items()):
    print(f"swap: {count} {old} to {SWAPS[old]}")
print(f"swap: {len(swapped)} banned instances swapped in place")

# The frozen synthesised netlist with the same swaps, as the reference of
# equivalence on the updated Liberty, which has no model of a banned cell
with open(os.environ["ECO_SYNTH_IN"]) as stream:
    text = stream.read()
pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, SWAPS)) + r")(\s)", re.MULTILINE)
text, replaced = pattern.subn(lambda match: match.group(1) + SWAPS[match.group(2)] + match.group(3), text)
if re.search(r"\b(" + "|".join(map(re.escape, SWAPS)) + r")\b", text):
    sys.exit("swap: a banned cell is left in the synthesised netlist")
with open(os.environ["ECO_SYNTH_OUT"], "w") as stream:
    stream.write(text)
print(f"swap: {replaced} banned instances swapped in {os.environ['ECO_SYNTH_OUT']}")
