import argparse
import re
from collections import deque

from canvas import Canvas
from clock_map import block_pins
from failure import PictureError, run
from layout_files import Design, Library, place_box, require, unescape

BANK = "l1_bank"
CLOCK_PINS = ("clk", "rclk", "wclk")
BUFFER = re.compile(r"^BUFx12f_")
GATE = re.compile(r"^ICG")
DELAY = re.compile(r"^sram_gate_delay_")
OUTPUTS = ("Y", "GCLK", "Q", "QN")
ROUTE = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
ROUTE_END = re.compile(r"\s\+\s|;")
TOKEN = re.compile(r"\(|\)|[^\s()]+")

AREA_MARGIN = 4.0
DETAIL_MARGIN = 1.0
CLUSTER_GAP = 8.0
NEAR = 5.0
MAX_PLOT_HEIGHT = 1000
MIN_WIDTH = 1300
DETAIL_WIDTH = 700
DETAIL_HEIGHT = 400
GAP = 40

ROW_COLORS = ((247, 247, 247), (238, 238, 238))
SRAM_COLOR = (90, 90, 90)
DETAIL_FRAME = (60, 60, 60)
TREE_COLOR = (40, 100, 210)
GCLK_COLOR = (240, 140, 0)
SRAM_WIRE_COLOR = (205, 25, 30)
GATE_CELL = (20, 140, 60)
BUFFER_CELL = (130, 50, 170)
DELAY_CELL = (110, 185, 235)
DRIVER_CELL = (0, 0, 0)
PIN_COLOR = (0, 0, 0)
LEADER_COLOR = (80, 80, 80)
HALO = (255, 255, 255)
ROLES = {"tree": TREE_COLOR, "gclk": GCLK_COLOR, "sram": SRAM_WIRE_COLOR}


def arguments():
    parser = argparse.ArgumentParser(description="Clock gate and buffer in front of every SRAM clock pin of a level")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in microns; by default the SRAMs and their branches with a margin")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ROWS AND WIRES
class Wiring:
    def __init__(self):
        self.wires = []
        self.vias = set()


def parse_route(statement, path, number, name, wiring):
    """Adds the routed segments and via points of one net statement, in database units."""
    start = ROUTE.search(statement)
    if start is None:
        return
    text = ROUTE_END.split(statement[start.end():], 1)[0]
    for element in re.split(r"\bNEW\b", text):
        tokens = TOKEN.findall(element)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        kind = None
        index = 1
        try:
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if kind == "RECT":
                        kind = None
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and kind is None and (x, y) != last:
                        wiring.wires.append((layer, *last, x, y))
                    last = (x, y)
                    kind = None
                    continue
                if token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                    continue
                if token in ("RECT", "VIRTUAL"):
                    kind = token
                elif token != "TAPER":
                    wiring.vias.add(last)
                index += 1
        except (IndexError, ValueError, TypeError):
            raise PictureError(f"{path}:{number}: cannot parse the wire '{element.strip()[:80]}' of net {name}")


def read_layout(path, nets):
    """Rows of the DEF and the wiring of the given nets."""
    rows = []
    wiring = {}
    section = None
    with open(require(path)) as handle:
        statement = None
        for number, line in enumerate(handle, 1):
            stripped = line.split("#", 1)[0].strip()
            if statement is not None:
                statement[1].append(stripped)
                if ";" in stripped:
                    name, text = statement[0], " ".join(statement[1])
                    parse_route(text, path, statement[2], name, wiring.setdefault(name, Wiring()))
                    statement = None
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif words[0] == "ROW" and section is None:
                try:
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step, words[5]))
                except (IndexError, ValueError):
                    raise PictureError(f"{path}:{number}: cannot parse the row '{stripped[:80]}'")
            elif section == "NETS" and words[0] == "-" and len(words) > 1 and unescape(words[1]) in nets:
                if ";" in stripped:
                    name = unescape(words[1])
                    parse_route(stripped, path, number, name, wiring.setdefault(name, Wiring()))
                else:
                    statement = (unescape(words[1]), [stripped], number)
    if statement is not None:
        raise PictureError(f"{path} ends inside the net {statement[0]}")
    return rows, wiring


def on_wire(x, y, wire):
    _, x0, y0, x1, y1 = wire
    if not (min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)):
        return False
    return (x1 - x0) * (y - y0) == (y1 - y0) * (x - x0)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def route_between(wiring, target, source):
    """Wires of a net along its route from a box around the driver to a box around the pin it feeds, or None."""
    wires = wiring.wires

    def touch(first, second):
        for x, y in ((first[1], first[2]), (first[3], first[4])):
            if on_wire(x, y, second) and (first[0] == second[0] or (x, y) in wiring.vias):
                return True
        return False

    def ends_in(wire, box):
        return inside(wire[1], wire[2], box) or inside(wire[3], wire[4], box)

    starts = [index for index, wire in enumerate(wires) if ends_in(wire, target)]
    before = {index: None for index in starts}
    queue = deque(starts)
    while queue:
        index = queue.popleft()
        if ends_in(wires[index], source):
            path = []
            while index is not None:
                path.append(wires[index])
                index = before[index]
            return path
        for other, wire in enumerate(wires):
            if other not in before and (touch(wires[index], wire) or touch(wire, wires[index])):
                before[other] = index
                queue.append(other)
    return None


# BRANCHES
class Branch:
    def __init__(self, sram, pin):
        self.sram = sram
        self.pin = pin
        self.pin_position = None
        self.buffer = None
        self.gate = None
        self.delay = None
        self.driver = None
        self.sram_net = None
        self.gclk_net = None
        self.clock_net = None
        self.tree_net = None
        self.wires = {role: [] for role in ROLES}
        self.straight = []
        self.near_only = False


def trace_branches(design, library, components, lef_pins):
    """Every SRAM clock pin back through its BUFx12f and ICG to the clock tree; a pin that is not driven so stops
    the picture."""
    net_of = {}
    pins_of = {}
    for net, pins in design.connections:
        pins_of[net] = pins
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def driver(net):
        for instance, pin in pins_of.get(net, []):
            if instance == "PIN" or pin in OUTPUTS:
                return instance, pin
        return None, None

    def master(name):
        return components[name].master if name in components else ""

    branches = []
    for component in design.components:
        macro = library.macros[component.master]
        if macro.kind != "BLOCK" or component.master == BANK:
            continue
        for pin in CLOCK_PINS:
            if (component.master, pin) not in lef_pins:
                continue
            branch = Branch(component, pin)
            where = f"SRAM clock pin {component.name}/{pin}"
            net = net_of.get((component.name, pin))
            if net is None:
                raise PictureError(f"{where} is on no net")
            branch.sram_net = net
            buffer, output = driver(net)
            if not BUFFER.match(master(buffer)) or output != "Y":
                found = f"{buffer}/{output} ({master(buffer) or 'port'})" if buffer else "nothing"
                raise PictureError(f"{where} on net {net} is driven by {found}, not by a BUFx12f")
            branch.buffer = components[buffer]
            branch.gclk_net = net_of.get((buffer, "A"))
            gate, output = driver(branch.gclk_net)
            if not GATE.match(master(gate)) or output != "GCLK":
                found = f"{gate}/{output}" if gate else "nothing"
                raise PictureError(f"{where}: its buffer {buffer} is driven by {found} on net {branch.gclk_net}, "
                                   f"not by the GCLK of an ICG")
            branch.gate = components[gate]
            branch.clock_net = branch.tree_net = net_of.get((gate, "CLK"))
            if branch.clock_net is None:
                raise PictureError(f"{where}: the CLK pin of its gate {gate} is on no net")
            above, _ = driver(branch.clock_net)
            if DELAY.match(above or "") and master(above).startswith("BUF"):
                branch.delay = components[above]
                branch.tree_net = net_of.get((above, "A"))
                above, _ = driver(branch.tree_net)
            branch.driver = components.get(above)
            branches.append(branch)
    if not branches:
        raise PictureError(f"{design.path}: no SRAM with a clock pin ({', '.join(CLOCK_PINS)})")
    return branches


# DRAWING
def clip(segment, area):
    x0, y0, x1, y1 = segment
    left, bottom, right, top = area
    dx, dy = x1 - x0, y1 - y0
    start, end = 0.0, 1.0
    for step, room in ((-dx, x0 - left), (dx, right - x0), (-dy, y0 - bottom), (dy, top - y0)):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            start = max(start, room / step)
        else:
            end = min(end, room / step)
    if start > end:
        return None
    return x0 + start * dx, y0 + start * dy, x0 + end * dx, y0 + end * dy


def overlaps(box, others):
    return sum(1 for other in others
               if not (box[2] <= other[0] or other[2] <= box[0] or box[3] <= other[1] or other[3] <= box[1]))


class View:
    """A window of the layout in microns, drawn into a rectangle of the canvas."""

    def __init__(self, canvas, area, left, top, scale):
        self.canvas = canvas
        self.area = area
        self.left = left
        self.top = top
        self.scale = scale
        self.width = (area[2] - area[0]) * scale
        self.height = (area[3] - area[1]) * scale

    def point(self, x, y):
        return self.left + (x - self.area[0]) * self.scale, self.top + (self.area[3] - y) * self.scale

    def box(self, box, color, minimum=0, alpha=1.0, outline=False):
        left, bottom, right, top = (max(box[0], self.area[0]), max(box[1], self.area[1]),
                                    min(box[2], self.area[2]), min(box[3], self.area[3]))
        if right < left or top < bottom:
            return None
        left, top = self.point(left, top)
        right, bottom = self.point(right, bottom)
        grow_x = max(0.0, minimum - (right - left)) / 2
        grow_y = max(0.0, minimum - (bottom - top)) / 2
        pixels = (left - grow_x, top - grow_y, right + grow_x, bottom + grow_y)
        if outline:
            self.canvas.outline(*pixels, color, width=2)
        else:
            self.canvas.fill(*pixels, color, alpha=alpha)
        return pixels

    def segment(self, segment, color, width):
        clipped = clip(segment, self.area)
        if clipped is None:
            return None
        (x0, y0), (x1, y1) = self.point(*clipped[:2]), self.point(*clipped[2:])
        self.canvas.line(x0, y0, x1, y1, color, width=width)
        return min(x0, x1) - width, min(y0, y1) - width, max(x0, x1) + width, max(y0, y1) + width


def main():
    args = arguments()
    library = Library(args.lef)
    design = Design(args.def_file, nets=True)
    units = design.units

    components = {}
    for component in design.components:
        if component.master not in library.macros:
            raise PictureError(f"no LEF for {component.master} of {component.name}")
        components[component.name] = component

    def placed(component, box=None):
        width, height = library.macros[component.master].size
        left, bottom, right, top = place_box(box or (0.0, 0.0, width, height), width, height, component.orient)
        origin_x, origin_y = component.x / units, component.y / units
        return origin_x + left, origin_y + bottom, origin_x + right, origin_y + top

    def origin(component):
        return component.x / units, component.y / units

    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    srams = {component.master for component in design.components
             if library.macros[component.master].kind == "BLOCK" and component.master != BANK}
    pins = block_pins(args.lef, srams)
    branches = trace_branches(design, library, components, pins)
    for branch in branches:
        shape = pins.get((branch.sram.master, branch.pin))
        if shape is None:
            raise PictureError(f"missing pin {branch.pin} of {branch.sram.master} in the LEFs")
        branch.pin_position = centre(placed(branch.sram, shape))

    nets = set()
    for branch in branches:
        nets.update(net for net in (branch.sram_net, branch.gclk_net, branch.clock_net, branch.tree_net) if net)
    rows, wiring = read_layout(args.def_file, nets)
    heights = sorted({row[1] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)

    # Wires by role
    def microns(wire):
        return tuple(value / units for value in wire[1:])

    def database_box(component, grow=0.0):
        left, bottom, right, top = placed(component)
        return tuple(round(value * units) for value in (left - grow, bottom - grow, right + grow, top + grow))

    def whole_net(branch, role, net, first, second):
        if net in wiring and wiring[net].wires:
            branch.wires[role].extend(microns(wire) for wire in wiring[net].wires)
        else:
            branch.straight.append((role, *first, *second))

    def tree_branch(branch, net, target):
        if branch.driver is None:
            return
        if net not in wiring or not wiring[net].wires:
            branch.straight.append(("tree", *origin(branch.driver), *origin(target)))
            return
        path = route_between(wiring[net], database_box(target), database_box(branch.driver))
        if path is None:
            near = database_box(target, NEAR)
            path = [wire for wire in wiring[net].wires if clip(wire[1:], near) is not None]
            branch.near_only = True
        branch.wires["tree"].extend(microns(wire) for wire in path)

    for branch in branches:
        whole_net(branch, "sram", branch.sram_net, origin(branch.buffer), branch.pin_position)
        whole_net(branch, "gclk", branch.gclk_net, origin(branch.gate), origin(branch.buffer))
        if branch.delay is not None:
            whole_net(branch, "tree", branch.clock_net, origin(branch.delay), origin(branch.gate))
            tree_branch(branch, branch.tree_net, branch.delay)
        else:
            tree_branch(branch, branch.clock_net, branch.gate)

    # Window and details
    die = tuple(value / units for value in design.die)
    if args.area:
        area = (min(args.area[0], args.area[2]), min(args.area[1], args.area[3]),
                max(args.area[0], args.area[2]), max(args.area[1], args.area[3]))
        if area[2] <= area[0] or area[3] <= area[1]:
            raise PictureError(f"empty --area {' '.join(str(value) for value in args.area)}")
    else:
        boxes = []
        for branch in branches:
            boxes.append(placed(branch.sram))
            boxes.extend(placed(cell) for cell in (branch.gate, branch.buffer, branch.delay) if cell is not None)
        area = (max(die[0], min(box[0] for box in boxes) - AREA_MARGIN),
                max(die[1], min(box[1] for box in boxes) - AREA_MARGIN),
                min(die[2], max(box[2] for box in boxes) + AREA_MARGIN),
                min(die[3], max(box[3] for box in boxes) + AREA_MARGIN))

    def branch_box(branch):
        cells = [placed(cell) for cell in (branch.gate, branch.buffer, branch.delay) if cell is not None]
        x, y = branch.pin_position
        return (min([x] + [cell[0] for cell in cells]), min([y] + [cell[1] for cell in cells]),
                max([x] + [cell[2] for cell in cells]), max([y] + [cell[3] for cell in cells]))

    # Branches whose cells lie close together share one detail.
    clusters = []
    for branch in branches:
        box = branch_box(branch)
        for cluster in clusters:
            other = cluster["box"]
            if (box[0] - other[2] < CLUSTER_GAP and other[0] - box[2] < CLUSTER_GAP
                    and box[1] - other[3] < CLUSTER_GAP and other[1] - box[3] < CLUSTER_GAP):
                cluster["branches"].append(branch)
                cluster["box"] = (min(box[0], other[0]), min(box[1], other[1]),
                                  max(box[2], other[2]), max(box[3], other[3]))
                break
        else:
            clusters.append({"branches": [branch], "box": box})
    for cluster in clusters:
        left, bottom, right, top = cluster["box"]
        cluster["area"] = (max(die[0], left - DETAIL_MARGIN), max(die[1], bottom - DETAIL_MARGIN),
                           min(die[2], right + DETAIL_MARGIN), min(die[3], top + DETAIL_MARGIN))
    clusters.sort(key=lambda cluster: (-round(cluster["area"][3]), cluster["area"][0]))

    # Layout of the picture
    margin = 20
    plot_top = 50
    width = (area[2] - area[0])
    height = (area[3] - area[1])
    scale = min((args.width - 2 * margin) / width, MAX_PLOT_HEIGHT / height)
    plot_width, plot_height = width * scale, height * scale
    sizes = []
    for cluster in clusters:
        detail = cluster["area"]
        cluster["scale"] = min(DETAIL_WIDTH / (detail[2] - detail[0]), DETAIL_HEIGHT / (detail[3] - detail[1]))
        sizes.append(((detail[2] - detail[0]) * cluster["scale"], (detail[3] - detail[1]) * cluster["scale"]))

    # Details go beside a narrow window, else in rows below it.
    places = []
    if args.width - 2 * margin - plot_width >= DETAIL_WIDTH + GAP:
        canvas_width = int(max(MIN_WIDTH, margin + plot_width + GAP + DETAIL_WIDTH + margin))
        top = plot_top + 24
        for detail_width, detail_height in sizes:
            places.append((margin + plot_width + GAP, top))
            top += detail_height + 44
    else:
        canvas_width = args.width
        left, top, row_height = margin, plot_top + plot_height + 48, 0
        for detail_width, detail_height in sizes:
            if left > margin and left + detail_width > canvas_width - margin:
                left, top, row_height = margin, top + row_height + 44, 0
            places.append((left, top))
            left += detail_width + GAP
            row_height = max(row_height, detail_height)
    plot_bottom = max([plot_top + plot_height] + [top + size[1] for (_, top), size in zip(places, sizes)])
    notes = ["Standard-cell rows faint, SRAMs outlined, A and following mark the details. Wires are the routed "
             "segments of the DEF, all layers alike;",
             "the tree net is drawn along its route from the driver to the gate, or the delay buffer before it."]
    if any(branch.near_only for branch in branches):
        notes.append(f"Where that route was not found, only the tree net's wires within {NEAR:.0f} um of the gate "
                     f"are drawn.")
    if any(branch.straight for branch in branches):
        notes.append("Thin straight lines: nets without wiring in the DEF, drawn between the cell origins of "
                     "their pins.")
    canvas = Canvas(canvas_width, int(plot_bottom) + 90 + 20 * len(notes))
    canvas.text(margin, 12, f"{args.title}: {args.run}", size=22)
    main_view = View(canvas, area, margin, plot_top, scale)
    for cluster, (left, top) in zip(clusters, places):
        cluster["view"] = View(canvas, cluster["area"], left, top, cluster["scale"])

    def draw(view, line_width):
        for x0, y, x1, orient in rows:
            row = (x0 / units, y / units, x1 / units, (y + row_height) / units)
            view.box(row, ROW_COLORS[orient != "N"])
        for branch in {id(branch.sram): branch for branch in branches}.values():
            view.box(placed(branch.sram), SRAM_COLOR, outline=True)
        marks = []
        lines = []
        for branch in branches:
            if branch.driver is not None:
                view.box(placed(branch.driver), DRIVER_CELL, minimum=6)
            for cell, color in ((branch.gate, GATE_CELL), (branch.buffer, BUFFER_CELL), (branch.delay, DELAY_CELL)):
                if cell is not None:
                    pixels = view.box(placed(cell), color, minimum=6, alpha=0.75)
                    if pixels is not None:
                        marks.append(pixels)
        for role in ROLES:
            for branch in branches:
                for segment in branch.wires[role]:
                    lines.append(view.segment(segment, ROLES[role], line_width))
                for kind, *segment in branch.straight:
                    if kind == role:
                        lines.append(view.segment(segment, ROLES[role], max(1, line_width - 1)))
        for branch in branches:
            x, y = view.point(*branch.pin_position)
            if clip((*branch.pin_position, *branch.pin_position), view.area) is not None:
                canvas.fill(x - 5, y - 5, x + 5, y + 5, PIN_COLOR)
                canvas.fill(x - 2, y - 2, x + 2, y + 2, HALO)
                marks.append((x - 5, y - 5, x + 5, y + 5))
        view.canvas.outline(view.left, view.top, view.left + view.width, view.top + view.height, SRAM_COLOR)
        return marks, [line for line in lines if line is not None]

    # Overview
    draw(main_view, 2)
    for branch in {id(branch.sram): branch for branch in branches}.values():
        left, top = main_view.point(max(placed(branch.sram)[0], area[0]), min(placed(branch.sram)[3], area[3]))
        right = main_view.point(min(placed(branch.sram)[2], area[2]), 0)[0]
        lines = [""]
        for part in re.findall(r"[^.]+\.?", branch.sram.name):
            if lines[-1] and canvas.text_size(lines[-1] + part, 13)[0] > right - left - 8:
                lines.append("")
            lines[-1] += part
        for index, line in enumerate(lines):
            canvas.text(left + 4, top + 4 + 16 * index, line, size=13, color=SRAM_COLOR, halo=HALO)
    for letter, cluster in zip("ABCDEFGH", clusters):
        frame = main_view.box(cluster["area"], DETAIL_FRAME, minimum=14, outline=True)
        if frame is not None:
            canvas.text(frame[0], frame[3] + 2, letter, size=15, color=DETAIL_FRAME, halo=HALO)

    # Details with labels
    for letter, cluster in zip("ABCDEFGH", clusters):
        view = cluster["view"]
        left, bottom, right, top = view.area
        canvas.text(view.left, view.top - 20, f"{letter}: x {left:.1f} to {right:.1f} um, y {bottom:.1f} to "
                    f"{top:.1f} um", size=14, color=DETAIL_FRAME)
        taken, wire_boxes = draw(view, 3)
        for branch in cluster["branches"]:
            lines = [f"{branch.sram.name} {branch.pin}", f"gate {branch.gate.name}"]
            if branch.delay is not None:
                lines.append(f"delay {branch.delay.name}")
            lines.append(f"buffer {branch.buffer.name}")
            if branch.driver is not None:
                lines.append(f"clock from {branch.driver.name}")
            sizes = [canvas.text_size(line, 13) for line in lines]
            label_width = max(size[0] for size in sizes)
            label_height = sum(size[1] for size in sizes)
            anchor = view.point(*centre(placed(branch.gate)))
            places = []
            for shift_y in (-label_height - 30, 30, -label_height - 70, 70, -label_height / 2):
                for shift_x in (-label_width / 2, 20, -label_width - 20, 80, -label_width - 80):
                    places.append((anchor[0] + shift_x, anchor[1] + shift_y))
            places += [(view.left + 6, view.top + 6), (view.left + view.width - label_width - 6, view.top + 6),
                       (view.left + 6, view.top + view.height - label_height - 6),
                       (view.left + view.width - label_width - 6, view.top + view.height - label_height - 6)]
            best = None
            for order, (x, y) in enumerate(places):
                x = min(max(x, view.left + 4), view.left + view.width - label_width - 4)
                y = min(max(y, view.top + 4), view.top + view.height - label_height - 4)
                box = (x - 3, y - 3, x + label_width + 3, y + label_height + 3)
                cost = (overlaps(box, taken), overlaps(box, wire_boxes), order)
                if best is None or cost < best[0]:
                    best = (cost, box)
            box = best[1]
            taken.append(box)
            end_x = min(max(anchor[0], box[0]), box[2])
            end_y = min(max(anchor[1], box[1]), box[3])
            canvas.line(*anchor, end_x, end_y, LEADER_COLOR)
            canvas.fill(*box, HALO, alpha=0.85)
            canvas.outline(*box, LEADER_COLOR)
            y = box[1] + 3
            for line, size in zip(lines, sizes):
                canvas.text(box[0] + 3, y, line, size=13, color=(0, 0, 0) if y == box[1] + 3 else (50, 50, 50))
                y += size[1]

    # Legend
    legend = plot_bottom + 18
    key_x = margin
    for role, text in (("tree", "clock tree net to the gate, from its driver"),
                       ("gclk", "gate output to the SRAM clock buffer"),
                       ("sram", "buffer output to the SRAM clock pin")):
        canvas.line(key_x, legend + 9, key_x + 24, legend + 9, ROLES[role], width=3)
        key_x += 32 + canvas.text(key_x + 30, legend, text, size=15) + 16
    keys = [(GATE_CELL, "clock gate (ICGx1)"), (BUFFER_CELL, "SRAM clock buffer (BUFx12f)")]
    if any(branch.delay for branch in branches):
        keys.append((DELAY_CELL, "delay buffer before the gate"))
    keys += [(DRIVER_CELL, "clock tree driver"), (None, "SRAM clock pin")]
    key_x = margin
    key_y = legend + 26
    for color, text in keys:
        if color is None:
            canvas.fill(key_x + 2, key_y + 3, key_x + 12, key_y + 13, PIN_COLOR)
            canvas.fill(key_x + 5, key_y + 6, key_x + 9, key_y + 10, HALO)
        else:
            canvas.fill(key_x, key_y + 4, key_x + 14, key_y + 12, color)
        key_x += 22 + canvas.text(key_x + 20, key_y, text, size=15) + 16
    for index, note in enumerate(notes):
        canvas.text(margin, legend + 52 + 20 * index, note, size=14, color=(60, 60, 60))
    canvas.write_png(args.out)
    delays = sum(1 for branch in branches if branch.delay is not None)
    print(f"SRAM clock pins: {len(branches)}, each behind a BUFx12f and an ICG, {delays} with a delay buffer")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    run(main)
