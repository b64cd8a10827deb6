#!/usr/bin/env python3
import argparse
import math
import re

# Standard-cell area of the sizing synthesis of the bank at PQ_DEPTH 24 (um2, Liberty areas, before scan)
FIRST_SYNTHESIS_CELL_AREA = 2766.1

SRAM_WIDTH = 16.72
SRAM_HEIGHT = 42.0
SRAM_COUNT = 4

UTILIZATION = 0.52
ASPECT = 4.0

# Two rows and the M2 and M4 pitches in y, the site and the M1, M3 and M5 pitches in x, so that one abstract keeps
# rails and tracks in R0 and MX.
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432

# One row is left free at the south and north edges, so that the outer rails and the ends of the supply straps
# stay inside the outline.
ROW_HEIGHT = 0.27
MARGIN = ROW_HEIGHT

# Rows below the SRAM columns that carry what crosses the bank from east to west
MIN_BAND = 6.0


def cell_area_from_report(path):
    area = 0.0
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and re.fullmatch(r"[0-9.]+", fields[1]) and fields[2] != "cells":
                if not fields[2].startswith("fakeram"):
                    area += float(fields[1])
    return area


def outline(cell_area):
    core_area = (cell_area + SRAM_COUNT * SRAM_WIDTH * SRAM_HEIGHT) / UTILIZATION
    steps = round((math.sqrt(core_area / ASPECT) + 2 * MARGIN) / HEIGHT_STEP)
    steps = max(steps, math.ceil((SRAM_HEIGHT + MIN_BAND + 2 * MARGIN) / HEIGHT_STEP))
    height = steps * HEIGHT_STEP
    width = math.ceil(core_area / (height - 2 * MARGIN) / WIDTH_STEP) * WIDTH_STEP
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Outline of the l1_bank partition.")
    parser.add_argument("--core", action="store_true", help="print the core area instead of the die area")
    parser.add_argument("--cells", help="cell report of a later synthesis, to show its utilization in this outline")
    args = parser.parse_args()

    width, height = outline(FIRST_SYNTHESIS_CELL_AREA)
    if args.cells:
        macros = SRAM_COUNT * SRAM_WIDTH * SRAM_HEIGHT
        area = cell_area_from_report(args.cells)
        core = width * (height - 2 * MARGIN)
        print(f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.2f}, core {core:.1f} um2")
        print(f"cells {area:.1f} um2, SRAMs {macros:.1f} um2, utilization {(area + macros) / core:.1%}")
    elif args.core:
        print(f"0 {MARGIN:.3f} {width:.3f} {height - MARGIN:.3f}")
    else:
        print(f"0 0 {width:.3f} {height:.3f}")


if __name__ == "__main__":
    main()
