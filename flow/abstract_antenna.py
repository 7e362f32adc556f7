# Antenna figures for the signal pins of the abstract
#
# write_abstract_lef gives the block's pins no antenna figures, so the chip's
# antenna check would see a wire into the block as connected to nothing. Each
# signal pin gets the gate and diffusion area on its net inside the block,
# from the cells' LEF, and the net's metal area by layer from the routed wire.
import os
import re
import sys

import odb
from openroad import Design, Tech

UNCONNECTED = "connected to nothing inside the block"


def net_figures(block, net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _ in mterm.getDiffArea():
            diffusion += area
        model = mterm.getDefaultAntennaModel()
        if model:
            for area, _ in model.getGateArea():
                gate += area

    metal = {}
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                layer = shape.layer.getName()
                metal[layer] = metal.get(layer, 0) + shape.shape.getDX() * shape.shape.getDY()
    dbu = block.getDbUnitsPerMicron()
    return gate, diffusion, {layer: area / dbu / dbu for layer, area in metal.items()}


def annotate(database, lef_in, lef_out):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    with open(lef_in) as stream:
        lines = stream.read().splitlines()

    output = []
    pin = None
    annotated = 0
    unconnected = []
    for line in lines:
        output.append(line)
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
            continue
        if pin and line.strip() == "USE SIGNAL ;":
            bterm = block.findBTerm(pin)
            if bterm is None or bterm.getNet() is None:
                raise SystemExit(f"abstract antenna: no net for pin {pin}")
            layers = {box.getTechLayer().getName() for box in bterm.getBPins()[0].getBoxes()}
            pin_layer = sorted(layers)[0]
            gate, diffusion, metal = net_figures(block, bterm.getNet())
            if not gate and not diffusion and not metal:
                output.append(f"    # {UNCONNECTED}")
                unconnected.append(pin)
            for layer in sorted(metal):
                output.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
            if diffusion > 0:
                output.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {pin_layer} ;")
            if gate > 0:
                output.append("    ANTENNAMODEL OXIDE1 ;")
                output.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
            annotated += 1
            pin = None

    with open(lef_out, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"abstract antenna: {annotated} signal pins annotated, {len(unconnected)} of them "
          f"connected to nothing inside ({' '.join(unconnected)})")


# Every signal input needs a gate area and every signal output a diffusion
# area, else the chip's check cannot judge the wire into that pin. Only a pin
# marked as connected to nothing inside may go without.
def check(lef):
    with open(lef) as stream:
        text = stream.read()
    missing = []
    pins = 0
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        if "USE SIGNAL ;" not in body:
            continue
        pins += 1
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1)
        needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(direction)
        if f"# {UNCONNECTED}" in body and "ANTENNA" not in body:
            continue
        if needed is None or not re.search(rf"^\s*{needed} [0-9.]+ LAYER \S+ ;$", body, re.MULTILINE):
            missing.append(f"{name} ({direction.lower()})")
    if not pins:
        print(f"abstract antenna: {lef} has no signal pins: FAIL")
        return False
    if missing:
        print(f"abstract antenna: {len(missing)} of {pins} signal pins without their antenna area, "
              f"e.g. {', '.join(missing[:3])}: FAIL")
        return False
    print(f"abstract antenna: {pins} signal pins with their antenna areas: pass")
    return True


if __name__ == "__main__":
    if os.environ.get("ANTENNA_STEP") == "check":
        sys.exit(0 if check(os.environ["ANTENNA_LEF"]) else 1)
    annotate(os.environ["VIEWS_DB"], os.environ["ANTENNA_LEF"], os.environ["ANTENNA_OUT"])
