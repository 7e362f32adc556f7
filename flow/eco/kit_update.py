# Updated kit of the ECO, built from the installed IHP SG13G2 kit
import argparse
import os
import re
import sys
from decimal import ROUND_CEILING, Decimal

BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Capacitance factors of the update by layer, by name and by routing level
# (the level numbers the layers of the extraction rules)
FACTORS = {"Metal2": "1.10", "Metal3": "1.10", "Metal4": "1.10", "Metal5": "1.10", "TopMetal1": "1.06"}
LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
RULES_NAME = "IHP_rcx_patterns.rules"

# The platform's averaged wire RC for placement estimates gets the Metal2 to
# Metal5 factor, as those layers carry nearly all signal and clock wire.
WIRE_FACTOR = "1.10"


def raised(text, factor, digits=6):
    """text times factor, rounded up to digits significant figures, so that
    the rounding never gives back any of the increase"""
    value = Decimal(text) * Decimal(factor)
    if value == 0:
        return "0"
    quantum = Decimal(1).scaleb(value.adjusted() - digits + 1)
    # A float of six digits prints back as exactly those digits
    return repr(float(value.quantize(quantum, rounding=ROUND_CEILING)))


def cell_span(text, name):
    """Start and end offsets of the Liberty group cell (name), braces counted
    outside strings and comments"""
    match = re.search(r"^[ \t]*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"no cell {name}")
    depth = 0
    position = match.end() - 1
    while position < len(text):
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1)
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                end = position + 1
                if text[end:end + 1] == "\n":
                    end += 1
                return match.start(), end
        position += 1
    raise ValueError(f"cell {name} is not closed")


def write_liberty(source, target):
    with open(source) as stream:
        text = stream.read()
    for name in BANNED:
        start, end = cell_span(text, name)
        text = text[:start] + text[end:]
    library = re.search(r"^library\s*\(", text, re.MULTILINE)
    note = (f"/* Kit update of the ECO: {os.path.basename(source)} without {', '.join(BANNED)}.\n"
            f"   Written by flow/eco/kit_update.py. */\n")
    text = text[:library.start()] + note + text[library.start():]
    with open(target, "w") as stream:
        stream.write(text)


def lef_layer_rc(lef, layer):
    """Resistance (kohm/um) and capacitance (pF/um) of a minimum-width wire on
    layer, as OpenROAD takes them from the technology LEF when no
    set_layer_rc names the layer"""
    with open(lef) as stream:
        text = stream.read()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.MULTILINE | re.DOTALL).group(1)

    def figure(pattern):
        return Decimal(re.search(pattern, body, re.MULTILINE).group(1))

    width = figure(r"^\s*WIDTH\s+([\d.]+)\s*;")
    per_square = figure(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.Ee+-]+)\s*;")
    area = figure(r"^\s*CAPACITANCE\s+CPERSQDIST\s+([\d.Ee+-]+)\s*;")
    edge = figure(r"^\s*EDGECAPACITANCE\s+([\d.Ee+-]+)\s*;")
    return per_square / width / 1000, area * width + 2 * edge


def write_layer_rc(source, lef, target):
    lines = [f"# Layer RC of the kit update: capacitance per unit length raised on\n"
             f"# {', '.join(f'{layer} x{factor}' for layer, factor in FACTORS.items())}, from\n"
             f"# {source}. Written by flow/eco/kit_update.py.\n"]
    named = set()
    with open(source) as stream:
        for line in stream:
            layer = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s", line)
            wire = re.match(r"^\s*set_wire_rc\s", line)
            if layer or wire:
                factor = FACTORS.get(layer.group(1)) if layer else WIRE_FACTOR
                if layer:
                    named.add(layer.group(1))
                if factor:
                    line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: m.group(1) + raised(m.group(2), factor), line)
            lines.append(line)

    # Layers of the update that the platform leaves to the LEF
    for layer, factor in FACTORS.items():
        if layer in named:
            continue
        resistance, capacitance = lef_layer_rc(lef, layer)
        lines.append(f"# {layer} is not in the platform's file: the LEF gives {resistance:.6E} kohm/um and "
                     f"{capacitance:.6E} pF/um\n")
        lines.append(f"set_layer_rc -layer {layer} -resistance {raised(str(resistance), '1')} "
                     f"-capacitance {raised(str(capacitance), factor)}\n")
    with open(target, "w") as stream:
        stream.writelines(lines)


def write_rules(source, target):
    """Coupling and fringe capacitance of every distance table of the updated
    layers. The tables give distance, coupling, fringe and resistance; the
    RESOVER tables hold resistance only and stay as they are."""
    factors = {LEVELS[layer]: factor for layer, factor in FACTORS.items()}
    out = []
    factor = None
    with open(source) as stream:
        for line in stream:
            header = re.match(r"^Metal (\d+) (\w+)", line)
            if header:
                level, table = int(header.group(1)), header.group(2)
                factor = None if table == "RESOVER" else factors.get(level)
            fields = line.split()
            if factor and len(fields) == 4 and all(re.fullmatch(r"[-+.\dEe]+", field) for field in fields):
                fields[1] = raised(fields[1], factor)
                fields[2] = raised(fields[2], factor)
                line = " ".join(fields) + "\n"
            out.append(line)
    with open(target, "w") as stream:
        stream.writelines(out)


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def main():
    pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="build the updated kit of the ECO")
    parser.add_argument("--kit", default=os.environ.get("KIT_REF", os.path.join(pdk, "libs.ref")))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--rules", default=os.path.join(pdk, "libs.tech", "librelane", "openrcx", RULES_NAME))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The folder mirrors the kit and the platform, so that the flow's stages
    # run on it through KIT_REF and PLATFORM_DIR. LEF and SRAM views are the
    # kit's, linked.
    cells = os.path.join(args.out, "libs.ref", "sg13g2_stdcell")
    for folder in (os.path.join(cells, "lib"), os.path.join(args.out, "platform"), os.path.join(args.out, "rcx")):
        os.makedirs(folder, exist_ok=True)
    lef = os.path.join(args.kit, "sg13g2_stdcell", "lef")

    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        write_liberty(os.path.join(args.kit, "sg13g2_stdcell", "lib", name), os.path.join(cells, "lib", name))
    link(lef, os.path.join(cells, "lef"))
    link(os.path.join(args.kit, "sg13g2_sram"), os.path.join(args.out, "libs.ref", "sg13g2_sram"))

    write_layer_rc(os.path.join(args.platform, "setRC.tcl"), os.path.join(lef, "sg13g2_tech.lef"),
                   os.path.join(args.out, "platform", "setRC.tcl"))
    rules = os.path.join(args.out, "rcx", RULES_NAME)
    write_rules(args.rules, rules)
    link(rules, os.path.join(args.out, "platform", "rcx_patterns.rules"))

    print(f"kit update: {len(CORNERS)} Liberty corners without {len(BANNED)} cells, layer RC and "
          f"{RULES_NAME} in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
