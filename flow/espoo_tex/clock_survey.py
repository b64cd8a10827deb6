#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("SS", "FF")


def read(path):
    if not path.is_file():
        sys.exit(f"FAIL clock survey: missing {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream))


def unit(name):
    """Top-level unit of an instance or pin name, a bank for its clock pin, or the name of a loose register."""
    name = name.replace("\\", "")
    match = re.match(r"(u_[a-z0-9_]+)[./]", name)
    return match.group(1) if match else re.sub(r"(\$.*|\[.*)", "", name.split("/")[0])


def group_of(row):
    gated = "gated" if row["gate"] else "ungated"
    if row["master"] == "l1_bank":
        return row["tap"], "bank clock pin + tree inside", ""
    return row["tap"], unit(row["pin"]), gated


def path_group(endpoint, startpoint):
    """Path group of a hold buffer's chain, from its endpoint and the startpoint of the endpoint's earliest path."""
    pin = endpoint.split("/")[-1] if "/" in endpoint else ""
    if pin == "SI" or not startpoint:
        return "scan shift (no functional hold path)"
    start, end = unit(startpoint), unit(endpoint)
    if "/" not in startpoint:
        return "input port " + startpoint.split("[")[0]
    if "/" not in endpoint:
        return "output port " + endpoint.split("[")[0]
    if re.match(r"u_bank\d", start):
        return f"bank output -> {end}"
    if re.match(r"u_bank\d", end):
        return f"{start} -> bank input"
    return f"{start} -> {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sinks = {corner: read(args.dir / f"sinks_{corner}.csv") for corner in CORNERS}
    lines = []

    # ARRIVALS BY GROUP
    for corner in CORNERS:
        groups = defaultdict(list)
        own = []
        for row in sinks[corner]:
            arrival = float(row["arrival"]) + float(row["inside"])
            if row["tap"].startswith("driver:") or row["tap"] == "none":
                continue
            groups[group_of(row)].append(arrival)
            if row["master"] != "l1_bank" and not row["master"].startswith("fakeregfile"):
                own.append(arrival)
        mean = statistics.fmean(own)
        lines.append(f"arrivals at {corner} (ps), top's own clk registers: {len(own)}, mean {mean:.1f}, "
                     f"min {min(own):.1f}, max {max(own):.1f}, skew {max(own) - min(own):.1f}")
        lines.append(f"{'tap':<12} {'unit':<28} {'gate':<8} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} "
                     f"{'spread':>7} {'off mean':>8}")
        for key in sorted(groups, key=lambda key: (key[0], -statistics.fmean(groups[key]))):
            values = groups[key]
            lines.append(f"{key[0]:<12} {key[1]:<28} {key[2]:<8} {len(values):>6} {min(values):>7.1f} "
                         f"{statistics.fmean(values):>7.1f} {max(values):>7.1f} {max(values) - min(values):>7.1f} "
                         f"{statistics.fmean(values) - mean:>+8.1f}")
        lines.append("")

    # CLOCK GATES
    for corner in CORNERS:
        gates = defaultdict(list)
        for row in sinks[corner]:
            if row["gate"]:
                gates[(row["tap"], unit(row["gate"]))].append((row["gate"], float(row["arrival"])))
        lines.append(f"clock gates at {corner}: mean arrival of each gate's registers, spread over the gates (ps)")
        for (tap, name), entries in sorted(gates.items()):
            means = defaultdict(list)
            for gate, arrival in entries:
                means[gate].append(arrival)
            values = [statistics.fmean(value) for value in means.values()]
            lines.append(f"  {tap:<12} {name:<20} gates {len(values):>3}  registers {len(entries):>5}  "
                         f"gate means {min(values):.1f} to {max(values):.1f}")
        lines.append("")

    # HOLD BUFFERS
    buffers = read(args.dir / "hold_buffers_FF.csv")
    groups = defaultdict(lambda: [0, 0.0, set()])
    for row in buffers:
        endpoint = row["endpoint"].split(" ")[0]
        key = path_group(endpoint, row["startpoint"])
        groups[key][0] += 1
        groups[key][1] += float(row["delay"]) if row["delay"] else 0.0
        groups[key][2].add(endpoint)
    lines.append(f"hold buffers: {len(buffers)}, by path group, with their delay added at FF (ps)")
    lines.append(f"{'group':<58} {'buffers':>8} {'endpoints':>9} {'delay':>9} {'per end':>8}")
    for key, (count, delay, ends) in sorted(groups.items(), key=lambda item: -item[1][0]):
        lines.append(f"{key:<58} {count:>8} {len(ends):>9} {delay:>9.0f} {delay / len(ends):>8.1f}")
    lines.append("")

    # WORST PATHS
    # Launch and capture are the clock arrivals of the start and end registers from the sink tables.
    for corner in CORNERS:
        clocks = {row["pin"].rsplit("/", 1)[0].replace("\\", ""): float(row["arrival"]) for row in sinks[corner]}
        for check in ("setup", "hold"):
            report = args.dir / f"{check}_{corner}.rpt"
            if not report.is_file():
                sys.exit(f"FAIL clock survey: missing {report}")
            paths = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[0-9.]+)\s+slack", report.read_text(),
                               re.S)
            if not paths:
                sys.exit(f"FAIL clock survey: no path in {report}")
            lines.append(f"worst {check} paths at {corner} (ps): slack, launch and capture clock, start, end")
            for start, end, slack in sorted(paths, key=lambda path: float(path[2]))[:20]:
                launch = clocks.get(start.replace("\\", ""))
                capture = clocks.get(end.replace("\\", ""))
                lines.append(f"  {float(slack):>7.1f} {launch if launch is not None else '':>7} "
                             f"{capture if capture is not None else '':>7}  {start} -> {end}")
            lines.append("")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
