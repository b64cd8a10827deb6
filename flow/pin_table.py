#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from floorplan_espoo_tex import PAD_SIZE, pads

EDGES = ("north", "west", "east", "south")
BEGIN = ".. Generated part {}, written by make pin-table. Edit flow/pin_table.py, not this part."
END = ".. End of generated part {}."


def read_pins(path):
    """Die box and the PINS section of a DEF, in um: name, use, layers, location and shapes."""
    pins, units, die, inside, pin = [], 1000, None, False, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                pin = {"name": words[1], "use": "SIGNAL", "layers": [], "shapes": []}
                pins.append(pin)
            if inside and pin is not None:
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    corners = [int(word) / units for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    pin["layers"].append(words[at + 1])
                    pin["shapes"].append((words[at + 1], *corners[:4]))
                for status in ("FIXED", "PLACED"):
                    if status in words:
                        at = words.index(status)
                        pin["x"], pin["y"] = int(words[at + 2]) / units, int(words[at + 3]) / units
    if die is None or not pins:
        sys.exit(f"{path} has no DIEAREA or no PINS")
    return die, pins


def edge_of(pin, die):
    gaps = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        sys.exit(f"pin {pin['name']} is {gaps[edge]:.3f} um inside the {edge} edge")
    return edge


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def signal_part(die, pins, run, source):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bus, _ = bus_of(pin["name"])
        groups[(edge_of(pin, die), bus)].append(pin)

    rows = []
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        for (where, bus), members in sorted(groups.items(), key=lambda item: min(pin[along] for pin in item[1])):
            if where != edge:
                continue
            members.sort(key=lambda pin: pin[along])
            first, last = members[0], members[-1]
            layers = "/".join(sorted({layer for pin in members for layer in pin["layers"]}))
            span = f"{first[along]:.3f}" if len(members) == 1 else f"{first[along]:.3f} to {last[along]:.3f}"
            bits = [bus_of(pin["name"])[1] for pin in members]
            order = "" if len(members) == 1 else \
                "ascending" if bits == sorted(bits) else "descending" if bits == sorted(bits, reverse=True) else "mixed"
            rows.append([edge, f"``{bus}``", str(len(members)), layers, f"``{first['name']}``",
                         "" if len(members) == 1 else f"``{last['name']}``", span, order])
    text = [f"The pins below are those of {run}, read from the top's DEF ({source}). Positions are pin centres "
            "in um from the lower left corner of the die, along the edge: x on the north and south edges, "
            "y on the west and east edges. The first pin is the one nearest the origin, and the bit order is "
            "taken along the edge. The router's pin placer ordered the west and east edges, so the bits of most "
            "buses there are mixed, and the DEF or LEF gives the place of each pin.", ""]
    return text + rst_table(["Edge", "Pins", "Count", "Layer", "First pin", "Last pin", "Position (um)", "Bit order"],
                            rows, [7, 16, 6, 6, 17, 17, 17, 10])


def power_part(die, pins, run, source):
    places, _, _ = pads(die)
    rows = []
    for net in ("VDD", "VSS"):
        pin = next((pin for pin in pins if pin["name"] == net), None)
        if pin is None:
            sys.exit(f"{source} has no pin {net}")
        straps = sorted({(layer, round(pin["x"] + (x0 + x1) / 2, 3), round(x1 - x0, 3), round(pin["y"] + y0, 3),
                          round(pin["y"] + y1, 3)) for layer, x0, y0, x1, y1 in pin["shapes"]}, key=lambda s: s[1])
        layers = sorted({strap[0] for strap in straps})
        for x, y in places[net]:
            if not any(strap[1] - strap[2] / 2 <= x <= strap[1] + strap[2] / 2 for strap in straps):
                sys.exit(f"the {net} pad at ({x}, {y}) lies on no {net} strap in {source}")
        columns = sorted({x for x, _ in places[net]})
        lines = sorted({y for _, y in places[net]})
        rows.append([f"``{net}``", "/".join(layers), str(len(straps)), f"{straps[0][2]:.3f}",
                     f"{straps[0][3]:.3f} to {straps[0][4]:.3f}", str(len(places[net])),
                     f"{columns[0]:.3f} to {columns[-1]:.3f}, every {columns[1] - columns[0]:.0f}",
                     ", ".join(f"{y:.3f}" for y in lines)])
    text = [f"The supply pins and bump pads below are those of {run}, read from the top's DEF ({source}) "
            f"and the pad lattice of the floorplan. Each pad is {PAD_SIZE:.0f} um square, centred on a strap "
            "of its own net.", ""]
    return text + rst_table(["Net", "Layer", "Straps", "Strap width (um)", "Strap y (um)", "Pads",
                             "Pad centre x (um)", "Pad centre y (um)"], rows, [7, 7, 7, 9, 15, 6, 24, 15])


def replace_part(document, name, lines):
    text = open(document).read()
    begin, end = BEGIN.format(name), END.format(name)
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        sys.exit(f"{document} needs one '{begin}' and one '{end}' after it")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    with open(document, "w") as stream:
        stream.write(head + begin + "\n\n" + "\n".join(lines) + "\n\n" + end + tail)


def main():
    parser = argparse.ArgumentParser(description="Pin and supply tables of espoo_tex from its DEF, written into "
                                     "the generated parts of the integration notes.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="the run and commit that made the DEF")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    source = args.def_file.split("/")[-1]
    replace_part(args.doc, "pins", signal_part(die, pins, args.run, source))
    replace_part(args.doc, "supply", power_part(die, pins, args.run, source))


if __name__ == "__main__":
    main()
