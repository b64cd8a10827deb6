import argparse
import re

from canvas import Canvas
from failure import PictureError, run
from layout_files import Design, Library

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER_COLORS = {"M1": (150, 150, 150), "M2": (31, 90, 200), "M3": (40, 160, 60), "M4": (255, 127, 0),
                "M5": (152, 78, 163), "M6": (0, 150, 160), "M7": (166, 86, 40)}
CELL_COLOR = (215, 215, 215)
NEW_CELL_COLOR = (228, 26, 28)


def arguments():
    parser = argparse.ArgumentParser(description="New cells and rerouted nets of an ECO on the top's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--nets", required=True, help="file with one rerouted net a line")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells' names")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# WIRES
def net_wires(path, names):
    """Segments of the listed nets' routes, as (layer, x0, y0, x1, y1) in database units."""
    wanted = set(names)
    found = set()
    segments = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                current = words[1] if words[1] in wanted else None
                if current:
                    found.add(current)
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)", line)
            if match is None:
                continue
            layer = match.group(1)
            last = None
            for x, y in POINT.findall(line[match.end():].split("VIA")[0].split("RECT")[0]):
                if last is None and "*" in (x, y):
                    raise PictureError(f"{path}: a route of {current} starts with '*'")
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None:
                    segments.append((layer, *last, *point))
                last = point
    missing = wanted - found
    if missing:
        raise PictureError(f"{path}: {len(missing)} listed nets are missing, such as {sorted(missing)[0]}")
    return segments


# PICTURE
def main():
    args = arguments()
    library = Library(args.lef)
    design = Design(args.def_file)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    segments = net_wires(args.def_file, names)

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
        if component.name.startswith(args.prefix):
            new_cells += 1
            canvas.fill(left_px, top_px, right_px, bottom_px, NEW_CELL_COLOR)
        else:
            canvas.fill(left_px + 1, top_px + 1, right_px - 1, bottom_px - 1, CELL_COLOR)

    for layer, ax, ay, bx, by in segments:
        start = point(ax, ay)
        end = point(bx, by)
        canvas.line(*start, *end, LAYER_COLORS.get(layer, (0, 0, 0)), width=2)

    legend = plot_top + plot_height + 16
    canvas.fill(margin, legend, margin + 24, legend + 14, NEW_CELL_COLOR)
    canvas.text(margin + 30, legend, f"{new_cells} new cells", size=16)
    x = margin + 200
    for layer, color in LAYER_COLORS.items():
        canvas.fill(x, legend + 5, x + 24, legend + 9, color)
        canvas.text(x + 30, legend, layer, size=16)
        x += 90
    canvas.text(margin, legend + 28, f"the {len(names)} nets of the new cells, drawn as their wire centre lines; other cells "
                f"grey, fill and taps left out; window {args.area[0]:g}-{args.area[2]:g} x "
                f"{args.area[1]:g}-{args.area[3]:g} um", size=15)
    canvas.write_png(args.out)


if __name__ == "__main__":
    run(main)
