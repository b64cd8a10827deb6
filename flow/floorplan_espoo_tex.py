#!/usr/bin/env python3
import argparse
import math
import re
from collections import defaultdict, deque

UTILIZATION = 0.52

# Rails and tracks of an l1_bank copy line up in R0 and MX only on this grid (two rows, M2 and M4 pitches in y,
# site and M1, M3 and M5 pitches in x).
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432

SITE_WIDTH = 0.054

CORE_MARGIN = 2.16
SPINE = 10.8                     # bank to bank, about 10 um of rows inside the halos
HALO_X = 1.08
HALO_Y = 0.54
BLOCK_CHANNEL = 2.16             # west block to west pair, east pair to east block
WEST_WIDTH = 41.904              # release 1.4's west block, 97 width steps
PAIR_CHANNEL = 4.32              # between the pairs, for the clock trunk from the north edge
MIN_EAST_WIDTH = 8.64             # the east edge's 316 pins get their buffers here too

SCAN_FLOP = "SDFHx1"
PLAIN_FLOP = "DFFHQNx1"
ROB_SRAM = "fakeregfile_64x64"

EAST_UNITS = ("u_miss_arbiter", "u_fill_entry")
SPINE_UNITS = ("u_request_station_west", "u_request_station_east", "u_return_station_west",
               "u_return_station_east", "u_fill_station_west", "u_miss_station_west")

# Stations of the spine buses, west to east in each group. A bus whose pair is near the block at its other end
# gets its station beside that pair's control pins; a bus to the far pair gets it at the boundary between the
# pairs, which cuts the run across the strip in two halves of about 210 um.
NEAR_STATIONS = ("u_request_station_west", "u_return_station_west")
FAR_STATIONS = ("u_fill_station_west", "u_miss_station_west", "u_request_station_east", "u_return_station_east")
STATION_UTILIZATION = 0.35
STATION_INSET = 1.08             # rows kept free at the top and bottom of the spine for repeaters
BANK_DATA_PINS = ("fill_data", "rsp_data", "scan_in", "scan_out", "scan_en", "clk", "rst_n")

# Bump pads, one lattice for each rail, the two lattices offset by half a pitch in x and y
PAD_PITCH = 50.0
PAD_SIZE = 16.0


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "outputs": set(), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                    macros[name]["pins"][pin] = (float(words[1]) + float(words[3])) / 2
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", pins, re.S):
            nets = re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", pin.group(2))
            connections[pin.group(1)] = [net for net in nets if not re.fullmatch(r"\d+'?[bhd]?\w*", net)]
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def unit_of(name):
    return name.split(".", 1)[0] if name.startswith("u_") else "top"


def attribute_units(instances, macros):
    """Gives every combinational cell the unit of the registers or macros that its output reaches first."""
    driver = {}
    sequential = {}
    for index, (master, name, connections) in enumerate(instances):
        outputs = macros.get(master, {}).get("outputs", set())
        for pin, nets in connections.items():
            if pin in outputs:
                for net in nets:
                    driver[net] = index
        if master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or master == ROB_SRAM:
            sequential[index] = unit_of(name)

    units = dict(sequential)
    queue = deque()
    for index in sequential:
        master, _, connections = instances[index]
        outputs = macros.get(master, {}).get("outputs", set())
        for pin, nets in connections.items():
            if pin not in outputs:
                for net in nets:
                    queue.append((driver.get(net), units[index]))
    while queue:
        index, unit = queue.popleft()
        if index is None or index in units:
            continue
        units[index] = unit
        master, _, connections = instances[index]
        outputs = macros[master]["outputs"]
        for pin, nets in connections.items():
            if pin not in outputs:
                for net in nets:
                    queue.append((driver.get(net), unit))
    for index in range(len(instances)):
        units.setdefault(index, "top")
    return units


def block_of(unit):
    """East and spine units by name; all else, the top's own control registers too, is the west block's."""
    if unit in EAST_UNITS:
        return "east"
    if unit in SPINE_UNITS:
        return "spine"
    return "west"


def block_areas(instances, macros):
    units = attribute_units(instances, macros)
    scan_growth = {}
    for master in macros:
        if master.startswith(PLAIN_FLOP):
            twin = master.replace(PLAIN_FLOP, SCAN_FLOP)
            if twin in macros:
                scan_growth[master] = twin
    areas = defaultdict(float)
    flops = defaultdict(int)
    for index, (master, name, _) in enumerate(instances):
        if master == "l1_bank":
            continue
        cell = scan_growth.get(master, master)
        width, height = macros[cell]["size"]
        block = block_of(units[index])
        areas[block] += width * height
        if master in scan_growth:
            flops[block] += 1
    return areas, flops


def station_areas(instances, macros):
    """Cell area of each station's own instances, with flops counted as scan flops."""
    areas = defaultdict(float)
    for master, name, _ in instances:
        unit = unit_of(name)
        if unit not in NEAR_STATIONS + FAR_STATIONS:
            continue
        cell = master.replace(PLAIN_FLOP, SCAN_FLOP) if master.startswith(PLAIN_FLOP) else master
        width, height = macros[cell]["size"]
        areas[unit] += width * height
    return areas


def control_pin_middle(bank_pins):
    """Middle of the bank's control pins, those of the spine buses other than the data slices."""
    places = [x for pin, x in bank_pins.items()
              if re.sub(r"\[\d+\]$", "", pin) not in BANK_DATA_PINS and pin not in ("VDD", "VSS")]
    return (min(places) + max(places)) / 2


def station_boxes(floorplan, areas, control_middle):
    """A box of spine rows for each station, wide enough for its cells at STATION_UTILIZATION."""
    spine = floorplan["spine"]
    rows = spine[3] - spine[1] - 2 * STATION_INSET
    widths = {name: snap_up(areas[name] / STATION_UTILIZATION / rows, WIDTH_STEP) for name in areas}
    west_pair_x = floorplan["banks"]["u_bank0"][0]
    channel = floorplan["pair_channel"]
    boxes = {}
    for names, middle in ((NEAR_STATIONS, west_pair_x + control_middle), (FAR_STATIONS, (channel[0] + channel[2]) / 2)):
        x = snap_up(middle - sum(widths[name] for name in names) / 2, WIDTH_STEP)
        for name in names:
            boxes[name] = (x, spine[1] + STATION_INSET, x + widths[name], spine[3] - STATION_INSET)
            x += widths[name]
    return boxes


def plan(bank_width, bank_height, areas, sram):
    core_height = 2 * bank_height + SPINE
    # Release 1.4's outline is kept, with the west block at its width. The width step nearest the area at 52%
    # moves with the netlist: rounded up, release 1.2's counters and release 1.5's clock gates each took the
    # block one step wider and moved the banks 0.432 um against the top's strap pattern, which left 96 V6
    # spacing markers on VSS beside u_bank2.
    west_width = WEST_WIDTH
    if west_width < snap_up(sram[0] + 2 * HALO_X, WIDTH_STEP):
        raise SystemExit(f"the west block of {west_width} um is too narrow for the ROB SRAMs")
    print(f"west block {west_width:.3f} um wide, at {100 * areas['west'] / (west_width * core_height):.1f}% "
          f"of its cells (the step nearest 52% is "
          f"{round(areas['west'] / UTILIZATION / core_height / WIDTH_STEP) * WIDTH_STEP:.3f} um)")
    east_width = max(snap_up(areas["east"] / UTILIZATION / core_height, WIDTH_STEP), MIN_EAST_WIDTH)
    core_width = west_width + BLOCK_CHANNEL + 2 * bank_width + PAIR_CHANNEL + BLOCK_CHANNEL + east_width

    x0 = y0 = CORE_MARGIN
    west_pair_x = x0 + west_width + BLOCK_CHANNEL
    east_pair_x = west_pair_x + bank_width + PAIR_CHANNEL
    lower_y = y0
    upper_y = y0 + bank_height + SPINE
    spine_y = (lower_y + bank_height, upper_y)
    banks = {
        "u_bank0": (west_pair_x, upper_y, "R0"),
        "u_bank1": (west_pair_x, lower_y, "MX"),
        "u_bank2": (east_pair_x, upper_y, "R0"),
        "u_bank3": (east_pair_x, lower_y, "MX"),
    }
    # ROB SRAMs at the east side of the west block, against the spine, pins (west edge) facing the logic
    sram_x = round(math.floor((west_pair_x - BLOCK_CHANNEL - sram[0]) / SITE_WIDTH) * SITE_WIDTH, 3)
    # Both in R0: the SRAM's height is off the M4 pitch, so a mirrored copy would put its pins off the tracks.
    low_y = math.floor((spine_y[0] - HEIGHT_STEP - sram[1]) / HEIGHT_STEP + 1e-9) * HEIGHT_STEP
    srams = {
        "u_reorder_buffer.u_ram_high.u_macro": (sram_x, spine_y[1] + HEIGHT_STEP, "R0"),
        "u_reorder_buffer.u_ram_low.u_macro": (sram_x, low_y, "R0"),
    }

    return {
        "die": (0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN),
        "core": (x0, y0, x0 + core_width, y0 + core_height),
        "west_block": (x0, y0, x0 + west_width, y0 + core_height),
        "east_block": (x0 + core_width - east_width, y0, x0 + core_width, y0 + core_height),
        "spine": (x0, spine_y[0] + HALO_Y, x0 + core_width, spine_y[1] - HALO_Y),
        "pair_channel": (west_pair_x + bank_width, y0, east_pair_x, y0 + core_height),
        "banks": banks,
        "srams": srams,
        "west_width": west_width,
        "east_width": east_width,
    }


def pads(die):
    """Bump pad centres of each rail: columns and rows 50 um apart, the other rail half a pitch away."""
    width, height = die[2], die[3]
    columns = int(width // (PAD_PITCH / 2))
    columns -= columns % 2
    x_first = (width - (columns - 1) * PAD_PITCH / 2) / 2
    rows = int((height - PAD_SIZE) // (PAD_PITCH / 2)) + 1
    rows -= rows % 2
    y_first = (height - (rows - 1) * PAD_PITCH / 2) / 2
    result = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            if column % 2 == row % 2:
                net = "VDD" if row % 2 == 0 else "VSS"
                result[net].append((round(x_first + column * PAD_PITCH / 2, 3), round(y_first + row * PAD_PITCH / 2, 3)))
    return result, x_first, y_first


def write_tcl(path, floorplan, pad_x, pad_y, stations):
    def box(values):
        return " ".join(f"{value:.3f}" for value in values)

    lines = [
        f"set die_area {{{box(floorplan['die'])}}}",
        f"set core_area {{{box(floorplan['core'])}}}",
        f"set west_block {{{box(floorplan['west_block'])}}}",
        f"set east_block {{{box(floorplan['east_block'])}}}",
        f"set spine {{{box(floorplan['spine'])}}}",
        f"set pair_channel {{{box(floorplan['pair_channel'])}}}",
        f"set macro_halo {{{HALO_X} {HALO_Y}}}",
        f"set pad_pitch {PAD_PITCH}",
        f"set pad_offset {{{pad_x:.3f} {pad_y:.3f}}}",
        "set macro_places {",
    ]
    for name, (x, y, orient) in list(floorplan["banks"].items()) + list(floorplan["srams"].items()):
        lines.append(f"  {{{name}}} {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set station_boxes {")
    for name, values in stations.items():
        lines.append(f"  {name} {{{box(values)}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Floorplan numbers of espoo_tex.")
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--tcl", help="write the numbers for the layout scripts here")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    bank = read_lef_macros([args.bank_lef])["l1_bank"]
    bank_width, bank_height = bank["size"]
    for value, step in ((bank_width, WIDTH_STEP), (bank_height, HEIGHT_STEP)):
        if abs(value / step - round(value / step)) > 1e-6:
            raise SystemExit(f"l1_bank outline {bank_width} x {bank_height} is off the {step} um grid")
    macros["l1_bank"] = {"size": (bank_width, bank_height), "outputs": set(), "pins": bank["pins"]}

    instances = read_netlist(args.netlist)
    areas, flops = block_areas(instances, macros)
    sram = macros[ROB_SRAM]["size"]
    floorplan = plan(bank_width, bank_height, areas, sram)
    pad_places, pad_x, pad_y = pads(floorplan["die"])
    stations = station_boxes(floorplan, station_areas(instances, macros), control_pin_middle(bank["pins"]))

    die = floorplan["die"]
    core = floorplan["core"]
    core_height = core[3] - core[1]
    spine = floorplan["spine"]
    spine_area = 2 * bank_width * (spine[3] - spine[1])
    free_area = (core[2] - core[0]) * core_height - 4 * bank_width * bank_height
    top_area = areas["west"] + areas["east"] + areas["spine"]
    print(f"bank         {bank_width:.3f} x {bank_height:.3f} um")
    print(f"core height  2 x {bank_height:.3f} + {SPINE} spine = {core_height:.3f} um")
    print(f"west block   ({areas['west']:.0f} um2 with SRAMs, {flops['west']} scan flops) / {UTILIZATION} "
          f"/ {core_height:.2f} -> {floorplan['west_width']:.3f} um, own utilization "
          f"{areas['west'] / (floorplan['west_width'] * core_height):.1%}")
    print(f"east block   ({areas['east']:.0f} um2, {flops['east']} scan flops) / {UTILIZATION} / {core_height:.2f} "
          f"-> {floorplan['east_width']:.3f} um, own utilization "
          f"{areas['east'] / (floorplan['east_width'] * core_height):.1%}")
    print(f"spine        {areas['spine']:.0f} um2 ({flops['spine']} scan flops) in 2 x {bank_width:.3f} x "
          f"{spine[3] - spine[1]:.2f} um of rows, {areas['spine'] / spine_area:.1%}")
    print(f"channels     block {BLOCK_CHANNEL} um, pair {PAIR_CHANNEL} um, spine {SPINE} um "
          f"(rows {spine[3] - spine[1]:.2f} um)")
    print(f"core         {core[2] - core[0]:.3f} x {core_height:.3f} um at ({core[0]}, {core[1]})")
    print(f"die          {die[2]:.3f} x {die[3]:.3f} um, aspect {die[2] / die[3]:.2f}")
    print(f"top cells    {top_area:.0f} um2 over {free_area:.0f} um2 outside the banks, {top_area / free_area:.1%}")
    for name, (x, y, orient) in list(floorplan["banks"].items()) + list(floorplan["srams"].items()):
        print(f"place        {name} ({x:.3f}, {y:.3f}) {orient}")
    for name, values in stations.items():
        print(f"station      {name} x {values[0]:.3f} to {values[2]:.3f} um")
    print(f"pads         {len(pad_places['VDD'])} VDD, {len(pad_places['VSS'])} VSS, first at "
          f"({pad_x:.3f}, {pad_y:.3f})")
    if args.tcl:
        write_tcl(args.tcl, floorplan, pad_x, pad_y, stations)


if __name__ == "__main__":
    main()
