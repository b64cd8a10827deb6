import argparse
import csv
import os
import re
from collections import defaultdict

import numpy

from canvas import Canvas
from failure import PictureError, run
from layout_files import Design, Library, place_box, require

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"^clock_tap_(\w+)$")
DELAY = re.compile(r"^clock_delay_")
SINKS_FILE = re.compile(r"^sinks_(\w+)\.csv$")
COLUMNS = ("pin", "master", "x", "y", "tap", "gate", "buffers", "delays", "arrival", "inside")
ROOT = "clock_root"
HALVES = ("clock_trunk_west", "clock_trunk_east")
CLIP = 30.0

CELL_COLOR = (228, 228, 228)
BLOCK_COLOR = (90, 90, 90)
TRUNK_COLOR = (0, 0, 0)
GATE_COLOR = (50, 40, 30)
EARLY_COLOR = (30, 80, 210)
NEUTRAL_COLOR = (170, 170, 170)
LATE_COLOR = (215, 30, 25)
HALO = (255, 255, 255)
LEADER_COLOR = (80, 80, 80)
DOT = 3
GATE_MARK = 5
BANK_MARK = 16


def arguments():
    parser = argparse.ArgumentParser(description="The top's clock tree coloured by clock arrival")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--sinks", required=True, help="sinks_CORNER.csv of clock_survey.tcl")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# INPUTS
def read_sinks(path):
    with open(require(path), newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise PictureError(f"missing columns {', '.join(missing)} in {path}")
        sinks = []
        for number, row in enumerate(reader, 2):
            try:
                for column in ("x", "y", "arrival", "inside"):
                    row[column] = float(row[column])
            except (TypeError, ValueError):
                raise PictureError(f"{path}:{number}: cannot read the numbers of '{row['pin']}'")
            row["instance"] = row["pin"].rsplit("/", 1)[0]
            row["terminal"] = row["pin"].rsplit("/", 1)[-1]
            sinks.append(row)
    return sinks


def block_pins(paths, masters):
    """First port shape of every pin of the given macros, in microns from the macro origin."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(require(path)) as lef:
            for line in lef:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif pin is not None and words[0] == "RECT" and (macro, pin) not in pins:
                    try:
                        pins[(macro, pin)] = tuple(float(word) for word in words[-4:])
                    except ValueError:
                        raise PictureError(f"{path}: cannot parse '{line.strip()}'")
    return pins


def offset_color(offset):
    share = max(-1.0, min(1.0, offset / CLIP))
    end = LATE_COLOR if share > 0 else EARLY_COLOR
    share = abs(share)
    return tuple(neutral * (1.0 - share) + far * share for neutral, far in zip(NEUTRAL_COLOR, end))


# TRUNK
def trunk_paths(design, cells, taps):
    """Cells from the trunk half down to each tap, found through the nets; a tap whose driver is no trunk cell is
    joined straight to the half on its side of the root."""
    driver = {}
    input_net = {}
    for net, pins in design.connections:
        for instance, pin in pins:
            if instance.startswith("clock_"):
                if pin == "Y":
                    driver[net] = instance
                elif pin == "A":
                    input_net[instance] = net
    root_x = cells[ROOT][0]
    paths = {}
    for region, tap in taps.items():
        path = [tap]
        while path[-1] not in HALVES:
            above = driver.get(input_net.get(path[-1]))
            if above is None or not (DELAY.match(above) or above in HALVES) or above in path:
                side = HALVES[0] if cells[tap][0] <= root_x else HALVES[1]
                path = [tap, side]
                break
            path.append(above)
        paths[region] = path[::-1]
    return paths


# PICTURE
def main():
    args = arguments()
    library = Library(args.lef)
    design = Design(args.def_file, nets=True)
    sinks = read_sinks(args.sinks)
    corner = SINKS_FILE.match(os.path.basename(args.sinks))
    if corner is None:
        raise PictureError(f"missing corner in the name of {args.sinks}, which clock_survey.tcl writes as "
                           f"sinks_CORNER.csv")
    corner = corner.group(1)
    units = design.units
    x0, y0, x1, y1 = (value / units for value in design.die)

    components = {}
    blocks = []
    for component in design.components:
        macro = library.macros.get(component.master)
        if macro is None:
            raise PictureError(f"no LEF for {component.master} of {component.name}")
        components[component.name] = component
        if macro.kind == "BLOCK":
            blocks.append(component)

    def placed(component, box=None):
        width, height = library.macros[component.master].size
        left, bottom, right, top = place_box(box or (0.0, 0.0, width, height), width, height, component.orient)
        origin_x, origin_y = component.x / units, component.y / units
        return origin_x + left, origin_y + bottom, origin_x + right, origin_y + top

    def centre(component):
        left, bottom, right, top = placed(component)
        return (left + right) / 2, (bottom + top) / 2

    # Trunk cells and the sinks of clk
    for name in (ROOT, *HALVES):
        if name not in components:
            raise PictureError(f"missing trunk cell {name} in {args.def_file}")
    taps = {TAP.match(name).group(1): name for name in components if TAP.match(name)}
    cells = {name: centre(component) for name, component in components.items() if name.startswith("clock_")}
    banks = [row for row in sinks if row["tap"] in taps and row["instance"] == row["tap"]]
    registers = [row for row in sinks if row["tap"] in taps and row["instance"] != row["tap"]]
    if not registers:
        raise PictureError(f"missing clk registers in {args.sinks}: no row hangs on a clock_tap_* cell of "
                           f"{args.def_file}")
    strangers = [row["instance"] for row in banks + registers if row["instance"] not in components]
    if strangers:
        raise PictureError(f"missing {len(strangers)} of the {len(banks) + len(registers)} clk sinks of {args.sinks} "
                           f"in {args.def_file} (first {strangers[0]}), so the survey is not of this layout")
    moved = [row["instance"] for row in banks + registers
             if abs(components[row["instance"]].x - row["x"] * units) > 1
             or abs(components[row["instance"]].y - row["y"] * units) > 1]
    if moved:
        raise PictureError(f"{len(moved)} of the {len(banks) + len(registers)} clk sinks of {args.sinks} are placed "
                           f"elsewhere in {args.def_file} (first {moved[0]}), so the survey is not of this layout")
    mean = sum(row["arrival"] for row in registers) / len(registers)
    by_region = defaultdict(list)
    for row in registers:
        by_region[row["tap"]].append(row["arrival"] - mean)

    # Clock pins of the blocks from their LEFs
    block_masters = {components[row["instance"]].master for row in banks + registers
                     if library.macros[components[row["instance"]].master].kind == "BLOCK"}
    pins = block_pins(args.lef, block_masters)

    def sink_position(row):
        component = components[row["instance"]]
        if component.master not in block_masters:
            return centre(component)
        shape = pins.get((component.master, row["terminal"]))
        if shape is None:
            raise PictureError(f"missing pin {row['terminal']} of {component.master} in the LEFs")
        left, bottom, right, top = placed(component, shape)
        return (left + right) / 2, (bottom + top) / 2

    margin = 20
    scale = (args.width - 2 * margin) / (x1 - x0)
    plot_height = int(round((y1 - y0) * scale))
    plot_top = 50
    canvas = Canvas(args.width, plot_top + plot_height + 112)
    canvas.text(margin, 12, f"{args.title}: {args.run}", size=22)

    def point(x, y):
        return margin + (x - x0) * scale, plot_top + (y1 - y) * scale

    def mark(x, y, size, color):
        canvas.fill(x - size / 2, y - size / 2, x + size / 2, y + size / 2, color)

    # Cells grey
    for component in design.components:
        if component in blocks or PHYSICAL.match(component.master):
            continue
        left, bottom, right, top = placed(component)
        canvas.fill(*point(left, top), *point(right, bottom), CELL_COLOR)

    # Registers by arrival, then the clock gates
    dots = []
    for row in sorted(registers, key=lambda row: abs(row["arrival"] - mean)):
        x, y = point(*sink_position(row))
        dots.append((x, y))
        mark(x, y, DOT, offset_color(row["arrival"] - mean))
    gates = [component for component in design.components if component.master.startswith("ICG")]
    for component in gates:
        mark(*point(*centre(component)), GATE_MARK, GATE_COLOR)

    # Blocks outlined over the sinks at their edges
    for component in blocks:
        left, bottom, right, top = placed(component)
        left_px, top_px = point(left, top)
        right_px, bottom_px = point(right, bottom)
        canvas.outline(left_px, top_px, right_px, bottom_px, BLOCK_COLOR, width=2)
        if right_px - left_px > 200:
            lower = (bottom + top) / 2 < (y0 + y1) / 2
            canvas.text(left_px + 6, bottom_px - 22 if lower else top_px + 4, component.name, size=14,
                        color=BLOCK_COLOR)
    canvas.outline(*point(x0, y1), *point(x1, y0), BLOCK_COLOR)

    # Trunk lines and cells
    paths = trunk_paths(design, cells, taps)
    for half in HALVES:
        canvas.line(*point(*cells[ROOT]), *point(*cells[half]), TRUNK_COLOR, width=3)
    for path in paths.values():
        for upper, lower in zip(path, path[1:]):
            canvas.line(*point(*cells[upper]), *point(*cells[lower]), TRUNK_COLOR, width=2)
    for path in paths.values():
        for name in path[1:]:
            mark(*point(*cells[name]), 5 if DELAY.match(name) else 7, TRUNK_COLOR)
    for name, size in ((ROOT, 11), (HALVES[0], 9), (HALVES[1], 9)):
        mark(*point(*cells[name]), size, TRUNK_COLOR)

    # Bank clock pins, each mark set just inside its bank to keep the trunk cells beside the pin in view
    taken = []
    bank_labels = []
    for row in banks:
        offset = row["arrival"] + row["inside"] - mean
        x, y = point(*sink_position(row))
        left, bottom, right, top = placed(components[row["instance"]])
        inward = -1 if y > point(0, (bottom + top) / 2)[1] else 1
        y += inward * (BANK_MARK / 2 + 3)
        mark(x, y, BANK_MARK + 4, TRUNK_COLOR)
        mark(x, y, BANK_MARK, offset_color(offset))
        taken.append((x - BANK_MARK / 2 - 2, y - BANK_MARK / 2 - 2, x + BANK_MARK / 2 + 2, y + BANK_MARK / 2 + 2))
        bank_labels.append((x, y, f"{row['tap']} clk {offset:+.1f} ps"))

    # Each label goes to the first of its places inside the plot that covers no other label or mark and the fewest
    # registers.
    dots = numpy.array(dots).reshape(-1, 2)

    for component in blocks:
        left, bottom, right, top = placed(component)
        if (right - left) * scale <= 200:
            taken.append((*point(left, top), *point(right, bottom)))

    def label(text, size, places, color=(0, 0, 0), background=False, leader=None):
        width, height = canvas.text_size(text, size)
        best = None
        for left, top in places(width, height):
            left = min(max(left, margin + 4), args.width - margin - 4 - width)
            box = (left - 2, top - 2, left + width + 2, top + height + 2)
            outside = top < plot_top + 2 or top + height > plot_top + plot_height - 2
            clear = all(box[2] <= other[0] or other[2] <= box[0] or box[3] <= other[1] or other[3] <= box[1]
                        for other in taken)
            covered = numpy.count_nonzero((dots[:, 0] >= box[0]) & (dots[:, 0] <= box[2])
                                          & (dots[:, 1] >= box[1]) & (dots[:, 1] <= box[3]))
            cost = (outside, not clear, covered)
            if best is None or cost < best[0]:
                best = (cost, left, top, box)
        _, left, top, box = best
        taken.append(box)
        if leader is not None:
            end_x = min(max(leader[0], box[0]), box[2])
            end_y = min(max(leader[1], box[1]), box[3])
            if abs(end_x - leader[0]) + abs(end_y - leader[1]) > 12:
                canvas.line(*leader, end_x, end_y, LEADER_COLOR)
        if background:
            canvas.fill(*box, HALO, alpha=0.8)
        canvas.text(left, top, text, size=size, color=color, halo=HALO)

    for x, y, text in bank_labels:
        label(text, 14, lambda width, height: [(x + BANK_MARK / 2 + 6, y - height / 2),
                                               (x - BANK_MARK / 2 - 6 - width, y - height / 2)])

    # Region labels near their taps
    for region, offsets in sorted(by_region.items()):
        x, y = point(*cells[taps[region]])
        label(f"{region} {sum(offsets) / len(offsets):+.1f} ps", 16,
              lambda width, height: [(left, y + shift - (height if shift < 0 else 0))
                                     for shift in (10, -10, 30, -30, 50, -50)
                                     for left in (x - width / 2, x + 16, x - 16 - width, x + 70, x - 70 - width)],
              background=True,
              leader=(x, y))

    for component in blocks:
        left, bottom, right, top = placed(component)
        left_px, top_px = point(left, top)
        right_px, bottom_px = point(right, bottom)
        if right_px - left_px <= 200:
            label(component.name.split(".")[-2], 13,
                  lambda width, height: [(right_px - width, top_px - height - 2), (right_px - width, bottom_px + 2),
                                         (right_px + 4, top_px), (left_px - width - 4, top_px)], color=BLOCK_COLOR)

    # Colour bar and legend
    legend = plot_top + plot_height + 16
    bar_width = 300
    for step in range(bar_width):
        offset = -CLIP + 2 * CLIP * (step + 0.5) / bar_width
        canvas.fill(margin + step, legend, margin + step + 1, legend + 14, offset_color(offset))
    canvas.outline(margin, legend, margin + bar_width, legend + 14, BLOCK_COLOR)
    for tick in (-30, -15, 0, 15, 30):
        tick_x = margin + (tick + CLIP) / (2 * CLIP) * bar_width
        canvas.fill(tick_x - 0.5, legend + 14, tick_x + 0.5, legend + 19, BLOCK_COLOR)
        canvas.text(tick_x, legend + 20, f"{tick:+d}" if tick else "0", size=13, anchor="center")
    text_x = margin + bar_width + 20
    canvas.text(text_x, legend - 3, f"clock arrival minus the mean of the top's {len(registers)} clk registers "
                f"({mean:.1f} ps), in ps, clipped at -{CLIP:.0f} and +{CLIP:.0f} ps", size=16)
    keys = [("dot", "register"), ("bank", "bank clock pin, with the tree inside the bank"), ("gate", "clock gate"),
            ("trunk", "trunk from clock_root through the halves and delay buffers to the taps")]
    key_x = text_x
    key_y = legend + 27
    for kind, text in keys:
        if kind == "dot":
            mark(key_x + 6, key_y, DOT + 1, LATE_COLOR)
        elif kind == "bank":
            mark(key_x + 6, key_y, 14, TRUNK_COLOR)
            mark(key_x + 6, key_y, 10, NEUTRAL_COLOR)
        elif kind == "gate":
            mark(key_x + 6, key_y, GATE_MARK, GATE_COLOR)
        else:
            canvas.line(key_x - 4, key_y, key_x + 16, key_y, TRUNK_COLOR, width=2)
            mark(key_x + 6, key_y, 7, TRUNK_COLOR)
        key_x += 22 + canvas.text(key_x + 20, key_y - 9, text, size=15) + 18
    canvas.text(margin, legend + 50, f"Arrivals at {corner} from the extracted parasitics, midway between early and "
                f"late. Region labels give the mean offset of the region's registers.", size=15, color=(60, 60, 60))
    canvas.text(margin, legend + 72, "hclk registers are left out. Other cells are light grey, without fill, decap "
                "and tap cells.", size=15, color=(60, 60, 60))
    canvas.write_png(args.out)
    regions = ", ".join(f"{region} {sum(offsets) / len(offsets):+.1f}" for region, offsets in sorted(by_region.items()))
    print(f"clk registers at {corner}: {len(registers)}, mean {mean:.1f} ps, region offsets (ps): {regions}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    run(main)
