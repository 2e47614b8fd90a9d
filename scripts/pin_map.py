#!/usr/bin/env python3
# ============================================================================
# pin_map.py
# Pin map table from the hand-off abstract LEF
# ============================================================================

import argparse
import os
import re
import sys

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_LEF = os.path.join(PROJECT_DIR, "build", "handoff", "roi_preselector.lef")
DEFAULT_OUTPUT = os.path.join(PROJECT_DIR, "doc", "pin_map.rst")
SIDE_ORDER = ["W", "S", "E", "N"]
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinMapError(Exception):
    pass


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path), PROJECT_DIR)
    return path if relative.startswith("..") else relative


def number(token, line):
    try:
        return float(token)
    except ValueError:
        raise PinMapError(f"line {line}: '{token}' is not a number")


# ============================================================================
# Tokens
# ============================================================================

def read_tokens(path):
    if not os.path.isfile(path):
        raise PinMapError(f"no such file: {path}")
    tokens = []
    with open(path, encoding="utf-8") as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].replace(";", " ; ")
            tokens.extend((word, line_number) for word in text.split())
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def at_end(self):
        return self.index >= len(self.tokens)

    def line(self):
        if self.at_end():
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.index][1]

    def next(self, context):
        if self.at_end():
            raise PinMapError(f"the file ends inside {context}")
        word = self.tokens[self.index][0]
        self.index += 1
        return word

    # Words up to the next semicolon, which is taken too
    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)


# ============================================================================
# Macro, pins and shapes
# ============================================================================

def read_port(reader, pin_name):
    context = f"pin {pin_name}"
    shapes = []
    layer = None
    while True:
        line = reader.line()
        keyword = reader.next(context)
        if keyword == "END":
            return shapes
        words = reader.statement(context)
        if keyword == "LAYER":
            if not words:
                raise PinMapError(f"line {line}: pin {pin_name} has a LAYER without a name")
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise PinMapError(f"line {line}: pin {pin_name} has a {keyword} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(word, line) for word in words]
            if keyword == "RECT" and len(values) != 4:
                raise PinMapError(f"line {line}: pin {pin_name} has a RECT with {len(values)} numbers, not 4")
            if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise PinMapError(f"line {line}: pin {pin_name} has a POLYGON with {len(values)} numbers")
            x_values = values[0::2]
            y_values = values[1::2]
            shapes.append((layer, min(x_values), min(y_values), max(x_values), max(y_values)))
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            raise PinMapError(f"line {line}: pin {pin_name} has a {keyword} shape, which is not read")


def read_pin(reader, pin_name):
    context = f"pin {pin_name}"
    pin = {"name": pin_name, "direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        line = reader.line()
        keyword = reader.next(context)
        if keyword == "END":
            closing = reader.next(context)
            if closing != pin_name:
                raise PinMapError(f"line {line}: pin {pin_name} is closed as '{closing}'")
            break
        if keyword == "PORT":
            pin["shapes"].extend(read_port(reader, pin_name))
            continue
        words = reader.statement(context)
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words).lower()
        elif keyword == "USE":
            pin["use"] = " ".join(words).upper()
    if not pin["shapes"]:
        raise PinMapError(f"pin {pin_name} has no shape")
    return pin


def skip_block(reader, context):
    while reader.next(context) != "END":
        reader.statement(context)


def read_macros(tokens):
    reader = Reader(tokens)
    macros = {}
    while not reader.at_end():
        word = reader.next("the library")
        if word == "PROPERTYDEFINITIONS":
            skip_block(reader, "the property definitions")
            reader.next("the property definitions")
        if word != "MACRO":
            continue
        macro_name = reader.next("a MACRO statement")
        context = f"macro {macro_name}"
        macro = {"size": None, "origin": (0.0, 0.0), "pins": []}
        while True:
            line = reader.line()
            keyword = reader.next(context)
            if keyword == "END":
                closing = reader.next(context)
                if closing != macro_name:
                    raise PinMapError(f"line {line}: macro {macro_name} is closed as '{closing}'")
                break
            if keyword == "PIN":
                macro["pins"].append(read_pin(reader, reader.next(context)))
            elif keyword in ("OBS", "DENSITY"):
                skip_block(reader, context)
            elif keyword == "SIZE":
                words = reader.statement(context)
                if len(words) != 3 or words[1] != "BY":
                    raise PinMapError(f"line {line}: SIZE of {macro_name} is not 'width BY height'")
                macro["size"] = (number(words[0], line), number(words[2], line))
            elif keyword == "ORIGIN":
                words = reader.statement(context)
                if len(words) != 2:
                    raise PinMapError(f"line {line}: ORIGIN of {macro_name} is not 'x y'")
                macro["origin"] = (number(words[0], line), number(words[1], line))
            else:
                reader.statement(context)
        macros[macro_name] = macro
    return macros


# ============================================================================
# Sides and groups
# ============================================================================

# A shape belongs to the die edge that it touches. The abstract's pins all
# end on the boundary, so a shape inside the die or on a corner is an error.
def side_of(shape, width, height, pin_name):
    layer, x0, y0, x1, y1 = shape
    touched = []
    if x0 <= 0.0:
        touched.append("W")
    if x1 >= width:
        touched.append("E")
    if y0 <= 0.0:
        touched.append("S")
    if y1 >= height:
        touched.append("N")
    if len(touched) != 1:
        where = "no die edge" if not touched else "the edges " + " and ".join(touched)
        raise PinMapError(f"pin {pin_name}: {layer} shape at ({x0}, {y0}) ({x1}, {y1}) touches {where}")
    side = touched[0]
    along = (y0 + y1) / 2 if side in ("W", "E") else (x0 + x1) / 2
    return side, along


def group_pins(macro):
    if macro["size"] is None:
        raise PinMapError("the macro has no SIZE, so its die box is unknown")
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    groups = {}
    for pin in macro["pins"]:
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            shape = (layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
            side, along = side_of(shape, width, height, pin["name"])
            group = groups.setdefault((base, side), {
                "base": base, "side": side, "supply": pin["use"] in ("POWER", "GROUND"), "pins": set(),
                "bits": set(), "shapes": 0, "layers": set(), "directions": set(), "positions": []})
            group["pins"].add(pin["name"])
            if bit is not None:
                group["bits"].add(bit)
            group["shapes"] += 1
            group["layers"].add(layer)
            group["directions"].add(pin["direction"] or "-")
            group["positions"].append(along)
    return groups


# ============================================================================
# Table
# ============================================================================

def micrometres(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


# Signals by side and position, then the supplies
def table_rows(groups):
    rows = []
    ordered = sorted(groups.values(), key=lambda group: (
        group["supply"], SIDE_ORDER.index(group["side"]), min(group["positions"]), group["base"]))
    for group in ordered:
        name = group["base"]
        if group["bits"]:
            name += f"[{max(group['bits'])}:{min(group['bits'])}]" if len(group["bits"]) > 1 else f"[{min(group['bits'])}]"
        count = len(group["pins"]) if len(group["pins"]) > 1 else group["shapes"]
        rows.append([
            name,
            ", ".join(sorted(group["directions"])),
            str(count),
            group["side"],
            ", ".join(sorted(group["layers"])),
            micrometres(min(group["positions"])),
            micrometres(max(group["positions"])),
        ])
    return rows


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin map table of an abstract LEF.")
    parser.add_argument("lef", nargs="?", default=DEFAULT_LEF)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    try:
        macros = read_macros(read_tokens(arguments.lef))
        if arguments.macro:
            if arguments.macro not in macros:
                raise PinMapError(f"no macro {arguments.macro}")
            macro_name = arguments.macro
        elif len(macros) == 1:
            macro_name = next(iter(macros))
        elif not macros:
            raise PinMapError("the file holds no MACRO")
        else:
            raise PinMapError(f"{len(macros)} macros, name one with --macro")
        macro = macros[macro_name]
        if not macro["pins"]:
            raise PinMapError(f"macro {macro_name} has no PIN")
        groups = group_pins(macro)
    except (PinMapError, OSError, UnicodeDecodeError) as error:
        print(f"PIN MAP FAIL: {shown_path(arguments.lef)}: {error}", file=sys.stderr)
        return 1

    run_name = os.environ.get("RELEASE_RUN") or "a working build"
    header = ["Group", "Direction", "Count", "Side", "Layer", "From (um)", "To (um)"]
    lines = [f".. Generated by scripts/pin_map.py from the hand-off LEF {shown_path(arguments.lef)}"
             f" of {run_name}. make pin-map writes it again.", ""]
    lines += rst_table(header, table_rows(groups))

    # Written whole or not at all, so a failed run leaves the last table
    temporary = arguments.output + ".tmp"
    try:
        with open(temporary, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(temporary, arguments.output)
    except OSError as error:
        print(f"PIN MAP FAIL: {error}", file=sys.stderr)
        return 1
    print(f"PIN MAP: {len(macro['pins'])} pins of {macro_name} in {len(groups)} groups, "
          f"die {micrometres(macro['size'][0])} x {micrometres(macro['size'][1])} um, "
          f"written to {shown_path(arguments.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
