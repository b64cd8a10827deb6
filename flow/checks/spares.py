#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import time
from collections import defaultdict

PLAN_FIELDS = ["name", "kind", "master", "cluster", "x_um", "y_um", "orient", "tie"]
LIST_FIELDS = ["name", "kind", "master", "cluster", "x_um", "y_um", "orient", "status", "tie", "tie_distance_um"]
SPARE_KINDS = ["inverter", "nand2", "nor2", "nor3", "and3", "or2", "or4", "or5", "majority", "ao22", "buffer", "flop"]
KINDS = SPARE_KINDS + ["tie"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
REGISTER_PREFIXES = ("SDF", "DFF", "ASYNC")
CLOCK_GATE_PREFIX = "ICG"
NONLOGIC_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SPARE_PREFIX = "spare_"
PLACED_STATUSES = {"PLACED", "FIXED", "COVER"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
LEF_WORD = re.compile(r'"[^"]*"|#.*|\S+')
SPARE_NAME = re.compile(r"spare_([^_]+)_(?:[^_]+_)?(" + "|".join(KINDS) + r")(?:_\d+)?$")


class CheckError(Exception):
    pass


def listed(names, limit=10):
    names = list(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def micron_text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# LEF reading
def lef_words(path):
    with open(path) as file:
        for line in file:
            if '"' in line:
                for word in LEF_WORD.findall(line):
                    if word.startswith("#"):
                        break
                    yield word
            else:
                yield from line.split("#", 1)[0].split()


def statement(words):
    found = []
    for word in words:
        if word == ";":
            return found
        found.append(word)
    raise CheckError("a LEF statement has no ';' before the end of the file")


def skip_block(words):
    for word in words:
        if word == "END":
            return
    raise CheckError("a LEF block has no END")


def read_pin(name, words):
    pin = {"direction": "", "use": "SIGNAL"}
    for word in words:
        if word == "END":
            end = next(words, None)
            if end != name:
                raise CheckError(f"pin {name} ends with END {end}")
            return pin
        if word == "DIRECTION":
            pin["direction"] = " ".join(statement(words))
        elif word == "USE":
            pin["use"] = " ".join(statement(words))
        elif word == "PORT":
            skip_block(words)
        else:
            statement(words)
    raise CheckError(f"pin {name} has no END")


def read_macro(name, words):
    macro = {"class": "", "size": None, "pins": {}}
    for word in words:
        if word == "END":
            end = next(words, None)
            if end != name:
                raise CheckError(f"macro {name} ends with END {end}")
            return macro
        if word == "CLASS":
            macro["class"] = " ".join(statement(words))
        elif word == "SIZE":
            size = statement(words)
            if len(size) != 3 or size[1] != "BY":
                raise CheckError(f"macro {name}: SIZE {' '.join(size)} not understood")
            macro["size"] = (float(size[0]), float(size[2]))
        elif word == "PIN":
            pin = next(words, None)
            macro["pins"][pin] = read_pin(pin, words)
        elif word in ("OBS", "DENSITY"):
            skip_block(words)
        else:
            statement(words)
    raise CheckError(f"macro {name} has no END")


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            words = lef_words(path)
            for word in words:
                if word == "PROPERTYDEFINITIONS":
                    for inner in words:
                        if inner == "END" and next(words, None) == "PROPERTYDEFINITIONS":
                            break
                elif word == "MACRO":
                    name = next(words, None)
                    macros[name] = read_macro(name, words)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        except (CheckError, ValueError, UnicodeDecodeError) as error:
            raise CheckError(f"LEF {path} not understood: {error}")
    return macros


def signal_pins(macro, output):
    return [name for name, pin in macro["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and (pin["direction"] != "INPUT") == output]


# DEF reading
def skip_section(lines, keyword):
    for line in lines:
        if line.lstrip().startswith("END"):
            words = line.split()
            if words[:2] == ["END", keyword]:
                return
    raise CheckError(f"section {keyword} has no END")


def add_component(words, components):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"component statement '{' '.join(words[:8])}' not understood")
    name, master = words[1], words[2]
    if name in components:
        raise CheckError(f"component {name} appears twice")
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word != "+" or index + 1 >= len(words):
            continue
        option = words[index + 1]
        if option in PLACED_STATUSES:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise CheckError(f"location of component {name} not understood")
            component.update(status=option, x=int(place[1]), y=int(place[2]), orient=place[4])
    components[name] = component


def read_components(lines, layout, declared):
    components = layout["components"]
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[0] == "END":
            if words[1:2] != ["COMPONENTS"]:
                raise CheckError(f"'{' '.join(words)}' inside COMPONENTS")
            break
        while ";" in words:
            end = words.index(";")
            add_component(words[:end], components)
            words = words[end + 1:]
    else:
        raise CheckError("COMPONENTS has no END")
    if len(components) != declared:
        raise CheckError(f"COMPONENTS declares {declared} components and holds {len(components)}")


# Only the connections at the head of each net are split into words with care. The routing after them is
# looked at for '+ USE' and the closing ';' only, which keeps a large layout fast to read.
def read_nets(lines, layout, declared):
    nets = layout["nets"]
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise CheckError(f"'{line.strip()}' inside NETS")
                break
            if words[0] != "-" or len(words) < 2:
                raise CheckError(f"net statement '{line.strip()[:60]}' not understood")
            name, connections, use, head, group = words[1], [], "SIGNAL", True, None
            words = words[2:]
        if head:
            for index, word in enumerate(words):
                if group is not None:
                    if word == ")":
                        if len(group) < 2:
                            raise CheckError(f"a connection of net {name} not understood")
                        connections.append((group[0], group[1]))
                        group = None
                    else:
                        group.append(word)
                elif word == "(":
                    group = []
                elif word in ("+", ";"):
                    head = False
                    words = words[index:]
                    break
                else:
                    raise CheckError(f"'{word}' in the connections of net {name} not understood")
            else:
                continue
        if "USE" in words:
            index = words.index("USE")
            if 0 < index < len(words) - 1 and words[index - 1] == "+":
                use = words[index + 1]
        if words[-1] == ";":
            if name in nets:
                raise CheckError(f"net {name} appears twice")
            nets[name] = (connections, use)
            name = None
    else:
        raise CheckError("NETS has no END")
    if len(nets) != declared:
        raise CheckError(f"NETS declares {declared} nets and holds {len(nets)}")


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "components": None, "nets": None}
    complete = False
    try:
        with open(path) as file:
            lines = iter(file)
            for line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "DESIGN":
                    layout["design"] = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise CheckError(f"'{line.strip()}' not understood")
                    layout["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    while words[-1] != ";":
                        words += next(lines).split()
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    x_values, y_values = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(x_values), min(y_values), max(x_values), max(y_values))
                elif keyword == "COMPONENTS":
                    layout["components"] = {}
                    read_components(lines, layout, int(words[1]))
                elif keyword == "NETS":
                    layout["nets"] = {}
                    read_nets(lines, layout, int(words[1]))
                elif keyword in DEF_SECTIONS:
                    skip_section(lines, keyword)
                elif keyword == "BEGINEXT":
                    for inner in lines:
                        if inner.strip().startswith("ENDEXT"):
                            break
                elif words[:2] == ["END", "DESIGN"]:
                    complete = True
                    break
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    except (ValueError, IndexError, StopIteration, UnicodeDecodeError) as error:
        raise CheckError(f"DEF {path} not understood: {error}")
    for part, statement_name in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"),
                                 ("components", "COMPONENTS"), ("nets", "NETS")):
        if layout[part] is None:
            raise CheckError(f"DEF {path} has no {statement_name}")
    if not complete:
        raise CheckError(f"DEF {path} has no END DESIGN, the file may be cut short")
    return layout


# Masters and pins
def connect(layout, macros):
    components = layout["components"]
    unknown = sorted({component["master"] for component in components.values()} - macros.keys())
    if unknown:
        raise CheckError(f"{len(unknown)} masters not found in the LEFs: {listed(unknown)}")
    for master in {component["master"] for component in components.values()}:
        if macros[master]["size"] is None:
            raise CheckError(f"LEF macro {master} has no SIZE")
    pins_of = defaultdict(dict)
    for net, (connections, use) in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance == "*":
                if use in ("POWER", "GROUND"):
                    continue
                raise CheckError(f"net {net} connects pin {pin} of every component")
            component = components.get(instance)
            if component is None:
                raise CheckError(f"net {net} connects {instance}, which is not a component")
            if pin not in macros[component["master"]]["pins"]:
                raise CheckError(f"net {net} connects {instance} {pin}, a pin that {component['master']} lacks")
            pins_of[instance][pin] = net
    layout["pins_of"] = pins_of


def is_output(layout, macros, instance, pin):
    if instance in ("PIN", "*"):
        return False
    pin_info = macros[layout["components"][instance]["master"]]["pins"][pin]
    return pin_info["direction"] != "INPUT" and pin_info["use"] not in ("POWER", "GROUND")


def centre(layout, macros, name):
    component = layout["components"][name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    units = layout["units"]
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The cell whose nearest target is farthest away, as (distance, cell, target) from tuples (x, y, name). Cells
# are binned, and each bin is compared only with the few targets that can be nearest to one of its cells.
def farthest(cells, targets):
    if not cells or not targets:
        return None
    left, right = min(cell[0] for cell in cells), max(cell[0] for cell in cells)
    bottom, top = min(cell[1] for cell in cells), max(cell[1] for cell in cells)
    step = max(1.0, math.sqrt((right - left) * (top - bottom) * 64 / len(cells)))
    bins = defaultdict(list)
    for cell in cells:
        bins[(int((cell[0] - left) // step), int((cell[1] - bottom) // step))].append(cell)
    worst = (-1.0, None, None)
    for members in bins.values():
        low_x, high_x = min(cell[0] for cell in members), max(cell[0] for cell in members)
        low_y, high_y = min(cell[1] for cell in members), max(cell[1] for cell in members)
        bound = min(max(abs(x - low_x), abs(x - high_x)) + max(abs(y - low_y), abs(y - high_y))
                    for x, y, _ in targets)
        candidates = [target for target in targets
                      if max(low_x - target[0], 0, target[0] - high_x)
                      + max(low_y - target[1], 0, target[1] - high_y) <= bound]
        for cell in members:
            nearest = min(candidates, key=lambda target: distance(cell, target))
            reach = distance(cell, nearest)
            if reach > worst[0]:
                worst = (reach, cell[2], nearest[2])
    return worst


# Plan reading
def read_plan(path):
    try:
        with open(path, newline="") as file:
            return [row for row in csv.reader(file) if row]
    except OSError as error:
        raise CheckError(f"cannot read plan {path}: {error.strerror}")
    except (csv.Error, UnicodeDecodeError) as error:
        raise CheckError(f"plan {path} not understood: {error}")


def plan_rows(lines, macros):
    if not lines or [field.strip() for field in lines[0]] != PLAN_FIELDS:
        found = ",".join(lines[0]) if lines else "an empty file"
        return {}, [f"the header is {found}, not {','.join(PLAN_FIELDS)}"], False
    if len(lines) == 1:
        return {}, ["the plan lists no cells"], False
    rows, problems = {}, []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(PLAN_FIELDS):
            problems.append(f"line {number} has {len(fields)} fields")
            continue
        row = dict(zip(PLAN_FIELDS, (field.strip() for field in fields)))
        name = row["name"]
        if name in rows:
            problems.append(f"{name} twice")
            continue
        if not name.startswith(SPARE_PREFIX):
            problems.append(f"{name} does not start with {SPARE_PREFIX}")
        if row["kind"] not in KINDS:
            problems.append(f"{name} of unknown kind '{row['kind']}'")
        if row["orient"] not in ORIENTS:
            problems.append(f"{name} with orientation '{row['orient']}'")
        macro = macros.get(row["master"])
        if macro is None:
            problems.append(f"{name} of master {row['master']}, which is not in the LEFs")
        elif (macro["class"] in TIE_CLASSES) != (row["kind"] == "tie"):
            problems.append(f"{name} of kind {row['kind']} and master {row['master']} ({macro['class']})")
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            problems.append(f"{name} at '{row['x_um']},{row['y_um']}'")
            row["x"] = row["y"] = None
        rows[name] = row
    for name, row in rows.items():
        tie = rows.get(row["tie"])
        if row["kind"] == "tie":
            if row["tie"]:
                problems.append(f"tie {name} names a tie of its own")
        elif tie is None or tie["kind"] != "tie" or tie["cluster"] != row["cluster"]:
            problems.append(f"{name} names '{row['tie']}', which is no tie of cluster {row['cluster']}")
    return rows, problems, True


def kind_of(name, plan):
    if name in plan:
        return plan[name]["kind"]
    match = SPARE_NAME.match(name)
    return match.group(2) if match else ""


def cluster_of(name, plan):
    if name in plan:
        return plan[name]["cluster"]
    match = SPARE_NAME.match(name)
    return match.group(1) if match else ""


def read_used(path, plan):
    """Spares that a metal-only change has taken, from its table: each with the pins that it rewired."""
    used = {}
    problems = []
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        raise CheckError(f"cannot read the table of used spares {path}: {error}")
    for number, row in enumerate(rows, start=2):
        name = (row.get("spare") or "").strip()
        if not name or row.get("inputs") is None or row.get("output") is None:
            problems.append(f"line {number} has no spare, inputs or output")
            continue
        if name not in plan or plan[name]["kind"] == "tie":
            problems.append(f"line {number}: {name} is no spare of the plan")
            continue
        if name in used:
            problems.append(f"line {number}: {name} is used twice")
            continue
        inputs = {assignment.split("=")[0] for assignment in row["inputs"].split()}
        if (row.get("leaf") or "").strip():
            inputs.add("CLK")
        outputs = {assignment.split("=")[0] for assignment in row["output"].split()}
        used[name] = {"inputs": inputs, "outputs": outputs, "gate": row.get("gate", "")}
    if problems:
        raise CheckError(f"{plural(len(problems), 'fault')} in {path}: {listed(problems)}")
    return used


# Check items
def check_present(plan, layout):
    components = layout["components"]
    missing = [name for name in plan if name not in components]
    unplanned = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in plan)
    problems = []
    if missing:
        problems.append(f"{plural(len(missing), 'planned cell')} not in the layout: {listed(missing)}")
    if unplanned:
        problems.append(f"{plural(len(unplanned), SPARE_PREFIX + ' cell')} not in the plan: {listed(unplanned)}")
    if problems:
        return False, "; ".join(problems)
    return True, f"all {len(plan)} planned cells are in the layout, and no other {SPARE_PREFIX} cell"


def check_master(plan, layout):
    components = layout["components"]
    changed = [f"{name} ({components[name]['master']}, planned {row['master']})"
               for name, row in plan.items() if name in components and components[name]["master"] != row["master"]]
    if changed:
        return False, f"{plural(len(changed), 'cell')} of another master: {listed(changed)}"
    present = sum(1 for name in plan if name in components)
    if not present:
        return False, "no planned cell in the layout to compare"
    return True, f"all {present} cells in the layout keep their planned master"


def check_place(plan, layout):
    components, units = layout["components"], layout["units"]
    problems = []
    for name, row in plan.items():
        component = components.get(name)
        if component is None:
            continue
        if component["status"] != "FIXED":
            problems.append(f"{name} {component['status']}")
        elif row["x"] is None:
            problems.append(f"{name} without a planned place")
        elif (abs(component["x"] - round(row["x"] * units)) > 1 or abs(component["y"] - round(row["y"] * units)) > 1
              or component["orient"] != row["orient"]):
            problems.append(f"{name} at {micron_text(component['x'] / units)},{micron_text(component['y'] / units)} "
                            f"{component['orient']}, planned {row['x_um']},{row['y_um']} {row['orient']}")
    if problems:
        return False, f"{plural(len(problems), 'cell')} not FIXED at the planned place: {listed(problems)}"
    present = sum(1 for name in plan if name in components)
    if not present:
        return False, "no planned cell in the layout to compare"
    return True, f"all {present} cells in the layout are FIXED at their planned place and orientation"


def check_tie(plan, layout, macros, beside, used):
    components, nets, pins_of = layout["components"], layout["nets"], layout["pins_of"]
    problems = []
    tie_nets = {}
    for tie, row in plan.items():
        if row["kind"] != "tie" or tie not in components:
            continue
        outputs = [pins_of[tie].get(pin) for pin in signal_pins(macros[components[tie]["master"]], output=True)]
        outputs = [net for net in outputs if net]
        if len(outputs) > 1:
            problems.append(f"tie {tie} drives {len(outputs)} nets")
        if len(outputs) != 1:
            continue
        net = outputs[0]
        tie_nets[tie] = net
        if net != f"{tie}_net":
            problems.append(f"tie {tie} drives {net}, not {tie}_net")
        connections, use = nets[net]
        if use == "CLOCK":
            problems.append(f"{net} is a clock net")
        cluster = row["cluster"]
        for instance, pin in connections:
            if instance == tie:
                continue
            if is_output(layout, macros, instance, pin):
                problems.append(f"{net} has another driver, {instance} {pin}")
            elif instance == "PIN":
                problems.append(f"{net} reaches port {pin}")
            elif plan.get(instance, {}).get("kind") in (None, "tie") or plan[instance]["cluster"] != cluster:
                problems.append(f"{net} reaches {instance} {pin}, outside the spares of cluster {cluster}")
            elif pin in used.get(instance, {}).get("inputs", ()):
                problems.append(f"{net} still reaches {instance} {pin}, which the change rewired")
    checked = 0
    for name, row in plan.items():
        if row["kind"] == "tie" or name not in components:
            continue
        checked += 1
        tie = row["tie"]
        if tie not in components:
            problems.append(f"{name} has no tie {tie} in the layout")
            continue
        tie_net = tie_nets.get(tie)
        for pin in signal_pins(macros[components[name]["master"]], output=False):
            net = pins_of[name].get(pin)
            if pin in used.get(name, {}).get("inputs", ()):
                continue
            if net is None:
                problems.append(f"{name} {pin} unconnected")
            elif net != tie_net:
                problems.append(f"{name} {pin} on {net}, which {tie} does not drive")
        if components[name]["x"] is None or components[tie]["x"] is None:
            problems.append(f"{name} or its tie {tie} unplaced")
            continue
        reach = distance(centre(layout, macros, name), centre(layout, macros, tie))
        if reach > beside:
            problems.append(f"{name} {micron_text(reach)} um from its tie {tie}")
    if problems:
        return False, f"{plural(len(problems), 'tie fault')}: {listed(problems)}"
    if not checked:
        return False, "no planned spare in the layout to check"
    return True, (f"all inputs of {checked} spares are on their tie's net, each net driven by its tie alone and "
                  f"reaching only spare inputs of its cluster, each tie within {micron_text(beside)} um of its cells")


def check_open(plan, layout, macros, used):
    components, nets, pins_of = layout["components"], layout["nets"], layout["pins_of"]
    driving = []
    checked = 0
    for name, row in plan.items():
        if row["kind"] == "tie" or name not in components:
            continue
        if name in used:
            continue
        checked += 1
        for pin in signal_pins(macros[components[name]["master"]], output=True):
            net = pins_of[name].get(pin)
            if net and len(nets[net][0]) > 1:
                driving.append(f"{name} {pin} drives {net} ({len(nets[net][0]) - 1} other pins)")
    if driving:
        return False, f"{plural(len(driving), 'spare output')} driving a net: {listed(driving)}"
    if not checked:
        return False, "no planned spare in the layout to check"
    taken = f", besides the {len(used)} that the change uses" if used else ""
    return True, f"the outputs of all {checked} spares in the layout are open{taken}"


def check_used(plan, layout, macros, used):
    components, nets, pins_of = layout["components"], layout["nets"], layout["pins_of"]
    problems = []
    for name, entry in sorted(used.items()):
        if name not in components:
            problems.append(f"{name} not in the layout")
            continue
        tie_net = f"{plan[name]['tie']}_net"
        for pin in sorted(entry["inputs"]):
            net = pins_of[name].get(pin)
            if net is None or net == tie_net:
                problems.append(f"{name} {pin} {'unconnected' if net is None else 'still on its tie'}")
        for pin in sorted(entry["outputs"]):
            net = pins_of[name].get(pin)
            if net is None or len(nets[net][0]) < 2:
                problems.append(f"{name} {pin} drives nothing")
    if problems:
        return False, f"{plural(len(problems), 'fault')} of the used spares: {listed(problems)}"
    kinds = defaultdict(int)
    for name in used:
        kinds[plan[name]["kind"]] += 1
    left = defaultdict(int)
    for name, row in plan.items():
        if row["kind"] != "tie" and name not in used:
            left[row["cluster"]] += 1
    clusters = sorted({plan[name]["cluster"] for name in used})
    text = (f"{len(used)} spares used ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}) "
            f"in clusters {', '.join(clusters)}, each rewired as the table gives; left there: "
            f"{', '.join(f'{cluster} {left[cluster]}' for cluster in clusters)}")
    return True, text


def logic_cells(layout, macros):
    cells, unplaced = [], 0
    for name, component in layout["components"].items():
        master = component["master"]
        if (name.startswith(SPARE_PREFIX) or macros[master]["class"] != "CORE"
                or master.startswith(NONLOGIC_PREFIXES)):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        cells.append((*centre(layout, macros, name), name))
    return cells, unplaced


def layout_spares(plan, layout):
    spares = defaultdict(list)
    for name in layout["components"]:
        if name.startswith(SPARE_PREFIX):
            kind = kind_of(name, plan)
            spares[kind if kind in KINDS else "unknown"].append(name)
    return spares


def check_count(plan, layout, macros):
    spares = layout_spares(plan, layout)
    cells, unplaced = logic_cells(layout, macros)
    logic = len(cells) + unplaced
    total = sum(len(names) for kind, names in spares.items() if kind != "tie")
    kinds = ", ".join(f"{kind} {len(spares[kind])}" for kind in SPARE_KINDS + ["unknown"] if spares.get(kind))
    share = f"{100 * total / logic:.2f}% of {logic} logic cells" if logic else "no logic cells"
    text = f"{total} spares ({kinds or 'none'}) and {len(spares.get('tie', []))} ties, the spares {share}"
    return total > 0, text


def check_coverage(plan, layout, macros, used):
    spares = {kind: [name for name in names if name not in used]
              for kind, names in layout_spares(plan, layout).items()}
    cells, unplaced = logic_cells(layout, macros)
    if not cells:
        return False, "no placed logic cells to measure from"
    reaches, lacking = [], []
    for kind in SPARE_KINDS:
        targets = [(*centre(layout, macros, name), name) for name in spares.get(kind, [])
                   if layout["components"][name]["x"] is not None]
        if not targets:
            lacking.append(kind)
            continue
        reach, cell, _ = farthest(cells, targets)
        reaches.append(f"{kind} {micron_text(reach)} um at {cell}")
    free = " free" if used else ""
    text = f"farthest logic cell from the nearest{free} spare of each kind: {'; '.join(reaches)}"
    if unplaced:
        text += f" ({plural(unplaced, 'unplaced logic cell')} left out)"
    if lacking:
        lacking = f"no placed spare of kind {listed(lacking, limit=len(lacking))}"
        return False, f"{lacking}; {text}" if reaches else lacking
    return True, text


def clock_leaves(layout, macros):
    components = layout["components"]
    leaves = set()
    for connections, _ in layout["nets"].values():
        if not any(pin == "CLK" and instance in components and components[instance]["master"].startswith(
                REGISTER_PREFIXES) and not instance.startswith(SPARE_PREFIX) for instance, pin in connections):
            continue
        leaves.update(instance for instance, pin in connections
                      if not instance.startswith(SPARE_PREFIX) and is_output(layout, macros, instance, pin))
    gates = {name for name, component in components.items()
             if component["master"].startswith(CLOCK_GATE_PREFIX) and not name.startswith(SPARE_PREFIX)}
    return leaves | gates, gates


def check_clock_reach(plan, layout, macros):
    components = layout["components"]
    flops = [(*centre(layout, macros, name), name) for name in layout_spares(plan, layout).get("flop", [])
             if components[name]["x"] is not None]
    if not flops:
        return False, "no placed spare flop"
    leaves, gates = clock_leaves(layout, macros)
    leaves = [(*centre(layout, macros, name), name) for name in sorted(leaves) if components[name]["x"] is not None]
    gates = [(*centre(layout, macros, name), name) for name in sorted(gates) if components[name]["x"] is not None]
    if not leaves:
        return False, f"no placed clock-tree leaf driver to measure {len(flops)} spare flops from"
    reach, flop, leaf = farthest(flops, leaves)
    text = (f"farthest of {plural(len(flops), 'spare flop')} from the nearest of "
            f"{plural(len(leaves), 'clock-tree leaf driver')} is {flop}, {micron_text(reach)} um from {leaf}")
    if gates:
        reach, flop, gate = farthest(flops, gates)
        text += (f"; from the nearest of {plural(len(gates), 'clock gate')} {flop}, "
                 f"{micron_text(reach)} um from {gate}")
    else:
        text += "; the level has no clock gate"
    return True, text


# Spare list
def layout_tie(name, layout, macros):
    components, nets, pins_of = layout["components"], layout["nets"], layout["pins_of"]
    inputs = signal_pins(macros[components[name]["master"]], output=False)
    found = {pins_of[name].get(pin) for pin in inputs}
    if not inputs or len(found) != 1 or None in found:
        return ""
    drivers = [instance for instance, pin in nets[found.pop()][0] if is_output(layout, macros, instance, pin)]
    return drivers[0] if len(drivers) == 1 and drivers[0].startswith(SPARE_PREFIX) else ""


def write_list(path, level, def_path, plan, layout, macros):
    components, units = layout["components"], layout["units"]
    decimals = max(0, math.ceil(math.log10(units)))
    with open(path, "w", newline="") as file:
        file.write(f"# spare cells of {level}, written by flow/checks/spares.py from {os.path.basename(def_path)}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(LIST_FIELDS)
        for name in sorted(name for name in components if name.startswith(SPARE_PREFIX)):
            component = components[name]
            placed = component["x"] is not None
            tie = layout_tie(name, layout, macros) if kind_of(name, plan) != "tie" else ""
            reach = ""
            if tie and placed and components[tie]["x"] is not None:
                reach = f"{distance(centre(layout, macros, name), centre(layout, macros, tie)):.3f}"
            writer.writerow([name, kind_of(name, plan), component["master"], cluster_of(name, plan),
                             f"{component['x'] / units:.{decimals}f}" if placed else "",
                             f"{component['y'] / units:.{decimals}f}" if placed else "",
                             component["orient"] or "", component["status"], tie, reach])


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a level in its routed DEF.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", dest="list_file", required=True)
    parser.add_argument("--beside", type=float, default=5.0, help="largest distance from a tie to its cells, um")
    parser.add_argument("--used", help="table of the spares that a metal-only change uses")
    args = parser.parse_args()

    # A list from an earlier run must not outlive a run that cannot read its inputs.
    if os.path.exists(args.list_file):
        os.remove(args.list_file)

    # Input files
    try:
        lines = read_plan(args.plan)
        macros = read_lefs(args.lef)
        start = time.monotonic()
        layout = read_def(args.def_file)
        seconds = time.monotonic() - start
        if layout["design"] != args.level:
            raise CheckError(f"DEF {args.def_file} is of design {layout['design']}, not {args.level}")
        connect(layout, macros)
    except CheckError as error:
        print(f"FAIL spares: {error}")
        return 1
    left, bottom, right, top = (value / layout["units"] for value in layout["die"])
    print(f"spares: read {os.path.basename(args.def_file)} in {seconds:.1f} s, a die of {micron_text(right - left)} "
          f"by {micron_text(top - bottom)} um with {len(layout['components'])} components and {len(layout['nets'])} "
          f"nets, against {len(macros)} LEF macros")

    # Check items
    plan, problems, usable = plan_rows(lines, macros)
    used = {}
    if args.used and usable:
        try:
            used = read_used(args.used, plan)
        except CheckError as error:
            print(f"FAIL spares: {error}")
            return 1
    failed = []
    if problems:
        print(f"FAIL spares/plan: {plural(len(problems), 'fault')} in {args.plan}: {listed(problems)}")
        failed.append("plan")
    else:
        ties = sum(1 for row in plan.values() if row["kind"] == "tie")
        clusters = len({row["cluster"] for row in plan.values()})
        print(f"PASS spares/plan: {len(plan) - ties} spares and {ties} ties in {plural(clusters, 'cluster')}, "
              f"each spare naming a tie of its cluster")
    if usable:
        items = [("present", lambda: check_present(plan, layout)),
                 ("master", lambda: check_master(plan, layout)),
                 ("place", lambda: check_place(plan, layout)),
                 ("tie", lambda: check_tie(plan, layout, macros, args.beside, used)),
                 ("open", lambda: check_open(plan, layout, macros, used)),
                 ("count", lambda: check_count(plan, layout, macros)),
                 ("coverage", lambda: check_coverage(plan, layout, macros, used)),
                 ("clock_reach", lambda: check_clock_reach(plan, layout, macros))]
        if args.used:
            items.append(("used", lambda: check_used(plan, layout, macros, used)))
        for item, check in items:
            passed, text = check()
            print(f"{'PASS' if passed else 'FAIL'} spares/{item}: {text}")
            if not passed:
                failed.append(item)

    # Spare list
    write_list(args.list_file, args.level, args.def_file, plan, layout, macros)

    # Final line
    if not usable:
        found = sum(1 for name in layout["components"] if name.startswith(SPARE_PREFIX))
        print(f"FAIL spares: {args.level} not checked, its plan cannot be used; "
              f"{plural(found, SPARE_PREFIX + ' cell')} of the layout listed in {args.list_file}")
        return 1
    if failed:
        print(f"FAIL spares: {args.level}, {len(failed)} of {len(items) + 1} items fail: {', '.join(failed)}")
        return 1
    print(f"PASS spares: {args.level}, all {len(items) + 1} items pass; list in {args.list_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
