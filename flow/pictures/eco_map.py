import argparse
import csv
import os
import re
import sys

from canvas import Canvas
from failure import PictureError, run
from layout_files import Design, Library

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "espoo_tex_eco2"))
from layer_diff import read_routes  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER_COLORS = {"M1": (150, 150, 150), "M2": (31, 90, 200), "M3": (40, 160, 60), "M4": (255, 127, 0),
                "M5": (152, 78, 163), "M6": (0, 150, 160), "M7": (166, 86, 40)}
VIA_COLOR = (0, 0, 0)
CELL_COLOR = (215, 215, 215)
NEW_CELL_COLOR = (228, 26, 28)


def arguments():
    parser = argparse.ArgumentParser(description="Used spares and new wires of a metal-only ECO on the top's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--spares", required=True, help="table of the spares that the ECO uses")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# WIRES
def new_shapes(start_def, final_def):
    """Wire segments and vias that the ECO added, as (layer, kind, coordinates) in database units."""
    start = read_routes(start_def)
    final = read_routes(final_def)
    shapes = set()
    nets = 0
    for name, after in final.items():
        added = after - start.get(name, set())
        if added:
            nets += 1
            shapes |= added
    return shapes, nets


# PICTURE
def main():
    args = arguments()
    library = Library(args.lef)
    design = Design(args.def_file)
    used = {row["spare"] for row in csv.DictReader(open(args.spares))}
    shapes, nets = new_shapes(args.start, args.def_file)

    units = design.units
    x0, y0, x1, y1 = (value * units for value in args.area)
    margin = 20
    plot_width = args.width - 2 * margin
    scale = plot_width / (x1 - x0)
    plot_height = int(round((y1 - y0) * scale))
    plot_top = 50
    canvas = Canvas(args.width, plot_top + plot_height + 80)
    canvas.text(margin, 12, f"{args.title}: {args.run}", size=22)

    def point(x, y):
        return margin + (x - x0) * scale, plot_top + (y1 - y) * scale

    new_cells = 0
    for component in design.components:
        macro = library.macros.get(component.master)
        if macro is None:
            raise PictureError(f"no LEF for {component.master} of {component.name}")
        if PHYSICAL.match(component.master) or macro.kind == "BLOCK":
            continue
        width, height = macro.size
        right = component.x + round(width * units)
        top = component.y + round(height * units)
        if right < x0 or component.x > x1 or top < y0 or component.y > y1:
            continue
        left_px, top_px = point(component.x, top)
        right_px, bottom_px = point(right, component.y)
        if component.name in used:
            new_cells += 1
            canvas.fill(left_px, top_px, right_px, bottom_px, NEW_CELL_COLOR)
        else:
            canvas.fill(left_px + 1, top_px + 1, right_px - 1, bottom_px - 1, CELL_COLOR)

    for layer, kind, where in sorted(shapes):
        if kind == "wire":
            (ax, ay), (bx, by) = where
            canvas.line(*point(ax, ay), *point(bx, by), LAYER_COLORS.get(layer, (0, 0, 0)), width=2)
        elif kind.startswith("via") and layer.startswith("V"):
            x, y = point(*where)
            canvas.fill(x - 2, y - 2, x + 2, y + 2, VIA_COLOR)

    legend = plot_top + plot_height + 16
    canvas.fill(margin, legend, margin + 24, legend + 14, NEW_CELL_COLOR)
    canvas.text(margin + 30, legend, f"{new_cells} used spares", size=16)
    x = margin + 200
    for layer, color in LAYER_COLORS.items():
        canvas.fill(x, legend + 5, x + 24, legend + 9, color)
        canvas.text(x + 30, legend, layer, size=16)
        x += 90
    canvas.text(margin, legend + 28, f"wire added on {nets} nets against the start, drawn as centre lines, vias black; "
                f"other cells grey, fill and taps left out; window {args.area[0]:g}-{args.area[2]:g} x "
                f"{args.area[1]:g}-{args.area[3]:g} um", size=15)
    canvas.write_png(args.out)


if __name__ == "__main__":
    run(main)
