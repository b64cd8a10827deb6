#!/usr/bin/env python3
import argparse
import re

from floorplan_espoo_tex import PAD_SIZE, pads

# Feed points along the M9 strap under each pad, from one pad edge to the other
POINTS_PER_PAD = 5


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of espoo_tex as power.sources for sign-off.")
    parser.add_argument("floorplan", help="the floorplan numbers written by floorplan_espoo_tex.py (--tcl)")
    args = parser.parse_args()

    text = open(args.floorplan).read()
    die = tuple(float(value) for value in re.search(r"^set die_area \{([^}]*)\}", text, re.M).group(1).split())
    places, _, _ = pads(die)
    step = PAD_SIZE / (POINTS_PER_PAD - 1)
    for net in ("VDD", "VSS"):
        points = [f'["M9", {x:.3f}, {y - PAD_SIZE / 2 + index * step:.3f}]'
                  for x, y in places[net] for index in range(POINTS_PER_PAD)]
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
