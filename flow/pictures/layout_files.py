import os
import re

from failure import PictureError


def require(path):
    if not os.path.isfile(path):
        raise PictureError(f"missing input {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# LEF
class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.direction = None
        self.pitches = []
        self.offset = 0.0

    @property
    def pitch(self):
        """Track pitch across the preferred direction; a pair of pitches in the LEF is x then y."""
        if not self.pitches:
            return None
        if len(self.pitches) == 2 and self.direction == "HORIZONTAL":
            return self.pitches[1]
        return self.pitches[0]


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.kind = None
        self.obstructions = []


class Library:
    """Routing layers of the technology LEF and the size and obstructions of every macro, in microns."""

    def __init__(self, paths):
        self.layers = {}
        self.macros = {}
        for path in paths:
            self._read(require(path))

    def routing_layers(self):
        return sorted((layer for layer in self.layers.values() if layer.kind == "ROUTING"),
                      key=lambda layer: layer.index)

    def _read(self, path):
        layer = macro = None
        in_obstruction = in_properties = in_string = False
        obstruction_layer = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                text = line.split("#", 1)[0]
                quotes = text.count('"')
                if in_string:
                    in_string = quotes % 2 == 0
                    continue
                in_string = quotes % 2 == 1
                words = text.split('"', 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS":
                    in_properties = True
                if in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                try:
                    if macro is None and layer is None:
                        if keyword == "LAYER" and len(words) >= 2:
                            layer = self.layers.get(words[1]) or Layer(words[1], len(self.layers))
                            self.layers[layer.name] = layer
                        elif keyword == "MACRO":
                            macro = Macro(words[1])
                            self.macros[macro.name] = macro
                        continue
                    if layer is not None:
                        if keyword == "END" and words[1:2] == [layer.name]:
                            layer = None
                        elif keyword == "TYPE":
                            layer.kind = words[1]
                        elif keyword == "DIRECTION":
                            layer.direction = words[1]
                        elif keyword == "PITCH":
                            layer.pitches = [float(word) for word in words[1:] if word != ";"]
                        elif keyword == "OFFSET":
                            layer.offset = float(words[1])
                        continue
                    if keyword == "END" and words[1:2] == [macro.name]:
                        macro = None
                    elif keyword == "SIZE":
                        macro.size = (float(words[1]), float(words[3]))
                    elif keyword == "CLASS":
                        macro.kind = words[1]
                    elif keyword == "OBS":
                        in_obstruction = True
                    elif in_obstruction and keyword == "END":
                        in_obstruction = False
                    elif in_obstruction and keyword == "LAYER":
                        obstruction_layer = words[1]
                    elif in_obstruction and keyword == "RECT":
                        values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                        macro.obstructions.append((obstruction_layer, *values))
                except (IndexError, ValueError):
                    raise PictureError(f"{path}:{number}: cannot parse '{line.strip()}'")


# DEF
class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


def place_box(box, width, height, orient):
    """Moves a box of a master (microns, origin at its lower left) to its placed orientation."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise PictureError(f"unknown orientation {orient}")
        moved.append(point)
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNPLACED = re.compile(r"^-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                          r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
BLOCKAGE_RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Design:
    """The parts of a DEF that the pictures use; coordinates stay in database units."""

    def __init__(self, path, nets=False, special_nets=False):
        self.path = require(path)
        self.units = None
        self.die = None
        self.gcell_grid = {}
        self.tracks = {}
        self.components = []
        self.route_blockages = []
        self.special_wires = []
        self.connections = []
        self._read(nets, special_nets)
        if self.units is None or self.die is None:
            raise PictureError(f"{path} has no UNITS or DIEAREA")

    def _statements(self, handle, first):
        text = [first]
        line = first
        while ";" not in line.split("#", 1)[0]:
            line = handle.readline()
            if not line:
                raise PictureError(f"{self.path} ends inside a statement")
            text.append(line)
        return " ".join(part.strip() for part in text)

    def _read(self, nets, special_nets):
        section = None
        with open(self.path) as handle:
            while True:
                line = handle.readline()
                if not line:
                    break
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                keyword = words[0]
                if keyword == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES", "NETS",
                                                                          "SPECIALNETS", "PINS", "VIAS"):
                    section = None
                    continue
                if section is None:
                    if keyword in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS", "VIAS"):
                        section = keyword
                    elif keyword == "UNITS":
                        self.units = int(words[3])
                    elif keyword == "DIEAREA":
                        numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif keyword == "GCELLGRID":
                        self.gcell_grid.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
                    elif keyword == "TRACKS":
                        start, count, step = int(words[2]), int(words[4]), int(words[6])
                        end = words.index(";") if ";" in words else len(words)
                        for layer in words[words.index("LAYER") + 1:end]:
                            self.tracks.setdefault((layer, words[1]), []).append((start, count, step))
                    continue
                if not stripped.startswith("-"):
                    continue
                if section == "COMPONENTS":
                    statement = self._statements(handle, stripped)
                    match = COMPONENT.match(statement)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        self.components.append(Component(unescape(name), master, int(x), int(y), orient, status))
                    elif UNPLACED.match(statement) is None:
                        raise PictureError(f"{self.path}: cannot parse component '{statement[:80]}'")
                elif section == "BLOCKAGES":
                    statement = self._statements(handle, stripped)
                    if statement.split()[1] == "LAYER":
                        layer = statement.split()[2]
                        for rect in BLOCKAGE_RECT.findall(statement):
                            x0, y0, x1, y1 = (int(value) for value in rect)
                            self.route_blockages.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif section == "SPECIALNETS" and special_nets:
                    statement = self._statements(handle, stripped)
                    for layer, width, _, x0, y0, x1, y1 in SPECIAL_WIRE.findall(statement):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) // 2
                        self.special_wires.append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                                   max(x0, x1) + half, max(y0, y1) + half))
                elif section == "NETS" and nets:
                    statement = self._statements(handle, stripped)
                    name = statement.split()[1]
                    head = statement.split("+", 1)[0]
                    pins = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)]
                    self.connections.append((unescape(name), pins))
                elif section in ("SPECIALNETS", "NETS", "PINS", "VIAS"):
                    self._statements(handle, stripped)

    def microns(self, value):
        return value / self.units

    def track_positions(self, layer, axis):
        """Coordinates of the tracks of a layer that run across the given axis (DEF TRACKS X or Y)."""
        positions = set()
        for start, count, step in self.tracks.get((layer, axis), []):
            positions.update(range(start, start + count * step, step))
        return sorted(positions)
