#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# TARGETS
# The outline is drawn for 52% of the core from the first synthesis. Scan flops and placement repair add up to
# eight points before the placed database is written, and a figure under 49% means the outline has room to spare.
UTILIZATION = (49.0, 60.0)

PIN_ROOM = 5.0           # um of rows in front of a macro's pin edge, for its input buffers
EDGE_TOLERANCE = 0.5     # um between a pin shape and its edge
MIDDLE_TOLERANCE = 0.05  # share of the edge length on either side of its middle
WEST_END = 0.25          # share of the edge length from its west end
CHAIN_BALANCE = 0.10     # longest chain of one clock over its shortest

LEVELS = {
    "l1_bank": {
        "macros": {"fakeram_256x64": 4},
        "hardened": [],
        "orientation": {},
        "pins": [(r"^clk$", "bottom", "middle"), (r".", "bottom", None)],
        "chains": 2,
        "balanced": [[0, 1]],
        "through": {},
        "unscanned": [],
        "signal_layer": "M5",
        "supply_layers": ["M5"],
    },
    "espoo_tex": {
        "macros": {"l1_bank": 4, "fakeregfile_64x64": 2},
        "hardened": ["l1_bank"],
        "orientation": {"l1_bank": {"above": "N", "below": "FS"}},
        "pins": [
            (r"^(req|ret)_", "left", None),
            (r"^(miss|fill)_", "right", None),
            (r"^(ahb_|hclk$|hresetn$)", "top", "west"),
            (r"^(clk|rst_n)$", "top", "middle"),
            (r"^scan_", "top", None),
        ],
        "chains": 12,
        "balanced": [[0, 1, 2]],
        "through": {"l1_bank": 8},
        # No scan flop of the kit has an asynchronous reset, so the reset synchronizer stays out of the chains.
        "unscanned": [r"^u_reset_sync\."],
        "signal_layer": "M7",
        "supply_layers": ["M8", "M9"],
    },
}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
MIRRORED = {
    "N": {},
    "S": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
    "FN": {"left": "right", "right": "left"},
    "FS": {"bottom": "top", "top": "bottom"},
}
SUPPLY = ("POWER", "GROUND")

failed = []


def item(name, problems, summary):
    print(f"PASS {name}: {summary}" if not problems else f"FAIL {name}: {'; '.join(problems[:6])}"
          + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    if problems:
        failed.append(name)


# LEF
def read_lefs(paths):
    """Sites and macros, each macro with its class, size and pins."""
    masters = {}
    master = pin = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if len(words) == 2 and (words[0] == "MACRO" or (words[0] == "SITE" and master is None)):
                master = masters[words[1]] = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and words[1:] == [master["name"]]:
                master = None
            elif words[0] == "PIN":
                pin = master["pins"][words[1]] = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
            elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[-4:]))
    return masters


def pin_side(master):
    """The edge of the unturned cell that holds most of its signal pins."""
    width, height = master["size"]
    votes = defaultdict(int)
    for pin in master["pins"].values():
        if pin["use"] in SUPPLY or not pin["rects"]:
            continue
        x0, y0, x1, y1 = pin["rects"][0]
        distances = {"left": x0, "right": width - x1, "bottom": y0, "top": height - y1}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get, default=None)


# DEF
def statements(text, section):
    match = re.search(rf"^\s*{section}\b[^;]*;(.*?)^\s*END {section}\b", text, re.M | re.S)
    return [part.split() for part in re.split(r"\s;\s", match.group(1) + " ") if part.strip()] if match else []


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    def numbers(words):
        return [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]

    def placement(words, index):
        return (int(words[index + 2]) / scale, int(words[index + 3]) / scale), words[index + 5]

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "layers": {"SPECIALNETS": set(), "NETS": set()}}

    pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for site, x, y, across, up, step_x, step_y in re.findall(pattern, text, re.M):
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(across) * int(step_x) / scale,
                               (int(up) - 1) * int(step_y) / scale))

    for words in statements(text, "COMPONENTS"):
        component = {"master": words[2], "location": None, "orientation": None}
        for index, word in enumerate(words[:-5]):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["location"], component["orientation"] = placement(words, index)
        design["components"][words[1].replace("\\", "")] = component

    for words in statements(text, "PINS"):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "shape": None, "location": None}
        for index, word in enumerate(words[:-1]):
            if word in ("NET", "DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1].replace("\\", "")
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"], pin["shape"] = words[index + 1], numbers(words[index + 2:index + 12])[:4]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["location"] = placement(words, index)[0]
        design["pins"][words[1].replace("\\", "")] = pin

    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            values = numbers(words)
            design["blockages"] += [tuple(values[index:index + 4]) for index in range(0, len(values) - 3, 4)]

    for section in design["layers"]:
        for words in statements(text, section):
            design["layers"][section] |= {words[index + 1] for index, word in enumerate(words[:-1])
                                          if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "LAYER")
                                          and re.fullmatch(r"M\d+", words[index + 1])}

    for words in statements(text, "NETS"):
        design["nets"][words[1].replace("\\", "")] = [
            (words[index + 1].replace("\\", ""), words[index + 2].replace("\\", ""))
            for index, word in enumerate(words[:-3]) if word == "(" and words[index + 3] == ")"]
    return design


def box_of(component, master):
    width, height = master["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(one, other):
    # Shapes that only abut read as overlapping by a rounding error of the DEF's database units.
    gap = 0.001
    return one[0] < other[2] - gap and other[0] < one[2] - gap and one[1] < other[3] - gap and other[1] < one[3] - gap


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


# FLOW SETTINGS
def read_config(path, names):
    printer = "".join(f"$(info {name}=$({name}))\n" for name in names) + "settings: ;\n"
    done = subprocess.run(["make", "--no-print-directory", "-f", path, "-f", "-", "settings"], input=printer,
                          capture_output=True, text=True, env=dict(os.environ, MAKEFLAGS="", MFLAGS="", MAKELEVEL=""))
    if done.returncode:
        raise ValueError(f"make could not read {path}: {done.stderr.strip()[:300]}")
    return {name: value.strip() for name, _, value in (line.partition("=") for line in done.stdout.splitlines())
            if name in names}


# CHECKS
def physical(master):
    return bool(re.match(r"(TAPCELL|FILLER|DECAP)", master["name"]) or re.search(r"WELLTAP|SPACER|ENDCAP", master["class"]))


def content(design, masters):
    """Cell and SRAM area of a placed design, fill, taps and decaps aside."""
    area = defaultdict(float)
    for component in design["components"].values():
        master = masters[component["master"]]
        if not physical(master):
            area["macros" if master["class"].startswith("BLOCK") else "cells"] += master["size"][0] * master["size"][1]
    return area


def check_utilization(design, masters, target, blocks):
    """Cells and SRAMs over the core, a hardened block counted by its own content, as the strip was sized."""
    rows = [(x, y, x + width, y + stacked + masters[site]["size"][1]) for site, x, y, width, stacked in design["rows"]]
    rows = rows or [design["die"]]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows))
    area = defaultdict(float)
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["name"] in target["hardened"]:
            area["hardened"] += blocks[master["name"]]
        elif not physical(master):
            area["macros" if master["class"].startswith("BLOCK") else "cells"] += master["size"][0] * master["size"][1]
    total = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (area["cells"] + area["macros"] + area["hardened"]) / total
    summary = (f"{utilization:.1f}% of {total:.0f} um2 (cells {area['cells']:.0f} um2, SRAMs {area['macros']:.0f} um2, "
               f"hardened blocks by their content {area['hardened']:.0f} um2), window {UTILIZATION[0]:g}% to "
               f"{UTILIZATION[1]:g}%")
    item("utilization", [] if UTILIZATION[0] <= utilization <= UTILIZATION[1] else [summary], summary)


def check_macros(design, masters, target, halo):
    die = design["die"]
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    counts = defaultdict(int)
    for component in macros.values():
        counts[component["master"]] += 1
    problems = [f"{counts[name]} {name}, {target['macros'].get(name, 0)} planned"
                for name in sorted(counts.keys() | target["macros"].keys()) if counts[name] != target["macros"].get(name, 0)]
    problems += [f"{name} is not placed" for name, component in macros.items() if component["location"] is None]
    item("macros/count", problems, ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))
    boxes = {name: box_of(component, masters[component["master"]]) for name, component in macros.items()
             if component["location"]}

    # Orientation, with the pins towards the logic
    problems = []
    middle = (die[1] + die[3]) / 2
    for name, box in boxes.items():
        master = masters[macros[name]["master"]]
        orientation = macros[name]["orientation"]
        rule = target["orientation"].get(master["name"])
        if rule:
            half = "above" if (box[1] + box[3]) / 2 > middle else "below"
            if orientation != rule[half]:
                problems.append(f"{name} is {ORIENTATIONS.get(orientation, orientation)} {half} the spine")
        elif orientation not in MIRRORED:
            problems.append(f"{name} is turned to {orientation}")
        else:
            side = pin_side(master)
            side = MIRRORED[orientation].get(side, side)
            room = free_room(box, side, die, [other for other_name, other in boxes.items() if other_name != name])
            if room < PIN_ROOM:
                problems.append(f"{name} ({ORIENTATIONS[orientation]}) faces {max(room, 0.0):.1f} um of rows with its pins")
    item("macros/orientation", problems, f"{len(boxes)} macros as planned, pins towards the logic")

    # Keep-outs
    problems = []
    intruders = []
    for name, box in boxes.items():
        points = [(box[0] + share * (box[2] - box[0]), y) for share in (0, 0.5, 1)
                  for y in (box[1] - halo[1] / 2, box[3] + halo[1] / 2)]
        points += [(x, box[1] + share * (box[3] - box[1])) for share in (0, 0.5, 1)
                   for x in (box[0] - halo[0] / 2, box[2] + halo[0] / 2)]
        covers = design["blockages"] + [other for other_name, other in boxes.items() if other_name != name]
        open_points = [point for point in points if inside(point, die) and not any(inside(point, cover) for cover in covers)]
        if open_points:
            problems.append(f"{name} has no keep-out at ({open_points[0][0]:.2f}, {open_points[0][1]:.2f})")
        ring = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        intruders += [f"{cell} beside {name}" for cell, component in design["components"].items()
                      if cell not in macros and component["location"] and not physical(masters[component["master"]])
                      and overlap(box_of(component, masters[component["master"]]), ring)]
    item("macros/keepout", problems + intruders, f"{halo[0]:g} x {halo[1]:g} um kept clear around {len(boxes)} macros")


def free_room(box, side, die, others):
    """The distance from a macro's edge to the die edge or the next macro that it faces."""
    axis, step = {"left": (0, -1), "right": (0, 1), "bottom": (1, -1), "top": (1, 1)}[side]
    across = 1 - axis
    edge = box[axis + 2] if step > 0 else box[axis]
    limits = [die[axis + 2] if step > 0 else die[axis]]
    for other in others:
        if other[across] < box[across + 2] and box[across] < other[across + 2]:
            facing = other[axis] if step > 0 else other[axis + 2]
            if (facing - edge) * step >= 0:
                limits.append(facing)
    return min((limit - edge) * step for limit in limits)


def check_pins(design, target):
    die = design["die"]
    problems = []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY}
    for name, pin in sorted(signals.items()):
        rule = next((rule for rule in target["pins"] if re.search(rule[0], name)), None)
        if pin["location"] is None or not pin["shape"]:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        shape = (x + pin["shape"][0], y + pin["shape"][1], x + pin["shape"][2], y + pin["shape"][3])
        distances = {"left": shape[0] - die[0], "right": die[2] - shape[2], "bottom": shape[1] - die[1],
                     "top": die[3] - shape[3]}
        edges = [edge for edge, distance in distances.items() if distance <= EDGE_TOLERANCE]
        edge = rule[1] if rule and rule[1] in edges else min(distances, key=distances.get)
        horizontal = edge in ("top", "bottom")
        along = (shape[0] + shape[2]) / 2 - die[0] if horizontal else (shape[1] + shape[3]) / 2 - die[1]
        length = die[2] - die[0] if horizontal else die[3] - die[1]
        if rule is None:
            problems.append(f"{name} has no planned edge")
        elif edge not in edges or edge != rule[1]:
            problems.append(f"{name} off the {rule[1]} edge, nearest the {edge}")
        elif rule[2] == "middle" and abs(along - length / 2) > MIDDLE_TOLERANCE * length:
            problems.append(f"{name} at {along:.1f} um, away from the middle ({length / 2:.1f} um)")
        elif rule[2] == "west" and along > WEST_END * length:
            problems.append(f"{name} at {along:.1f} um, beyond the western quarter")
        if level(pin["layer"]) > level(target["signal_layer"]):
            problems.append(f"{name} on {pin['layer']}, above {target['signal_layer']}")
    item("pins", problems if signals else ["no signal pins"], f"{len(signals)} signal pins on their planned edges")


def check_scan(design, masters, target):
    components = design["components"]
    pin_nets = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[instance][pin] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((instance, pin))
            elif masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") != "OUTPUT":
                loads[net].append((instance, pin))

    def master(instance):
        return masters[components[instance]["master"]]

    def output_net(instance):
        return next((net for pin, net in pin_nets[instance].items()
                     if master(instance)["pins"].get(pin, {}).get("direction") == "OUTPUT"), None)

    def through_buffers(net, wanted):
        """The loads that wanted accepts, on the net and past the buffers and inverters that it drives."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if wanted(instance, pin):
                    found.append((instance, pin))
                elif instance != "PIN" and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master(instance)["name"]):
                    pending.append(output_net(instance))
        return found

    def chain_load(instance, pin):
        if instance == "PIN":
            return pin.startswith("scan_out")
        name = master(instance)["name"]
        return (name.startswith("SDF") and pin == "SI") or (name in target["through"] and pin.startswith("scan_in"))

    # Scan flops
    # Spare flops stay off the chains with every input tied, which the spare-cell check holds them to.
    flops = {name for name, component in components.items()
             if re.match(r"(DFF|SDF|ASYNC)", component["master"]) and not name.startswith("spare_")}
    scanned = {name for name in flops if components[name]["master"].startswith("SDF")}
    plain = sorted(name for name in flops - scanned if not any(re.search(pattern, name) for pattern in target["unscanned"]))
    latches = sorted(name for name, component in components.items() if re.match(r"(DHL|DLL)", component["master"]))
    item("scan/flops", [f"{name} is a plain flop" for name in plain] + [f"{name} is a latch" for name in latches],
         f"{len(scanned)} scan flops")

    # Chains
    problems, lengths, through, visited = [], {}, 0, set()
    ports = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                   key=lambda name: int(name[8:-1]))
    for port in ports:
        index = int(port[8:-1])
        net, count, last = pin_nets["PIN"].get(port), 0, None
        while True:
            stops = through_buffers(net, chain_load)
            if len(stops) != 1:
                problems.append(f"{port} has {len(stops)} ways on after {count} flops")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"{port} ends at {pin}")
                elif last and re.search(r"sync.*stage1", last):
                    problems.append(f"{port} ends on a synchronizer's first stage, {last}")
                else:
                    lengths[index] = count
                break
            if instance in visited:
                problems.append(f"{port} meets {instance} twice")
                break
            if pin.startswith("scan_in"):
                through += 1
                net = pin_nets[instance].get(pin.replace("scan_in", "scan_out"))
                continue
            visited.add(instance)
            count, last, net = count + 1, instance, output_net(instance)
    if len(ports) != target["chains"]:
        problems.append(f"{len(ports)} chains, {target['chains']} planned")
    if through != sum(target["through"].values()):
        problems.append(f"{through} chains through macros, {sum(target['through'].values())} planned")
    problems += [f"{name} is on no chain" for name in sorted(scanned - visited)]
    item("scan/chains", problems, f"{len(lengths)} chains of {', '.join(map(str, lengths.values()))} flops")

    problems = []
    for group in target["balanced"]:
        counts = [lengths.get(index, 0) for index in group]
        if max(counts) > (1 + CHAIN_BALANCE) * min(counts) + 1:
            problems.append(f"chains {', '.join(map(str, group))} hold {', '.join(map(str, counts))} flops")
    item("scan/balance", problems, f"chains of one clock within {100 * CHAIN_BALANCE:g}% of each other")

    # Scan enable
    gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
    reached = {instance for instance, _ in through_buffers(pin_nets["PIN"].get("scan_en"), lambda _, pin: pin == "SE")}
    item("scan/enable", [f"scan_en misses {name}" for name in sorted((scanned | gates) - reached)],
         f"scan_en reaches {len(scanned)} scan flops and {len(gates)} clock gates")


def check_layers(design, settings, target):
    wanted = target["signal_layer"]
    problems = [] if settings.get("MAX_ROUTING_LAYER") == wanted else [
        f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER') or 'unset'}, not {wanted}"]
    problems += [f"signal wires on {layer}" for layer in sorted(design["layers"]["NETS"]) if level(layer) > level(wanted)]
    item("layers/signal", problems, f"signals up to {wanted}")

    used = design["layers"]["SPECIALNETS"]
    highest = max(map(level, target["supply_layers"]))
    problems = [f"supply wires on {layer}" for layer in sorted(used) if level(layer) > highest]
    problems += [f"no supply straps on {layer}" for layer in target["supply_layers"] if layer not in used]
    item("layers/supply", problems, f"supply grid on {', '.join(sorted(used, key=level))}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=DEF",
                        help="placed DEF of each hardened block, whose content counts in the utilization")
    args = parser.parse_args()
    target = LEVELS[args.level]

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        settings = read_config(args.config, ["MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"])
        missing = sorted(({component["master"] for component in design["components"].values()}
                          | {row[0] for row in design["rows"]}) - masters.keys())
        if missing:
            raise ValueError(f"no LEF gives {', '.join(missing[:5])}")
        blocks = {}
        for pair in args.block:
            name, _, path = pair.partition("=")
            blocks[name] = sum(content(read_def(path), masters).values())
        missing = sorted(set(target["hardened"]) - blocks.keys())
        if missing:
            raise ValueError(f"no placed DEF given for {', '.join(missing)}")
        halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "").split()]
        if len(halo) != 2 or min(halo) <= 0:
            raise ValueError(f"MACRO_PLACE_HALO is '{settings.get('MACRO_PLACE_HALO', '')}', not two widths")
    except (OSError, ValueError, AttributeError) as error:
        print(f"FLOORPLAN ERROR {args.level}: {error}")
        return 2

    check_utilization(design, masters, target, blocks)
    check_macros(design, masters, target, halo)
    check_pins(design, target)
    check_scan(design, masters, target)
    check_layers(design, settings, target)
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
