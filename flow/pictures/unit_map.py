import argparse
import re
from collections import Counter, defaultdict

import numpy

from canvas import Canvas
from failure import PictureError, run
from layout_files import Design, Library

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG)")
STATION = re.compile(r"^u_\w+_station_\w+$")
LARGEST_NET = 40

STATION_COLORS = [(228, 26, 28), (255, 127, 0), (31, 90, 200), (152, 78, 163), (40, 160, 60), (231, 41, 138),
                  (166, 86, 40), (0, 150, 160)]
UNIT_COLORS = [(141, 211, 199), (255, 237, 140), (190, 186, 218), (251, 180, 174), (160, 200, 228), (253, 192, 134),
               (200, 230, 140), (252, 205, 229), (204, 235, 197), (230, 200, 160), (220, 220, 150), (180, 220, 220)]
REPEATER_COLOR = (120, 120, 120)
UNASSIGNED_COLOR = (205, 205, 205)
REPEATERS = "repeaters, hold and clock buffers"
UNASSIGNED = "logic not traced to a unit"
TOP_LEVEL = "espoo_tex registers"


def arguments():
    parser = argparse.ArgumentParser(description="Placement of the top coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# UNITS
def classify(design, library):
    """Unit of every placed cell: its name up to the first dot, or for the synthesized logic of the flat top, the
    unit that most of its nets lead to. Repeaters and buffers that the layout added form a class of their own."""
    units = {}
    macros = []
    for component in design.components:
        macro = library.macros.get(component.master)
        if macro is None:
            raise PictureError(f"no LEF for {component.master} of {component.name}")
        if macro.kind == "BLOCK":
            macros.append(component)
        elif PHYSICAL.match(component.master):
            continue
        elif "." in component.name:
            units[component.name] = component.name.split(".", 1)[0]
        elif ANONYMOUS.match(component.name):
            units[component.name] = None
        elif SEQUENTIAL.match(component.master):
            units[component.name] = TOP_LEVEL
        else:
            units[component.name] = REPEATERS

    neighbours = defaultdict(list)
    for _, pins in design.connections:
        cells = [instance for instance, _ in pins if instance != "PIN" and instance in units]
        if len(cells) > LARGEST_NET:
            continue
        for cell in cells:
            if units[cell] is None:
                neighbours[cell].extend(other for other in cells if other != cell)
    while True:
        chosen = {}
        for cell, others in neighbours.items():
            if units[cell] is not None:
                continue
            votes = Counter(units[other] for other in others if units[other] not in (None, REPEATERS))
            if votes:
                best = max(votes.values())
                chosen[cell] = min(unit for unit, count in votes.items() if count == best)
        if not chosen:
            break
        units.update(chosen)
    for cell, unit in units.items():
        if unit is None:
            units[cell] = UNASSIGNED
    return units, macros


def color_table(units):
    counts = Counter(units.values())
    named = sorted(unit for unit in counts if unit not in (REPEATERS, UNASSIGNED, TOP_LEVEL))
    stations = [unit for unit in named if STATION.match(unit)]
    others = [unit for unit in named if not STATION.match(unit)] + ([TOP_LEVEL] if TOP_LEVEL in counts else [])
    if len(stations) > len(STATION_COLORS) or len(others) > len(UNIT_COLORS):
        raise PictureError(f"more units than colours: {len(stations)} stations, {len(others)} other units")
    colors = dict(zip(stations, STATION_COLORS))
    colors.update(zip(others, UNIT_COLORS))
    colors[REPEATERS] = REPEATER_COLOR
    colors[UNASSIGNED] = UNASSIGNED_COLOR
    return colors, stations, others, counts


# PICTURE
def main():
    args = arguments()
    library = Library(args.lef)
    design = Design(args.def_file, nets=True)
    units, macros = classify(design, library)
    colors, stations, others, counts = color_table(units)

    margin = 20
    x0, y0, x1, y1 = design.die
    plot_width = args.width - 2 * margin
    scale = plot_width / (x1 - x0)
    plot_height = int(round((y1 - y0) * scale))
    plot_top = 50
    rows = (len(stations) + len(others) + 2 + 3) // 4
    height = plot_top + plot_height + 40 + rows * 30 + 40
    canvas = Canvas(args.width, height)
    canvas.text(margin, 12, f"{args.title}: {args.run}", size=24)

    def box(left, bottom, right, top):
        return (margin + (left - x0) * scale, plot_top + (y1 - top) * scale,
                margin + (right - x0) * scale, plot_top + (y1 - bottom) * scale)

    def placed(component):
        width, height = library.macros[component.master].size
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + round(width * design.units),
                component.y + round(height * design.units))

    for component in macros:
        left, upper, right, lower = box(*placed(component))
        canvas.fill(left, upper, right, lower, (246, 246, 246))

    by_unit = defaultdict(list)
    for component in design.components:
        unit = units.get(component.name)
        if unit is not None:
            by_unit[unit].append(placed(component))
    order = [REPEATERS, UNASSIGNED] + others + stations
    for unit in order:
        for shape in by_unit.get(unit, []):
            left, upper, right, lower = box(*shape)
            canvas.fill(left, upper, max(right, left + 1), max(lower, upper + 1), colors[unit])

    for component in macros:
        left, upper, right, lower = box(*placed(component))
        canvas.outline(left, upper, right, lower, (0, 0, 0), 2)
        if right - left > 200:
            lower_row = (upper + lower) / 2 > plot_top + plot_height / 2
            canvas.text(left + 10, lower - 36 if lower_row else upper + 8, component.name, size=24)
        else:
            canvas.text(right + 4, (upper + lower) / 2 - 8, component.name.split(".")[-2], size=14,
                        halo=(255, 255, 255))
    canvas.outline(margin - 1, plot_top - 1, margin + plot_width + 1, plot_top + plot_height + 1, (0, 0, 0))

    # A few cells of a station sit far from the rest, near the units it serves, so its box is drawn around the
    # middle 96 % of its cells along each axis.
    labels = []
    for unit in stations:
        shapes = numpy.array(by_unit[unit], dtype=float)
        low = numpy.percentile(shapes[:, :2], 2, axis=0)
        high = numpy.percentile(shapes[:, 2:], 98, axis=0)
        left, upper, right, lower = box(low[0], low[1], high[0], high[1])
        canvas.outline(left - 2, upper - 2, right + 2, lower + 2, colors[unit], 3)
        width, height = canvas.text_size(unit, 18)
        middle_x = (left + right - width) / 2
        candidates = [(x, y) for shift in range(0, 200, 24)
                      for x, y in ((middle_x, upper - 26 - shift), (middle_x, lower + 6 + shift),
                                   (left, upper - 26 - shift), (right - width, upper - 26 - shift),
                                   (left, lower + 6 + shift), (right - width, lower + 6 + shift))]
        for x, y in candidates:
            taken = any(x < other_x + other_width and other_x < x + width and y < other_y + 22 and other_y < y + 22
                        for other_x, other_y, other_width in labels)
            if not taken and plot_top <= y and y + 22 <= plot_top + plot_height and margin <= x:
                break
        labels.append((x, y, width))
        canvas.text(x, y, unit, size=18, color=colors[unit], halo=(255, 255, 255))

    legend_top = plot_top + plot_height + 24
    column_width = plot_width // 4
    for index, unit in enumerate(stations + others + [REPEATERS, UNASSIGNED]):
        x = margin + (index % 4) * column_width
        y = legend_top + (index // 4) * 30
        canvas.fill(x, y, x + 28, y + 20, colors[unit])
        if unit in stations:
            canvas.outline(x - 2, y - 2, x + 30, y + 22, colors[unit], 2)
        canvas.text(x + 38, y, f"{unit} ({counts[unit]:,} cells)", size=17)
    canvas.text(margin, legend_top + rows * 30 + 4, "Cells without a unit in their name take the unit that most of "
                "their nets lead to. Boxes: the middle 96 % of each station's cells. Filler, decap and tap cells "
                "are left out.", size=15, color=(60, 60, 60))
    canvas.write_png(args.out)
    summary = ", ".join(f"{unit} {counts[unit]}" for unit in stations + others + [REPEATERS, UNASSIGNED])
    print(f"cells by unit: {summary}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    run(main)
