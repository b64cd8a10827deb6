#!/usr/bin/env python3
import argparse
import re
import sys


def clock_pin_arrival(lines):
    """Arrival at the first register clock pin of a clock path, the line before the register's output or the end."""
    for line in lines:
        match = re.match(r"\s*([-\d.]+)\s+([-\d.]+)\s+\^\s+(\S+)/(CLK|clk)\s+\(", line)
        if match:
            return float(match.group(2)), match.group(3)
    return None, None


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        halves = block.split("data arrival time")
        if not end or not slack or len(halves) < 3:
            raise ValueError(f"path from {start} not understood")
        launch, _ = clock_pin_arrival(halves[0].splitlines())
        capture, _ = clock_pin_arrival(halves[1].splitlines())
        pins = re.findall(r"^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)", halves[0], re.M)
        hold_cells = sum(1 for name, cell in pins if re.match(r"(hold|HB)", name) or cell.startswith("HB"))
        paths.append({"start": start, "end": end.group(1), "slack": float(slack.group(1)),
                      "launch": launch, "capture": capture, "hold_cells": hold_cells})
    return paths


def main():
    parser = argparse.ArgumentParser(description="Launch and capture clock arrival of the worst hold paths.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    try:
        paths = parse(open(args.report).read())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL hold paths: {error}")
    if not paths:
        sys.exit("FAIL hold paths: no path in the report")
    print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'skew':>6} {'hold':>4}  start -> end (ps)")
    for path in paths[:args.count]:
        launch = "-" if path["launch"] is None else f"{path['launch']:.1f}"
        capture = "-" if path["capture"] is None else f"{path['capture']:.1f}"
        skew = "-" if None in (path["launch"], path["capture"]) else f"{path['capture'] - path['launch']:+.1f}"
        print(f"{path['slack']:7.1f} {launch:>7} {capture:>7} {skew:>6} {path['hold_cells']:4d}  "
              f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
