#!/usr/bin/env python3
"""Compares the signal routing of two DEFs of one design, layer by layer: the shapes that each net gained and
lost, and the nets that changed outside a given list."""
import argparse
import re
import sys
from collections import defaultdict

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def read_vias(text):
    layers = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for match in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            cuts = sorted(set(re.findall(r"\b(V\d)\b", match.group(2))))
            metals = sorted(set(re.findall(r"\b(M\d)\b", match.group(2))))
            layers[match.group(1)] = cuts + metals
    return layers


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = VIA_NAME.match(name)
    if not match:
        raise ValueError(f"via {name} has no layers")
    low, high = match.groups()
    return [f"V{low}", f"M{low}", f"M{high}"]


def read_routes(path):
    """Shapes of every regular net, as {net: {(layer, kind, coordinates)}}."""
    text = open(path).read()
    vias = read_vias(text)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    routes = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section.group(1), re.S):
        name, body = match.group(1), match.group(2)
        shapes = set()
        words = body.split()
        index = 0
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                end = words.index(")", index)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and point != last:
                    shapes.add((layer, "wire", tuple(sorted([last, point]))))
                last = point
                index = end + 1
                continue
            if word == "RECT" and layer is not None and last is not None:
                box = tuple(int(value) for value in words[index + 2:index + 6])
                shapes.add((layer, "patch", (last, box)))
                index += 7
                continue
            if layer is not None and last is not None and (word in vias or VIA_NAME.match(word)):
                for via_layer in via_layers(word, vias):
                    shapes.add((via_layer, "via " + word, last))
                index += 1
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
        routes[name] = shapes
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="the change's own nets, one a line")
    args = parser.parse_args()

    start = read_routes(args.start)
    final = read_routes(args.final)
    own = {line.strip() for line in open(args.nets) if line.strip()}
    added = defaultdict(int)
    removed = defaultdict(int)
    nets_by_layer = defaultdict(set)
    changed = set()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, set())
        after = final.get(name, set())
        if before == after:
            continue
        changed.add(name)
        for shape in after - before:
            added[shape[0]] += 1
            nets_by_layer[shape[0]].add(name)
        for shape in before - after:
            removed[shape[0]] += 1
            nets_by_layer[shape[0]].add(name)

    order = sorted(set(added) | set(removed), key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"{'layer':6s} {'added':>6s} {'removed':>8s} {'nets':>5s}")
    for layer in order:
        print(f"{layer:6s} {added[layer]:6d} {removed[layer]:8d} {len(nets_by_layer[layer]):5d}")
    unchanged = [f"M{level}" for level in range(1, 10) if f"M{level}" not in order]
    print(f"unchanged metal layers: {' '.join(unchanged) or 'none'}")
    print(f"nets changed: {len(changed)}, of them not the change's own: {len(changed - own)}")
    for name in sorted(changed - own):
        layers = sorted(layer for layer, nets in nets_by_layer.items() if name in nets)
        print(f"  {name}: {' '.join(layers)}")
    missing = sorted(own - changed - set(start) - set(final))
    if missing:
        print(f"layer_diff: {len(missing)} listed nets are in neither layout, such as {missing[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
