#!/usr/bin/env python3
import argparse
import re
import sys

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


def read_table(path):
    """Signal pins of the pin table: name, edge, layer and position in um."""
    rows = [line.split(",") for line in open(path).read().splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["pin", "edge", "layer", "position"]:
        sys.exit(f"{path} does not start with the columns pin,edge,layer,position")
    pins = []
    for row in rows[1:]:
        if len(row) != 4 or row[1] not in EDGES:
            sys.exit(f"{path} has a row that cannot be read: {','.join(row)}")
        pins.append({"name": row[0], "edge": row[1], "layer": row[2], "position": float(row[3])})
    return pins


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs_of(pins):
    """Runs along each edge: pins of one bus at one pitch, each bit next to the one before it."""
    runs = []
    for edge in EDGES:
        for pin in sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["position"]):
            bus, bit = bus_of(pin["name"])
            if runs and runs[-1]["edge"] == edge and runs[-1]["bus"] == bus and bit is not None:
                run = runs[-1]
                last = bus_of(run["pins"][-1]["name"])[1]
                step = round(pin["position"] - run["pins"][-1]["position"], 3)
                if len(run["pins"]) == 1 and abs(bit - last) == 1 or \
                        len(run["pins"]) > 1 and bit - last == run["direction"] and step == run["pitch"]:
                    run["direction"], run["pitch"] = bit - last, step
                    run["pins"].append(pin)
                    continue
            runs.append({"edge": edge, "bus": bus, "pins": [pin], "direction": 0, "pitch": None})
    return runs


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def signal_part(pins, source):
    rows = []
    for run in runs_of(pins):
        first, last = run["pins"][0], run["pins"][-1]
        layers = "/".join(sorted({pin["layer"] for pin in run["pins"]}))
        if len(run["pins"]) == 1:
            rows.append([run["edge"], f"``{first['name']}``", "1", layers, f"``{first['name']}``", "", "",
                         f"{first['position']:.3f}"])
            continue
        bits = [bus_of(pin["name"])[1] for pin in run["pins"]]
        rows.append([run["edge"], f"``{run['bus']}[{max(bits)}:{min(bits)}]``", str(len(bits)), layers,
                     f"``{first['name']}``", f"``{last['name']}``", f"{run['pitch']:.3f}",
                     f"{first['position']:.3f} to {last['position']:.3f}"])
    text = [f"The pins below are those of the pin table ({source}), which places every signal pin of the block. "
            "Positions are pin centres in um from the lower left corner of the die, along the edge: x on the north "
            "edge, y on the west and east edges. Each row is one run of a bus at one pitch, from its first pin, the "
            "one nearest the origin, to its last, with every bit between them in order.", ""]
    return text + rst_table(["Edge", "Pins", "Count", "Layer", "First pin", "Last pin", "Pitch (um)", "Position (um)"],
                            rows, [7, 18, 6, 6, 17, 17, 9, 17])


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
    parser = argparse.ArgumentParser(description="Pin table of espoo_tex from its pin plan and supply table from its "
                                     "DEF, written into the generated parts of the integration notes.")
    parser.add_argument("--pins", required=True, help="the pin table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="the run and commit that made the DEF")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    replace_part(args.doc, "pins", signal_part(read_table(args.pins), f"``{args.pins}``"))
    replace_part(args.doc, "supply", power_part(die, pins, args.run, args.def_file.split("/")[-1]))


if __name__ == "__main__":
    main()
