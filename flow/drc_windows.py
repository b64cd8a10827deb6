#!/usr/bin/env python3
"""Which 10 um windows of a die the sign-off's DRC runs have checked, against the windows that an ECO touches."""
import argparse
import glob
import math
import os
import re
import sys

WINDOW_UM = 10.0
ACTIVE_LAYER = (1, 0)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the runs checked")
    parser.add_argument("--start", help="DEF before the ECO; windows that differ from it are the changed ones")
    parser.add_argument("--nets", help="file with one rerouted net a line")
    parser.add_argument("--runs", nargs="+", required=True, help="drc folders of sign-off runs, as SEED=FOLDER")
    parser.add_argument("--out", required=True, help="table of the result")
    return parser.parse_args()


class Failure(Exception):
    pass


# DEF
def read_def(path, nets, require=True):
    """Die size in um, every component with its place, and the wire segments and vias of the listed nets."""
    units = None
    die = None
    components = {}
    shapes = {}
    section = None
    current = None
    wanted = set(nets)
    number = re.compile(r"-?\d+")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in number.findall(line)]
                die = (values[2] / units, values[3] / units)
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match is None:
                    raise Failure(f"{path}: no place for component {words[1]}")
                components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in wanted else None
                    if current:
                        shapes[current] = set()
                if current is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)", line)
                if match is None:
                    continue
                layer = match.group(1)
                rest = line[match.end():]
                via = re.search(r"\)\s+(\w+)\s*$", rest.split("RECT")[0].strip() + " ")
                last = None
                for x, y in point.findall(rest.split("RECT")[0]):
                    if last is None and "*" in (x, y):
                        raise Failure(f"{path}: a route of {current} starts with '*'")
                    here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None:
                        shapes[current].add((layer, last, here))
                    last = here
                if last is not None:
                    shapes[current].add((layer, last, last, via.group(1) if via else ""))
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    missing = wanted - set(shapes)
    if missing and require:
        raise Failure(f"{path}: {len(missing)} listed nets are not in the DEF, such as {sorted(missing)[0]}")
    return units, die, components, shapes


def along(start, end, units):
    """Points every 2 um on a wire segment, in database units, so that a long segment counts in every window that
    it crosses."""
    length = math.hypot(end[0] - start[0], end[1] - start[1]) / units
    steps = int(length // 2.0)
    return [(start[0] + (end[0] - start[0]) * step // (steps + 1), start[1] + (end[1] - start[1]) * step // (steps + 1))
            for step in range(1, steps + 1)]


def window_of(x, y, die):
    """The die is cut into ceil(size / 10 um) equal windows each way."""
    columns, rows = math.ceil(die[0] / WINDOW_UM), math.ceil(die[1] / WINDOW_UM)
    column = min(max(int(x / (die[0] / columns)), 0), columns - 1)
    row = min(max(int(y / (die[1] / rows)), 0), rows - 1)
    return column, row


# DRC RUNS
def checked_windows(folder, die):
    """Each window GDS of a run holds the shapes round one window, whole, so some reach into the neighbours. Its
    window is the one that most of its shapes of under 20 um overlap, by a fifth more than any other. A file
    without such a window, or two files that give the same one, count for no window, so that the count never
    claims a window that was not checked."""
    import klayout.db as db
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise Failure(f"{folder}: no window GDS")
    columns, rows = math.ceil(die[0] / WINDOW_UM), math.ceil(die[1] / WINDOW_UM)
    width, height = die[0] / columns, die[1] / rows
    found = {}
    unknown = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        votes = {}
        for index in layout.layer_indexes():
            for item in layout.top_cell().begin_shapes_rec(index).each():
                box = item.shape().bbox().transformed(item.trans())
                left, bottom = box.left * layout.dbu, box.bottom * layout.dbu
                right, top = box.right * layout.dbu, box.top * layout.dbu
                if right - left > 20.0 or top - bottom > 20.0:
                    continue
                for column in range(max(int(left / width), 0), min(int(right / width), columns - 1) + 1):
                    for row in range(max(int(bottom / height), 0), min(int(top / height), rows - 1) + 1):
                        votes[(column, row)] = votes.get((column, row), 0) + 1
        ranked = sorted(votes, key=lambda window: (-votes[window], window))
        if not ranked or (len(ranked) > 1 and votes[ranked[0]] < 1.2 * votes[ranked[1]]):
            unknown.append(os.path.basename(path))
            continue
        found.setdefault(ranked[0], []).append(os.path.basename(path))
    windows = {window for window, paths in found.items() if len(paths) == 1}
    unknown += [path for paths in found.values() if len(paths) > 1 for path in paths]
    return windows, len(files), sorted(unknown)


def main():
    options = arguments()
    nets = [line.strip() for line in open(options.nets) if line.strip()] if options.nets else []
    units, die, components, shapes = read_def(options.def_file, nets)
    touched = set()
    if options.start:
        _, _, start_components, start_shapes = read_def(options.start, nets, require=False)
        for name, (master, x, y) in components.items():
            if start_components.get(name) != (master, x, y):
                touched.add(window_of(x / units, y / units, die))
        for net, net_shapes in shapes.items():
            for shape in net_shapes - start_shapes.get(net, set()):
                first, second = shape[1], shape[2]
                for x, y in [first] + along(first, second, units) + [second]:
                    touched.add(window_of(x / units, y / units, die))
    columns, rows = math.ceil(die[0] / WINDOW_UM), math.ceil(die[1] / WINDOW_UM)

    union = set()
    lines = [f"die {die[0]:.2f} x {die[1]:.2f} um, {columns * rows} windows of about {WINDOW_UM:.0f} um"]
    if options.start:
        lines.append(f"windows that hold a new or moved cell, or a new wire or via of a listed net: {len(touched)}")
    for run in options.runs:
        seed, _, folder = run.partition("=")
        windows, count, unknown = checked_windows(folder, die)
        union |= windows
        lines.append(f"seed {seed}: {count} windows checked, {len(windows)} of them told, "
                     f"{len(windows & touched)} changed by the ECO, union {len(union)}")
        if unknown:
            lines.append(f"seed {seed}: not told apart and not counted: {' '.join(unknown)}")
    lines.append(f"union of windows checked: {len(union)} of {columns * rows}")
    missing = sorted(touched - union)
    if options.start:
        lines.append(f"changed windows checked: {len(touched & union)} of {len(touched)}")
        if missing:
            lines.append("changed windows not checked (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL drc windows: {failure}")
        sys.exit(2)
