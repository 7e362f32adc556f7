#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells, written from their Liberty functions."""
import argparse
import re
import sys

# Cells that the Liberty gives only as a state table; their models are written by hand.
HAND_WRITTEN = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty text at offset {position}")
            return
        position = match.end()
        comment, quoted, punctuation, word = match.groups()
        if comment:
            continue
        if quoted is not None:
            yield quoted[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while index < len(stream):
            name = stream[index]
            if name == "}":
                index += 1
                return group
            if stream[index + 1] == ":":
                value = stream[index + 2]
                index += 3
                if index < len(stream) and stream[index] == ";":
                    index += 1
                group.attributes[name] = value
                continue
            if stream[index + 1] != "(":
                raise ValueError(f"unexpected Liberty token after {name}")
            index += 2
            args = []
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(stream[index])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == "{":
                index += 1
                group.groups.append(group_body(Group(name, args)))
            else:
                if index < len(stream) and stream[index] == ";":
                    index += 1
                group.attributes.setdefault(name, args)
        return group

    root = Group("root", [])
    group_body(root)
    return root


def expression(text):
    """Liberty Boolean function to a fully bracketed Verilog expression."""
    symbols = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    if "".join(symbols) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0

    def peek():
        return symbols[position] if position < len(symbols) else None

    def take():
        nonlocal position
        position += 1
        return symbols[position - 1]

    def primary():
        symbol = take()
        if symbol == "!":
            result = f"(~{primary()})"
        elif symbol == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif symbol in ("0", "1"):
            result = f"1'b{symbol}"
        else:
            result = symbol
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(symbols):
        raise ValueError(f"trailing symbols in function {text!r}")
    return result


def storage(cell, group, edge):
    """Body of a flip-flop (edge) or latch (no edge) with its clear and preset."""
    state, inverse = group.args
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    both = {"H": "1'b1", "L": "1'b0", "N": None, "T": None, "X": "1'bx"}
    lines = [f"  reg {state}, {inverse};"]
    if clear:
        lines.append(f"  wire clear = {expression(clear)};")
    if preset:
        lines.append(f"  wire preset = {expression(preset)};")

    branches = []
    if clear and preset:
        first = both.get(group.attributes.get("clear_preset_var1", "L"))
        second = both.get(group.attributes.get("clear_preset_var2", "H"))
        if first is None or second is None:
            raise ValueError(f"{cell}: unsupported clear_preset_var")
        branches.append(("clear & preset", first, second))
    if clear:
        branches.append(("clear", "1'b0", "1'b1"))
    if preset:
        branches.append(("preset", "1'b1", "1'b0"))

    if edge:
        value = expression(group.attributes["next_state"])
        clock = expression(group.attributes["clocked_on"])
        lines.append(f"  wire clock = {clock};")
        lines.append(f"  wire next = {value};")
        events = ["posedge clock"] + [f"posedge {name}" for name in ("clear", "preset") if group.attributes.get(name)]
        lines.append(f"  always @({' or '.join(events)})")
        assign = "<="
        final = ("1'b1", "next", "~next")
    else:
        lines.append(f"  wire enable = {expression(group.attributes['enable'])};")
        lines.append(f"  wire data = {expression(group.attributes['data_in'])};")
        lines.append("  always_latch")
        assign = "="
        final = ("enable", "data", "~data")

    keyword = "if"
    for condition, high, low in branches:
        lines.append(f"    {keyword} ({condition}) begin {state} {assign} {high}; {inverse} {assign} {low}; end")
        keyword = "else if"
    condition, high, low = final
    if edge:
        prefix = "    else " if branches else "    "
        lines.append(f"{prefix}begin {state} {assign} {high}; {inverse} {assign} {low}; end")
    else:
        lines.append(f"    {keyword} ({condition}) begin {state} {assign} {high}; {inverse} {assign} {low}; end")
    return lines


def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.children("pin")]
    ports = []
    body = []
    for pin in pins:
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        kind = {"input": "input", "output": "output", "inout": "inout"}.get(direction)
        if kind is None:
            raise ValueError(f"{name}: pin {pin.args[0]} has direction {direction}")
        ports.append(f"{kind} {pin.args[0]}")

    for group in cell.children("ff"):
        body += storage(name, group, edge=True)
    for group in cell.children("latch"):
        body += storage(name, group, edge=False)

    for pin in pins:
        if pin.attributes.get("direction") != "output":
            continue
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
        value = expression(function)
        disable = pin.attributes.get("three_state")
        if disable:
            value = f"{expression(disable)} ? 1'bz : {value}"
        body.append(f"  assign {pin.args[0]} = {value};")

    return [f"module {name} ({', '.join(ports)});"] + body + ["endmodule", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        library = parse(handle.read())
    libraries = library.children("library")
    if len(libraries) != 1:
        sys.exit(f"liberty_models: {args.liberty} holds {len(libraries)} libraries")

    lines = [f"// Written by tb/scan/liberty_models.py from {args.liberty.split('/')[-1]}", ""]
    written = 0
    for cell in libraries[0].children("cell"):
        if cell.args[0] in HAND_WRITTEN or cell.children("statetable"):
            continue
        lines += model(cell)
        written += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"liberty_models: {written} cell models in {args.output}")


if __name__ == "__main__":
    main()
