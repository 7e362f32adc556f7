# Chip feed points on the block's TopMetal1 straps. The offset is our assumption, since the integration notes give only the 100 um pitch: VDD at 25 um and VSS at 75 um above the die's south edge.
import os
import sys

from openroad import Design, Tech

PITCH = 100.0
OFFSET = {"VDD": 25.0, "VSS": 75.0}
LAYER = "TopMetal1"

tech = Tech()
design = Design(tech)
database = os.environ.get("POWER_ODB", "build/avs_fmc/3_pdn.odb")
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


lines = []
for name, offset in OFFSET.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"power_sources: no net {name}")

    # Upright TopMetal1 straps of the net
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.getDY() > box.getDX():
                straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"power_sources: {name} has no upright {LAYER} strap")
    straps.sort()

    # One row of crossings for each chip strap of the net
    rows = []
    height = (die.yMax() - die.yMin()) / dbu
    for index in range(int((height - offset) // PITCH) + 1):
        y = die.yMin() / dbu + offset + index * PITCH
        points = [f'["{LAYER}", {number(x)}, {number(y)}]' for x, bottom, top in straps if bottom <= y <= top]
        if points:
            rows.append(", ".join(points))
    if not rows:
        sys.exit(f"power_sources: no chip strap of {name} crosses its {LAYER} straps")

    lines.append(f"sources.{name} = [")
    lines.extend(f"    {row}," for row in rows)
    lines.append("]")

# Written to a file as well, because SWIG prints a leak notice on stdout at exit
text = "\n".join(lines) + "\n"
print(text, end="")
output = os.environ.get("POWER_SOURCES_TOML", os.path.join(os.path.dirname(database), "power_sources.toml"))
with open(output, "w") as stream:
    stream.write(text)
