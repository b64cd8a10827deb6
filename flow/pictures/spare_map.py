import argparse
import re
from collections import defaultdict

from canvas import Canvas
from failure import PictureError, run
from layout_files import Design, Library

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLUSTER = re.compile(r"^spare_(c\d+)_")
CELL_COLOR = (210, 210, 210)
BLOCK_COLOR = (90, 90, 90)
SPARE_COLOR = (228, 26, 28)
MARK = 9


def arguments():
    parser = argparse.ArgumentParser(description="A level's placement with its spare-cell clusters marked")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    library = Library(args.lef)
    design = Design(args.def_file)
    units = design.units
    x0, y0, x1, y1 = design.die

    margin = 20
    scale = (args.width - 2 * margin) / (x1 - x0)
    plot_height = int(round((y1 - y0) * scale))
    plot_top = 50
    canvas = Canvas(args.width, plot_top + plot_height + 70)
    canvas.text(margin, 12, f"{args.title}: {args.run}", size=22)

    def point(x, y):
        return margin + (x - x0) * scale, plot_top + (y1 - y) * scale

    canvas.outline(*point(x0, y1), *point(x1, y0), BLOCK_COLOR)

    # Cells grey, macros and blocks outlined
    clusters = defaultdict(list)
    blocks = []
    for component in design.components:
        macro = library.macros.get(component.master)
        if macro is None:
            raise PictureError(f"no LEF for {component.master} of {component.name}")
        width, height = macro.size
        right = component.x + round(width * units)
        top = component.y + round(height * units)
        if macro.kind == "BLOCK":
            blocks.append((component, right, top))
            continue
        if PHYSICAL.match(component.master):
            continue
        match = CLUSTER.match(component.name)
        if match:
            clusters[match.group(1)].append((component.x, component.y, right, top))
            continue
        canvas.fill(*point(component.x, top), *point(right, component.y), CELL_COLOR)
    for component, right, top in blocks:
        canvas.outline(*point(component.x, top), *point(right, component.y), BLOCK_COLOR, width=2)
        left_px, top_px = point(component.x, top)
        canvas.text(left_px + 4, top_px + 3, component.name, size=13, color=BLOCK_COLOR)
    if not clusters:
        raise PictureError(f"{args.def_file}: no spare cell (spare_c*) in the layout")

    # Each cluster as a square mark over its cells, which are too small to see at this scale
    spares = 0
    for name, boxes in sorted(clusters.items()):
        spares += len(boxes)
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        middle_x, middle_y = point((left + right) / 2, (bottom + top) / 2)
        canvas.fill(middle_x - MARK / 2, middle_y - MARK / 2, middle_x + MARK / 2, middle_y + MARK / 2,
                    SPARE_COLOR)

    legend = plot_top + plot_height + 14
    canvas.fill(margin, legend + 2, margin + MARK, legend + 2 + MARK, SPARE_COLOR)
    canvas.text(margin + 18, legend, f"{len(clusters)} spare clusters ({spares} spare and tie cells), "
                f"each drawn as one mark", size=16)
    canvas.text(margin, legend + 24, "other cells grey, fill and taps left out; macros and blocks outlined", size=15)
    canvas.write_png(args.out)


if __name__ == "__main__":
    run(main)
