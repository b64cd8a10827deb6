#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIELDS = ["pin", "edge", "layer", "position"]
EDGES = ("north", "west", "east", "south")
SUPPLY_USES = {"POWER", "GROUND"}
STATUSES = {"PLACED", "FIXED", "COVER"}
LAYER_RULES = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "BEGINEXT"}

# Shape corners (x, y) seen from the pin's origin, for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
}
LISTED = 10


class CheckError(Exception):
    pass


def read_table(path):
    """Rows of the pin table: name to (edge, layer, position in nm)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the pin table {path}: {error.strerror}")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1].split(",") != FIELDS:
        raise CheckError(f"{path} does not start with the columns {','.join(FIELDS)}")
    table = {}
    for number, line in rows[1:]:
        fields = line.split(",")
        if len(fields) != len(FIELDS) or fields[1] not in EDGES or not fields[2] or \
                not re.fullmatch(r"\d+(\.\d{1,3})?", fields[3]):
            raise CheckError(f"line {number} of {path} cannot be read: '{line}'")
        if fields[0] in table:
            raise CheckError(f"{fields[0]} is in {path} twice")
        table[fields[0]] = (fields[1], fields[2], round(float(fields[3]) * 1000))
    if not table:
        raise CheckError(f"{path} names no pin")
    return table


def def_tokens(stream):
    """Words of a DEF, each with its line number."""
    for number, line in enumerate(stream, 1):
        for word in line.split("#", 1)[0].split():
            yield number, word


def read_statement(tokens):
    words = []
    for number, word in tokens:
        words.append((number, word))
        if word == ";":
            return words
    raise CheckError("the DEF ends inside a statement")


def point(words, at):
    """A point '( x y )' at words[at], returned with the index after it."""
    try:
        opening, x, y, closing = (word for _, word in words[at:at + 4])
        if opening == "(" and closing == ")":
            return (int(x), int(y)), at + 4
    except ValueError:
        pass
    raise CheckError(f"line {words[min(at, len(words) - 1)][0]}: cannot parse a point")


def read_pin(words):
    """One statement of the PINS section: name, use, shapes (layer, box) and placement."""
    try:
        return pin_fields(words)
    except IndexError:
        raise CheckError(f"line {words[-1][0]}: cannot parse the end of pin {words[1][1] if len(words) > 1 else ''}")


def pin_fields(words):
    if len(words) < 3 or words[0][1] != "-":
        raise CheckError(f"line {words[0][0]}: cannot parse '{' '.join(word for _, word in words[:6])}'")
    pin = {"name": words[1][1], "use": "SIGNAL", "shapes": [], "place": None, "ports": 0}
    at = 2
    while at < len(words) - 1:
        number, word = words[at]
        keyword = words[at + 1][1] if word == "+" and at + 1 < len(words) else None
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword == "USE":
                pin["use"] = words[at + 2][1]
            at += 3
        elif keyword == "SPECIAL":
            at += 2
        elif keyword == "PORT":
            pin["ports"] += 1
            at += 2
        elif keyword == "LAYER":
            layer = words[at + 2][1]
            at += 3
            while words[at][1] in LAYER_RULES:
                at += 2
            first, at = point(words, at)
            second, at = point(words, at)
            pin["shapes"].append((layer, first, second))
        elif keyword in STATUSES:
            origin, at = point(words, at + 2)
            orientation = words[at][1]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"line {words[at][0]}: cannot parse the orientation '{orientation}'")
            pin["place"] = (origin, orientation)
            at += 1
        else:
            raise CheckError(f"line {number}: cannot parse '{word}{' ' + keyword if keyword else ''}' in pin "
                             f"{pin['name']}")
    if at != len(words) - 1:
        raise CheckError(f"line {words[-1][0]}: cannot parse the end of pin {pin['name']}")
    return pin


def read_def(path):
    """Die box and pins of a DEF, in database units."""
    layout = {"design": None, "units": None, "die": None, "pins": None}
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the layout {path}: {error.strerror}")
    with stream:
        tokens = def_tokens(stream)
        for number, word in tokens:
            if word == "PINS":
                layout["pins"] = read_pins(tokens, number, path)
                break
            if word in SECTIONS:
                skip_section(tokens, word, path)
                continue
            words = [word for _, word in read_statement(tokens)][:-1]
            if word == "DESIGN" and words:
                layout["design"] = words[0]
            elif word == "UNITS":
                if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3 or not words[2].isdigit():
                    raise CheckError(f"line {number}: cannot parse the units")
                layout["units"] = int(words[2])
            elif word == "DIEAREA":
                corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(corners) < 4 or len(corners) % 2:
                    raise CheckError(f"line {number}: cannot parse the die area")
                layout["die"] = (min(corners[::2]), min(corners[1::2]), max(corners[::2]), max(corners[1::2]))
    for item, what in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS section")):
        if layout[item] is None:
            raise CheckError(f"{path} has no {what}")
    return layout


def skip_section(tokens, name, path):
    previous = None
    for _, word in tokens:
        if previous == "END" and word == name:
            return
        previous = word
    raise CheckError(f"the {name} section of {path} has no end")


def read_pins(tokens, number, path):
    header = [word for _, word in read_statement(tokens)]
    if len(header) != 2 or not header[0].isdigit():
        raise CheckError(f"line {number}: cannot parse 'PINS {' '.join(header)}'")
    pins = []
    for line, word in tokens:
        if word == "END":
            if next(tokens, (line, None))[1] != "PINS":
                raise CheckError(f"line {line}: cannot parse the end of the PINS section")
            break
        pins.append(read_pin([(line, word)] + read_statement(tokens)))
    else:
        raise CheckError(f"the PINS section of {path} has no end")
    if len(pins) != int(header[0]):
        raise CheckError(f"the PINS section of {path} announces {header[0]} pins and holds {len(pins)}")
    return pins


def where(pin, die, units):
    """Edge, layer and position along the edge in nm of a signal pin, or a reason why it has none."""
    if pin["place"] is None:
        return "not placed"
    if len(pin["shapes"]) != 1 or pin["ports"] > 1:
        return f"{len(pin['shapes'])} shapes, where the table holds one"
    layer, first, second = pin["shapes"][0]
    (x, y), orientation = pin["place"]
    corners = [ORIENTATIONS[orientation](*corner) for corner in (first, second)]
    left, right = sorted(x + corner[0] for corner in corners)
    bottom, top = sorted(y + corner[1] for corner in corners)
    touches = {"west": left == die[0], "east": right == die[2], "south": bottom == die[1], "north": top == die[3]}
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        return "not on one edge of the die"
    middle = (left + right) if edges[0] in ("north", "south") else (bottom + top)
    return edges[0], layer, middle * 500 / units


def text(place):
    edge, layer, position = place
    return f"{edge} {layer} {position / 1000:.3f} um"


def compare(table, pins, die, units):
    faults = {"moved": [], "missing": [], "added": [], "layer": []}
    found = {}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["name"] in found:
            faults["added"].append(f"{pin['name']} stands twice in the layout")
            continue
        found[pin["name"]] = where(pin, die, units)
    for name, planned in table.items():
        if name not in found:
            faults["missing"].append(f"{name} ({text(planned)} in the table) is not in the layout")
            continue
        placed = found[name]
        if isinstance(placed, str):
            faults["moved"].append(f"{name} is {placed}")
        elif placed[0] != planned[0] or placed[2] != planned[2]:
            faults["moved"].append(f"{name} stands at {text(placed)}, the table gives {text(planned)}")
        elif placed[1] != planned[1]:
            faults["layer"].append(f"{name} is on {placed[1]}, the table gives {planned[1]}")
    for name, placed in found.items():
        if name not in table:
            faults["added"].append(f"{name} ({placed if isinstance(placed, str) else text(placed)}) is not in the table")
    return faults, len(found)


def main():
    parser = argparse.ArgumentParser(description="The pins of a top-level DEF against the pin table.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        layout = read_def(args.def_file)
    except CheckError as error:
        print(f"FAIL pins: {error}")
        return 1

    faults, count = compare(table, layout["pins"], layout["die"], layout["units"])
    kinds = {"moved": "moved", "missing": "missing", "added": "added", "layer": "on another layer"}
    if any(faults.values()):
        for kind, lines in faults.items():
            for line in lines[:LISTED]:
                print(f"FAIL pins: {kinds[kind]}: {line}")
            if len(lines) > LISTED:
                print(f"FAIL pins: {kinds[kind]}: {len(lines) - LISTED} more")
        summary = ", ".join(f"{len(lines)} {kinds[kind]}" for kind, lines in faults.items() if lines)
        print(f"FAIL pins: {os.path.basename(args.def_file)} against {os.path.basename(args.table)}: {summary}")
        return 1
    print(f"PASS pins: all {count} signal pins of {layout['design']} stand as {os.path.basename(args.table)} gives "
          f"them (name, edge, layer, position)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
