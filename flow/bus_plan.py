import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from port_budgets import ReportError, literal, need, read_report, table, value

COUPLED = ("return", "fill")
CASES = ("removed", "doubled")
UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1e6}

BUSES = [
    ("request", "request", "W to E", "52 and a valid per bank"),
    ("release", "release", "W to E", "6 and a valid per bank"),
    ("invalidate", "invalidate", "W to E", "1 per bank"),
    ("grant", "grant", "W to E", "1 per bank"),
    ("dsp_credit", "dispatch credit", "E to W", "1 per bank"),
    ("mreq_credit", "miss credit", "E to W", "1 per bank"),
    ("fill", "fill", "E to W", "264 and a valid per bank"),
    ("return", "return", "E to W", "270 and a valid per bank"),
    ("miss", "miss", "W to E", "40 and a valid per bank"),
    ("want", "want", "E to W", "1 per bank"),
    ("count", "hit and miss counts", "E to W", "2 per bank"),
]
PAIRS = {"pair0": "west pair", "pair1": "east pair"}


def fail(message):
    print(f"FAIL bus plan: {message}")
    return 1


# COUPLING
def unescape(name):
    return name.replace("\\", "")


def coupling(args):
    groups = defaultdict(set)
    try:
        for number, line in enumerate(Path(args.nets).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 3:
                raise ReportError(f"{args.nets} line {number}: not understood")
            pair, group, net = fields
            if group in COUPLED:
                groups[(group, pair)].add(net)
        lines = Path(args.spef).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {error.filename}: {error.strerror}")
    if not all(any(group == bus for group, _ in groups) for bus in COUPLED):
        raise ReportError(f"{args.nets} lacks the nets of the return or fill buses")
    bus_of = {net: key for key, nets in groups.items() for net in nets}

    # Names, connections and coupling entries of the wanted nets.
    unit = None
    names, net_of_pin, headers, entries = {}, {}, {}, []
    in_map, net, section, total_couplings = False, None, None, 0
    for index, line in enumerate(lines):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            unit = float(fields[1]) * UNITS.get(fields[2].upper(), 0.0)
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line and \
                re.match(r"^\*\d+ ", line):
            key, name = line.split(" ", 1)
            names[key] = unescape(name.strip())
        elif line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            net = names.get(fields[1], unescape(fields[1]))
            headers[net] = (index, float(fields[2]))
            section = None
        elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
            section = line.strip()
        elif line.startswith("*END"):
            net, section = None, None
        elif section == "*CONN" and (line.startswith("*I ") or line.startswith("*P ")):
            net_of_pin[line.split()[1]] = net
        elif section == "*CAP":
            fields = line.split()
            if len(fields) == 4:
                total_couplings += 1
                if net in bus_of:
                    entries.append((index, net, fields[2], float(fields[3])))
    if not unit:
        raise ReportError(f"{args.spef} has no capacitance unit")
    missing = sorted(set(bus_of) - set(headers))
    if missing:
        raise ReportError(f"net {missing[0]} of the {bus_of[missing[0]][0]} bus is not in {args.spef}")

    def owner(node):
        if node in net_of_pin:
            return net_of_pin[node]
        key = node.split(":")[0]
        return names.get(key, unescape(key))

    # Entries between a return net and a fill net, seen from either side.
    between = defaultdict(lambda: [0, set(), 0.0])
    changed = {}
    coupled_any = defaultdict(float)
    for index, net, node, cap in entries:
        other = owner(node)
        group, pair = bus_of[net]
        coupled_any[(group, pair)] += cap * unit
        if other not in bus_of or bus_of[other][0] == group:
            continue
        changed[index] = (net, cap)
        if group == "return":
            key = (pair, bus_of[other][1])
            between[key][0] += 1
            between[key][1].add((net, other))
            between[key][2] += cap * unit

    # Copies of the parasitics with those entries removed or doubled, each net's total following.
    for case, path in (("removed", args.removed), ("doubled", args.doubled)):
        factor = 0.0 if case == "removed" else 2.0
        copy = list(lines)
        totals = defaultdict(float)
        for index, (net, cap) in changed.items():
            totals[net] += (factor - 1.0) * cap
            if factor == 0.0:
                copy[index] = None
            else:
                fields = copy[index].split()
                copy[index] = " ".join(fields[:3] + [f"{factor * cap:g}"])
        for net, change in totals.items():
            index, total = headers[net]
            fields = copy[index].split()
            copy[index] = " ".join(fields[:2] + [f"{total + change:g}"])
        Path(path).write_text("\n".join(line for line in copy if line is not None) + "\n")

    with open(args.summary, "w") as out:
        out.write(f"meta\tspef\t{args.spef}\n")
        out.write(f"meta\tcouplings\t{total_couplings}\n")
        out.write(f"meta\tchanged\t{len(changed)}\n")
        out.write("columns\tcoupling\treturn_pair\tfill_pair\tentries\tnet_pairs\tcoupling_ff\n")
        for (return_pair, fill_pair), (count, pairs, cap) in sorted(between.items()):
            out.write(f"coupling\t{return_pair}\t{fill_pair}\t{count}\t{len(pairs)}\t{cap:.2f}\n")
        if not between:
            out.write("coupling\t-\t-\t0\t0\t0.00\n")
        out.write("columns\tbus\tgroup\tpair\tnets\ttotal_ff\tcoupling_ff\n")
        for (group, pair), nets in sorted(groups.items()):
            total = sum(headers[net][1] for net in nets) * unit
            out.write(f"bus\t{group}\t{pair}\t{len(nets)}\t{total:.2f}\t{coupled_any[(group, pair)]:.2f}\n")
        out.write("end\n")
    print(f"coupling between the return and fill buses: {len(changed)} entries, written to {args.summary}")
    return 0


# DOCUMENT
def layers(text):
    lengths = {}
    for item in text.split():
        layer, length = item.split(":")
        lengths[layer] = float(length)
    total = sum(lengths.values())
    if not total:
        return "-"
    shares = ", ".join(f"{layer} {100.0 * length / total:.0f}" for layer, length in lengths.items())
    return f"{shares} ({total:.0f} um)"


def station_names(text):
    return ", ".join(literal(name) for name in text.split(",")) if text else "none"


def by_key(rows, *keys):
    found = {}
    for row in rows:
        found[tuple(row[key] for key in keys)] = row
    return found


def pick(table_rows, key, what):
    if key not in table_rows:
        raise ReportError(f"no {what} for {' '.join(key)}")
    return table_rows[key]


def replace_block(text, name, block):
    begin = f".. Generated part {name}, written by make bus-plan. Edit flow/bus_plan.py, not this part."
    end = f".. End of generated part {name}."
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise ReportError(f"the document has no generated part {name}")
    return pattern.sub(lambda _: "\n".join([begin, ""] + block + [end]), text, count=1)


def document(args):
    setup_meta, setup = read_report(args.setup, ("bus", "pair", "station", "track"))
    hold_meta, hold = read_report(args.hold, ("bus", "pair", "station", "track"))
    if need(setup_meta, args.setup, "check")[0] != "setup" or need(hold_meta, args.hold, "check")[0] != "hold":
        raise ReportError("the summaries are not a setup run and a hold run")
    top_spef, bank_spef, top_def, unannotated = need(setup_meta, args.setup, "top_spef", "bank_spef", "top_def",
                                                     "unannotated")
    coupling_meta, coupling_rows = read_report(args.coupling, ("coupling", "bus"))
    couplings, changed = need(coupling_meta, args.coupling, "couplings", "changed")
    cases = {}
    for case in CASES:
        paths = getattr(args, case)
        cases[case] = []
        for path, check in zip(paths, ("setup", "hold")):
            meta, rows = read_report(path, ("bus", "pair", "station", "track"))
            if need(meta, path, "check")[0] != check:
                raise ReportError(f"{path} holds {meta['check']} figures, {check} expected")
            cases[case].append(by_key(rows["pair"], "pair", "group"))
    try:
        text = Path(args.doc).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {args.doc}: {error.strerror}")

    setup_pairs = by_key(setup["pair"], "pair", "group")
    hold_pairs = by_key(hold["pair"], "pair", "group")

    # BUSES
    rows = []
    tightest = {"setup": None, "hold": None}
    for group, name, direction, width in BUSES:
        for pair, pair_name in PAIRS.items():
            row = pick(setup_pairs, (pair, group), "setup figures")
            row_hold = pick(hold_pairs, (pair, group), "hold figures")
            slack, hold_slack = value(row["slack"]), value(row_hold["slack"])
            for check, figure in (("setup", slack), ("hold", hold_slack)):
                if tightest[check] is None or figure < tightest[check][0]:
                    tightest[check] = (figure, f"{name} bus of the {pair_name}")
            held = int(row["hold_buffers"])
            repeaters = int(row["repeaters"]) - held
            rows.append([f"{name}, {pair_name}", direction, width, layers(row["layers"]),
                         station_names(row["stations"]), str(repeaters), str(held), row["slack"], row_hold["slack"]])
    stations = []
    for row in setup["station"]:
        stations.append([literal(row["station"]), row["registers"], f"{float(row['x']):.1f}", f"{float(row['y']):.1f}",
                         f"{float(row['x_low']):.1f} to {float(row['x_high']):.1f}",
                         f"{float(row['y_low']):.1f} to {float(row['y_high']):.1f}"])

    source = (f"The figures of this part come from {args.run}, flat timing of both levels with extracted parasitics "
              f"({literal(Path(top_spef).name)} for the top, {literal(Path(bank_spef).name)} on each bank instance) "
              f"in the ``func`` mode, setup at SS and hold at FF, and the routed DEF "
              f"({literal(Path(top_def).name)}). {unannotated} drivers have no parasitics in the flat run.")
    block = [source, ""]
    block += table(["Bus", "Dir", "Width", "Layers (% of wire)", "Stations", "Repeaters", "Hold buffers",
                    "Setup SS (ps)", "Hold FF (ps)"], rows, [15, 6, 11, 24, 14, 8, 7, 7, 7])
    block += [f"The tightest bus at SS is the {tightest['setup'][1]} with {tightest['setup'][0]:.1f} ps of setup "
              f"slack, and the tightest at FF the {tightest['hold'][1]} with {tightest['hold'][0]:.1f} ps of hold "
              f"slack.", ""]
    block += ["Each station's registers are placed as follows (origins in um, the mean and the extent):", ""]
    block += table(["Station", "Registers", "x", "y", "x extent", "y extent"], stations, [30, 10, 10, 10, 20, 20])
    text = replace_block(text, "buses", block)

    # TRACKS
    tracks = []
    for row in setup["track"]:
        band = "-" if row["y_band_low"] == "-" else f"{float(row['y_band_low']):.1f} to {float(row['y_band_high']):.1f}"
        tracks.append([f"{row['group']}, {PAIRS[row['pair']]}", row["layer"], f"{float(row['length']):.0f}",
                       f"{float(row['y_low']):.1f} to {float(row['y_high']):.1f}", band,
                       f"{float(row['x_low']):.1f} to {float(row['x_high']):.1f}"])
    block = [source, ""]
    block += ["The wires of the two buses on each layer, from the routed DEF (lengths and extents in um, the band "
              "holding the middle 90% of the length of a layer's horizontal wires):", ""]
    block += table(["Bus", "Layer", "Length", "y extent", "y band", "x extent"], tracks, [24, 8, 10, 20, 18, 20])

    cap_rows = []
    for row in coupling_rows["coupling"]:
        if row["return_pair"] == "-":
            continue
        cap_rows.append([f"return, {PAIRS[row['return_pair']]}", f"fill, {PAIRS[row['fill_pair']]}", row["entries"],
                         row["net_pairs"], row["coupling_ff"]])
    bus_rows = []
    for row in coupling_rows["bus"]:
        bus_rows.append([f"{row['group']}, {PAIRS[row['pair']]}", row["nets"], row["total_ff"], row["coupling_ff"]])
    block += [f"The top's parasitics hold {int(couplings):,} coupling entries, each written once for each of its "
              f"two nets, and {int(changed):,} of them join a return net to a fill net. The capacitance between "
              f"the buses, each entry counted once:", ""]
    if cap_rows:
        block += table(["Return bus", "Fill bus", "Entries", "Net pairs", "Coupling (fF)"], cap_rows,
                       [24, 24, 14, 14, 24])
    else:
        block += ["None: the extraction wrote no coupling between the two buses.", ""]
    block += ["For scale, the total capacitance of each bus's nets on the top, and the part of it that is "
              "coupling to any other net:", ""]
    block += table(["Bus", "Nets", "Total (fF)", "Coupling (fF)"], bus_rows, [34, 22, 22, 22])

    slack_rows = []
    for group in COUPLED:
        for pair, pair_name in PAIRS.items():
            base = [pick(setup_pairs, (pair, group), "setup")["slack"], pick(hold_pairs, (pair, group), "hold")["slack"]]
            removed = [pick(cases["removed"][index], (pair, group), "removed case")["slack"] for index in (0, 1)]
            doubled = [pick(cases["doubled"][index], (pair, group), "doubled case")["slack"] for index in (0, 1)]
            slack_rows.append([f"{group}, {pair_name}", removed[0], base[0], doubled[0], removed[1], base[1],
                               doubled[1]])
    setup_cost = max(slack_rows, key=lambda row: float(row[2]) - float(row[3]))
    hold_cost = max(slack_rows, key=lambda row: float(row[5]) - float(row[4]))
    lowest = min(float(figure) for row in slack_rows for figure in row[1:])
    closing = ("every bus keeps positive slack in every case" if lowest >= 0
               else f"the worst case leaves {lowest:.1f} ps, so a bus fails in it")
    summary = (f"Doubling the coupling costs at most {float(setup_cost[2]) - float(setup_cost[3]):.1f} ps of setup "
               f"({setup_cost[0]}), and removing it at most {float(hold_cost[5]) - float(hold_cost[4]):.1f} ps of "
               f"hold ({hold_cost[0]}), and {closing}.")
    block += ["Worst slack of each bus with the coupling between the two buses removed, as extracted (grounded at "
              "its full value), and doubled, in ps:", ""]
    block += table(["Bus", "Setup, removed", "Setup, grounded", "Setup, doubled", "Hold, removed", "Hold, grounded",
                    "Hold, doubled"], slack_rows, [22, 13, 13, 13, 13, 13, 13])
    block += [summary, ""]
    text = replace_block(text, "coupling", block)

    Path(args.doc).write_text(text)
    print(f"bus plan written to {args.doc}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("coupling", help="coupling between the return and fill buses, and the two copies")
    split.add_argument("--spef", required=True)
    split.add_argument("--nets", required=True)
    split.add_argument("--summary", required=True)
    split.add_argument("--removed", required=True)
    split.add_argument("--doubled", required=True)
    write = commands.add_parser("document", help="the generated parts of the bus plan")
    write.add_argument("--setup", required=True)
    write.add_argument("--hold", required=True)
    write.add_argument("--coupling", required=True)
    for case in CASES:
        write.add_argument(f"--{case}", nargs=2, required=True, metavar=("SETUP", "HOLD"))
    write.add_argument("--run", required=True)
    write.add_argument("--target", required=True)
    write.add_argument("--doc", required=True)
    args = parser.parse_args()
    try:
        return coupling(args) if args.command == "coupling" else document(args)
    except ReportError as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
