import argparse
import math
import os
import re

import numpy

from canvas import Canvas
from failure import PictureError, run
from layout_files import Design, Library, place_box, require

FINE_STEPS = 10
COLOR_STOPS = [(0.0, (244, 246, 250)), (0.25, (120, 170, 225)), (0.5, (80, 185, 110)), (0.75, (245, 205, 50)),
               (1.0, (215, 45, 30))]
COLOR_OVER = (140, 0, 150)
COLOR_BLOCKED = (160, 160, 160)
GUIDE_RECT = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")


def arguments():
    parser = argparse.ArgumentParser(description="Congestion map from the global route guides")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route stage")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macros")
    parser.add_argument("--layers", required=True, help="routing layers, e.g. M2-M5")
    parser.add_argument("--adjustments", nargs="*", default=[],
                        help="scripts that set the layer adjustments, in the order that the flow runs them")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


# LAYERS AND ADJUSTMENTS
def layer_range(library, text):
    names = [layer.name for layer in library.routing_layers()]
    bottom, _, top = text.partition("-")
    if bottom not in names or (top or bottom) not in names:
        raise PictureError(f"routing layers {text} are not in the technology LEF")
    return names[names.index(bottom):names.index(top or bottom) + 1]


def read_adjustments(paths, routing, names):
    """Layer adjustment of each routing layer, as the flow's scripts set it, with the script that set it."""
    adjustments = {layer: (0.0, "none") for layer in routing}
    substitutions = {"$::env(MIN_ROUTING_LAYER)": routing[0], "$::env(MAX_ROUTING_LAYER)": routing[-1]}
    for path in paths:
        with open(require(path)) as script:
            for line in script:
                words = line.split("#", 1)[0].split()
                if words[:1] != ["set_global_routing_layer_adjustment"]:
                    continue
                if len(words) != 3:
                    raise PictureError(f"{path}: cannot read '{line.strip()}'")
                text = words[1]
                for variable, value in substitutions.items():
                    text = text.replace(variable, value)
                if text == "*":
                    layers = routing
                else:
                    bottom, _, top = text.partition("-")
                    if bottom not in names or (top or bottom) not in names:
                        raise PictureError(f"{path}: unknown layers in '{line.strip()}'")
                    layers = names[names.index(bottom):names.index(top or bottom) + 1]
                for layer in layers:
                    if layer in adjustments:
                        adjustments[layer] = (float(words[2]), os.path.basename(path))
    return adjustments


# CAPACITY
class Grid:
    def __init__(self, design):
        xs = design.gcell_grid.get("X")
        ys = design.gcell_grid.get("Y")
        if not xs or not ys:
            raise PictureError(f"{design.path} has no GCELLGRID")
        (x_origin, self.columns, self.step), (y_origin, self.rows, y_step) = xs[0], ys[0]
        x0, y0, x1, y1 = design.die
        if (x_origin, y_origin) != (x0, y0) or y_step != self.step:
            raise PictureError(f"{design.path}: gcell grid is not square from the die origin")
        if (x1 - x0) // self.step != self.columns or (y1 - y0) // self.step != self.rows:
            raise PictureError(f"{design.path}: gcell grid does not cover the die")
        self.die = design.die

    def column(self, x):
        return min(max(int((x - self.die[0]) // self.step), 0), self.columns - 1)

    def row(self, y):
        return min(max(int((y - self.die[1]) // self.step), 0), self.rows - 1)

    def box(self, column, row):
        x0 = self.die[0] + column * self.step
        y0 = self.die[1] + row * self.step
        x1 = self.die[2] if column == self.columns - 1 else x0 + self.step
        y1 = self.die[3] if row == self.rows - 1 else y0 + self.step
        return x0, y0, x1, y1


def obstructions(design, library):
    """Rectangles closed to routing, by layer: macro obstructions, routing blockages and supply wires."""
    shapes = {}
    macros = []
    for component in design.components:
        macro = library.macros.get(component.master)
        if macro is None or macro.kind != "BLOCK":
            continue
        width, height = macro.size
        outline = place_box((0.0, 0.0, width, height), width, height, component.orient)
        x = component.x - outline[0] * design.units
        y = component.y - outline[1] * design.units
        macros.append((component.name, component.x, component.y, component.x + round((outline[2] - outline[0]) * design.units),
                       component.y + round((outline[3] - outline[1]) * design.units)))
        for layer, *box in macro.obstructions:
            placed = place_box(box, width, height, component.orient)
            shapes.setdefault(layer, []).append(tuple(round(value) for value in (
                x + placed[0] * design.units, y + placed[1] * design.units,
                x + placed[2] * design.units, y + placed[3] * design.units)))
    for layer, *box in design.route_blockages + design.special_wires:
        shapes.setdefault(layer, []).append(tuple(box))
    return shapes, macros


def capacity(design, library, grid, layer_name, shapes):
    """Tracks of a layer in each gcell, the same less the share of each track that an obstruction covers, and the
    free tracks of each gcell edge, which runs from the middle of one gcell to the middle of the next."""
    layer = library.layers[layer_name]
    horizontal = layer.direction == "HORIZONTAL"
    x0, y0, x1, y1 = design.die
    across = design.track_positions(layer_name, "Y" if horizontal else "X")
    if not across:
        pitch = round(layer.pitch * design.units)
        offset = round(layer.offset * design.units)
        low, high = (y0, y1) if horizontal else (x0, x1)
        across = list(range(low + offset, high, pitch))
    tracks = numpy.array(across)
    along_low, along_high = (x0, x1) if horizontal else (y0, y1)
    fine = grid.step / FINE_STEPS
    count = int(math.ceil((along_high - along_low) / fine))
    blocked = numpy.zeros((len(tracks), count), dtype=bool)
    half_pitch = layer.pitch * design.units / 2

    for box in shapes.get(layer_name, []):
        bx0, by0, bx1, by1 = box
        across_low, across_high, low, high = (by0, by1, bx0, bx1) if horizontal else (bx0, bx1, by0, by1)
        first = numpy.searchsorted(tracks, across_low - half_pitch, "right")
        last = numpy.searchsorted(tracks, across_high + half_pitch, "left")
        start = max(int(math.ceil((low - along_low) / fine - 0.5)), 0)
        stop = min(int(math.floor((high - along_low) / fine - 0.5)) + 1, count)
        if first < last and start < stop:
            blocked[first:last, start:stop] = True

    cells_along = grid.columns if horizontal else grid.rows
    centers = along_low + (numpy.arange(count) + 0.5) * fine
    gcell_of_fine = numpy.minimum(((centers - along_low) // grid.step).astype(int), cells_along - 1)
    starts = numpy.searchsorted(gcell_of_fine, numpy.arange(cells_along))
    ends = numpy.append(starts[1:], count)
    middles = (starts + ends) // 2
    running = numpy.zeros((len(tracks), count + 1), dtype=numpy.float32)
    numpy.cumsum(~blocked, axis=1, out=running[:, 1:])
    free = (running[:, ends] - running[:, starts]) / (ends - starts)[None, :]
    edge_free = (running[:, middles[1:]] - running[:, middles[:-1]]) / (middles[1:] - middles[:-1])[None, :]

    cells_across = grid.rows if horizontal else grid.columns
    origin = y0 if horizontal else x0
    gcell_of_track = numpy.minimum((tracks - origin) // grid.step, cells_across - 1)
    results = []
    for share in (numpy.ones_like(free), free, edge_free):
        total = numpy.zeros((cells_across, share.shape[1]), dtype=numpy.float64)
        numpy.add.at(total, gcell_of_track, share)
        results.append(total if horizontal else total.T)
    return results


# DEMAND
def demand(path, grid, directions):
    """Nets whose guides on a layer cross each gcell edge in the layer's direction, counted once per net.

    Boxes of a single gcell are pin access and via stacks, and cross no edge."""
    used = {}
    stamp = {}
    for layer, direction in directions.items():
        shape = (grid.rows, grid.columns - 1) if direction == "HORIZONTAL" else (grid.rows - 1, grid.columns)
        used[layer] = numpy.zeros(shape, dtype=numpy.int32)
        stamp[layer] = numpy.full(shape, -1, dtype=numpy.int32)
    access = {}
    outside = {}
    nets = 0
    net = None
    inside = False
    with open(require(path)) as guides:
        for number, line in enumerate(guides, 1):
            text = line.strip()
            if not text:
                continue
            if not inside:
                if text == "(" and net is not None:
                    inside = True
                elif text != "(" and " " not in text and net is None:
                    net = text
                    nets += 1
                else:
                    raise PictureError(f"{path}:{number}: guide line not understood: '{text}'")
                continue
            if text == ")":
                inside = False
                net = None
                continue
            match = GUIDE_RECT.match(text)
            if match is None:
                raise PictureError(f"{path}:{number}: guide line not understood: '{text}'")
            bx0, by0, bx1, by1 = (int(value) for value in match.groups()[:4])
            layer = match.group(5)
            if bx1 <= bx0 or by1 <= by0:
                raise PictureError(f"{path}:{number}: empty guide '{text}'")
            if layer not in used:
                outside[layer] = outside.get(layer, 0) + 1
                continue
            first_column, last_column = grid.column(bx0 + 1), grid.column(bx1 - 1)
            first_row, last_row = grid.row(by0 + 1), grid.row(by1 - 1)
            if directions[layer] == "HORIZONTAL":
                area = numpy.s_[first_row:last_row + 1, first_column:last_column]
                crossing = last_column > first_column
            else:
                area = numpy.s_[first_row:last_row, first_column:last_column + 1]
                crossing = last_row > first_row
            if not crossing:
                access[layer] = access.get(layer, 0) + 1
                continue
            fresh = stamp[layer][area] != nets
            used[layer][area] += fresh
            stamp[layer][area] = nets
    if inside:
        raise PictureError(f"{path}: ends inside the guides of net {net}")
    if nets == 0:
        raise PictureError(f"{path} holds no guides")
    return used, access, outside, nets


def edge_ratios(load, edge_capacity, derated, horizontal):
    """Ratio of each gcell edge, and the worse of the two edges of each gcell."""
    ratio = numpy.where(edge_capacity >= 0.5, load / numpy.maximum(edge_capacity, 0.5),
                        numpy.where(load > 0, numpy.inf, 0.0))
    gcell = numpy.zeros(derated.shape)
    near = numpy.zeros(derated.shape, dtype=bool)
    if horizontal:
        gcell[:, :-1] = ratio
        gcell[:, 1:] = numpy.maximum(gcell[:, 1:], ratio)
        near[:, :-1] |= load > 0
        near[:, 1:] |= load > 0
    else:
        gcell[:-1, :] = ratio
        gcell[1:, :] = numpy.maximum(gcell[1:, :], ratio)
        near[:-1, :] |= load > 0
        near[1:, :] |= load > 0
    return ratio, gcell, (derated < 0.5) & ~near


# PICTURE
def ratio_colors(ratio, blocked):
    colors = numpy.zeros(ratio.shape + (3,), dtype=numpy.float32)
    levels = numpy.array([stop for stop, _ in COLOR_STOPS])
    for channel in range(3):
        colors[..., channel] = numpy.interp(numpy.minimum(ratio, 1.0), levels,
                                            [color[channel] for _, color in COLOR_STOPS])
    colors[ratio > 1.0] = COLOR_OVER
    colors[blocked] = COLOR_BLOCKED
    return colors


def draw(args, design, grid, panels, macros, layers_by_direction):
    margin = 24
    x0, y0, x1, y1 = design.die
    panel_width = args.width - 2 * margin
    scale = panel_width / (x1 - x0)
    panel_height = int(round((y1 - y0) * scale))
    title_height = 46
    caption_height = 30
    legend_height = 80
    height = title_height + len(panels) * (panel_height + caption_height + 12) + legend_height
    canvas = Canvas(args.width, height)
    canvas.text(margin, 10, f"{args.title}: {args.run}", size=24)

    pixel_x = x0 + (numpy.arange(panel_width) + 0.5) / scale
    pixel_y = y1 - (numpy.arange(panel_height) + 0.5) / scale
    columns = numpy.minimum(((pixel_x - x0) // grid.step).astype(int), grid.columns - 1)
    rows = numpy.minimum(((pixel_y - y0) // grid.step).astype(int), grid.rows - 1)

    top = title_height
    for (direction, ratio, blocked) in panels:
        names = " ".join(layers_by_direction[direction])
        canvas.text(margin, top + 4, f"{direction} layers ({names}), worst ratio of demand to derated capacity at a gcell edge",
                    size=18)
        top += caption_height
        colors = ratio_colors(ratio, blocked)
        canvas.paste(margin, top, colors[rows][:, columns])
        for name, mx0, my0, mx1, my1 in macros:
            left = margin + (mx0 - x0) * scale
            right = margin + (mx1 - x0) * scale
            upper = top + (y1 - my1) * scale
            lower = top + (y1 - my0) * scale
            canvas.outline(left, upper, right, lower, (0, 0, 0), 2)
            label = name.replace(".u_ram.u_ram", "").replace(".u_macro", "")
            if right - left > 200:
                canvas.text((left + right) / 2, (upper + lower) / 2 - 10, label, size=20, anchor="center",
                            halo=(255, 255, 255))
            else:
                canvas.text((left + right) / 2, upper - 20, label, size=15, anchor="center", halo=(255, 255, 255))
        canvas.outline(margin - 1, top - 1, margin + panel_width + 1, top + panel_height + 1, (0, 0, 0), 1)
        top += panel_height + 12

    bar_left, bar_top, bar_width, bar_height = margin + 16, top + 16, min(600, panel_width // 2), 22
    ramp = numpy.linspace(0.0, 1.0, bar_width)[None, :].repeat(bar_height, 0)
    canvas.paste(bar_left, bar_top, ratio_colors(ramp, numpy.zeros_like(ramp, dtype=bool)))
    canvas.outline(bar_left - 1, bar_top - 1, bar_left + bar_width + 1, bar_top + bar_height + 1, (0, 0, 0))
    for percent in (0, 25, 50, 75, 100):
        x = bar_left + percent / 100 * (bar_width - 1)
        canvas.fill(x, bar_top + bar_height, x + 1, bar_top + bar_height + 6, (0, 0, 0))
        canvas.text(x, bar_top + bar_height + 8, f"{percent} %", size=16, anchor="center")
    x = bar_left + bar_width + 40
    for color, label in ((COLOR_OVER, "over 100 %"), (COLOR_BLOCKED, "no tracks (macro, blockage)")):
        canvas.fill(x, bar_top, x + 36, bar_top + bar_height, color)
        canvas.outline(x - 1, bar_top - 1, x + 37, bar_top + bar_height + 1, (0, 0, 0))
        x += 46 + canvas.text(x + 46, bar_top + 2, label, size=18) + 40
    canvas.text(x, bar_top + 2, "black boxes: macros", size=18)
    canvas.write_png(args.out)


# SUMMARY
def main():
    args = arguments()
    library = Library(args.lef)
    names = [layer.name for layer in library.routing_layers()]
    routing = layer_range(library, args.layers)
    adjustments = read_adjustments(args.adjustments, routing, names)
    design = Design(args.def_file, special_nets=True)
    grid = Grid(design)
    shapes, macros = obstructions(design, library)
    directions = {layer: library.layers[layer].direction for layer in routing}
    used, access, outside, nets = demand(args.guides, grid, directions)

    lines = [f"{args.title}: {args.run}", "written by flow/pictures/congestion_map.py (make doc-pictures)",
             f"gcells {grid.columns} x {grid.rows} of {grid.step / design.units:.3f} um, {nets} nets with guides",
             "demand: nets whose guides on a layer cross a gcell edge in the layer's direction, one track each",
             "capacity: tracks of the DEF less the obstructions of macros, routing blockages and supply wires, "
             "times one less the layer adjustment; an edge runs from the middle of a gcell to the middle of the next",
             "a gcell shows the worse of its two edges", "",
             f"{'layer':6} {'direction':10} {'adjust':>6}  {'set by':24} {'tracks':>9} {'free':>9} {'derated':>9} "
             f"{'demand':>8} {'usage':>6} {'over':>6} {'access boxes':>12}"]
    ratios = {}
    blocked = {}
    worst = []
    for layer in routing:
        horizontal = directions[layer] == "HORIZONTAL"
        raw, free, edge_free = capacity(design, library, grid, layer, shapes)
        adjustment, source = adjustments[layer]
        derated = free * (1.0 - adjustment)
        edge_capacity = edge_free * (1.0 - adjustment)
        load = used[layer]
        edge_ratio, ratios[layer], blocked[layer] = edge_ratios(load, edge_capacity, derated, horizontal)
        over = int((edge_ratio > 1.0).sum())
        usage = load.sum() / max(edge_capacity.sum(), 1.0)
        lines.append(f"{layer:6} {directions[layer].lower():10} {adjustment:6.2f}  {source:24} {raw.sum():9.0f} "
                     f"{free.sum():9.0f} {derated.sum():9.0f} {load.sum():8d} {usage:6.1%} {over:6d} "
                     f"{access.get(layer, 0):12d}")
        for row, column in zip(*numpy.nonzero(edge_ratio > 0.0)):
            worst.append((edge_ratio[row, column], layer, column, row, horizontal, load[row, column],
                          edge_capacity[row, column]))
    for layer, count in sorted(outside.items()):
        lines.append(f"{layer:6} {count} guide boxes outside the routing layers, left out")
    lines.append("over: gcell edges whose demand exceeds the derated capacity; access boxes: guides of one gcell")

    worst.sort(key=lambda entry: (-entry[0], entry[1], entry[2], entry[3]))
    lines += ["", "worst gcell edges (the two gcells, in um from lower left to upper right)",
              f"{'ratio':>7} {'layer':6} {'gcells':>16} {'location':32} {'nets':>5} {'tracks':>7}"]
    for ratio, layer, column, row, horizontal, load, tracks in worst[:20]:
        bx0, by0, _, _ = (design.microns(value) for value in grid.box(column, row))
        _, _, bx1, by1 = (design.microns(value) for value in grid.box(column + horizontal, row + (not horizontal)))
        share = "blocked" if math.isinf(ratio) else f"{ratio:.0%}"
        pair = f"{column},{row}-{column + horizontal},{row + (not horizontal)}"
        lines.append(f"{share:>7} {layer:6} {pair:>16} "
                     f"{f'({bx0:.2f}, {by0:.2f}) ({bx1:.2f}, {by1:.2f})':32} {load:5d} {tracks:7.1f}")

    layers_by_direction = {"Horizontal": [], "Vertical": []}
    for layer in routing:
        layers_by_direction[library.layers[layer].direction.capitalize()].append(layer)
    panels = []
    for direction, layers in layers_by_direction.items():
        if layers:
            panels.append((direction, numpy.max([ratios[layer] for layer in layers], axis=0),
                           numpy.all([blocked[layer] for layer in layers], axis=0)))
    draw(args, design, grid, panels, macros, layers_by_direction)
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(routing) + 10]))
    print(f"wrote {args.out} and {args.summary}")


if __name__ == "__main__":
    run(main)
