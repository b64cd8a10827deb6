import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TIGHT_SHARE = 0.05  # margin below 5% of the period marks a budget as tight


class ReportError(Exception):
    pass


# REPORTS
def read_report(path, kinds):
    """Rows of a timing summary by kind, each row a dict over the columns named for its kind."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    meta, columns, rows = {}, {}, {kind: [] for kind in kinds}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "meta" and len(fields) == 3:
            meta[fields[1]] = fields[2]
        elif kind == "columns" and len(fields) > 2:
            columns[fields[1]] = fields[2:]
        elif kind in kinds:
            if kind not in columns:
                raise ReportError(f"{path} line {number}: {kind} row before its columns")
            if len(fields) != len(columns[kind]) + 1:
                raise ReportError(f"{path} line {number}: {len(fields) - 1} fields, {len(columns[kind])} expected")
            rows[kind].append(dict(zip(columns[kind], fields[1:])))
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise ReportError(f"{path} line {number}: not understood")
    if not ended:
        raise ReportError(f"{path} has no end line, so the run stopped early")
    for kind in kinds:
        if not rows[kind]:
            raise ReportError(f"{path} has no {kind} section")
    return meta, rows


def need(meta, path, *keys):
    missing = [key for key in keys if key not in meta]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return [meta[key] for key in keys]


def value(text):
    return None if text == "-" else float(text)


def ps(number):
    return "-" if number is None else f"{number:.1f}"


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            cell = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + cell.replace("\n", "\n       "))
    return lines + [""]


def literal(text):
    return f"``{text}``"


# CONSTRAINTS
class Constraints:
    """The lines of one constraints file, found by pattern, each cited by a label."""

    def __init__(self, path, prefix, labels):
        try:
            self.lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        self.path = Path(path)
        self.prefix = prefix
        self.labels = labels

    def find(self, pattern, what):
        found = [(number, line.strip()) for number, line in enumerate(self.lines, 1) if re.search(pattern, line)]
        if not found:
            raise ReportError(f"no {what} in {self.path}")
        return found

    def cite(self, pattern, what):
        cited = []
        for number, text in self.find(pattern, what):
            key = (self.path.name, number)
            if key not in self.labels:
                self.labels[key] = (f"{self.prefix}{sum(1 for k in self.labels if k[0] == self.path.name) + 1}", text)
            cited.append(self.labels[key][0])
        return cited

    def number(self, pattern, what):
        number, text = self.find(pattern, what)[0]
        match = re.search(pattern, text)
        return float(match.group(1))


def delay_pattern(command, bound, variable):
    return rf"^{command} \S+ -{bound} ([0-9.]+) \${variable}\b"


# SIGN-OFF LIMITS
def port_limits(paths):
    entries = []
    for path in paths:
        try:
            with open(path, "rb") as file:
                data = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ReportError(f"cannot read {path}: {error}")
        include = data.get("include")
        if include:
            entries += port_limits([include])
        entries += data.get("timing", {}).get("port", [])
    return entries


def limit_of(entries, ports, direction, period):
    """The largest outside delay that the sign-off entries for the func mode ask of any of the ports, in ps."""
    key = "input" if direction == "input" else "output"
    found = None
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(port, name) for port in ports for name in names):
            continue
        if f"{key}_ns" in entry:
            limit = 1000.0 * entry[f"{key}_ns"][1]
        elif f"{key}_pct" in entry:
            limit = period * entry[f"{key}_pct"][1] / 100.0
        else:
            continue
        found = limit if found is None else max(found, limit)
    return found


# BANK PORTS
BANK_GROUPS = {
    "dispatch": ("dsp_valid, dsp_tag[33:0], dsp_set[3:0], dsp_sector[1:0], dsp_half, dsp_rob[5:0], dsp_install, "
                 "dsp_entry[3:0]", "request"),
    "grant": ("dsp_grant", "request"),
    "release": ("rel_valid, rel_set[3:0], rel_way[1:0]", "request"),
    "invalidate": ("inv_valid", "request"),
    "fill": ("fill_valid, fill_set[3:0], fill_way[1:0], fill_sector[1:0], fill_data[255:0]", "fill"),
    "miss_credit": ("mreq_credit", "fill (credit)"),
    "reset": ("rst_n", "reset stages"),
    "scan_in": ("scan_in[1:0]", "scan"),
    "scan_enable": ("scan_en", "scan"),
    "clock": ("clk", "clock tap"),
    "return": ("rsp_valid, rsp_data[255:0], rsp_rob[5:0], rsp_half, rsp_install, rsp_entry[3:0], rsp_way[1:0]",
               "return"),
    "want": ("rsp_want", "bank status"),
    "dispatch_credit": ("dsp_credit", "bank status"),
    "count": ("cnt_hit, cnt_miss", "bank status"),
    "miss": ("mreq_valid, mreq_tag[33:0], mreq_set[3:0], mreq_way[1:0]", "miss"),
    "scan_out": ("scan_out[1:0]", "scan"),
}

TOP_GROUPS = {
    "request": "req_valid, req_line[39:0], req_quad[2:0], req_tag[4:0]",
    "request_ready": "req_ready",
    "return": "ret_valid, ret_data[127:0], ret_tag[4:0]",
    "return_ready": "ret_ready",
    "miss": "miss_valid, miss_line[39:0], miss_id[7:0]",
    "miss_ready": "miss_ready",
    "fill": "fill_valid, fill_data[255:0], fill_id[7:0]",
    "fill_ready": "fill_ready",
    "ahb": "ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready",
    "ahb_response": "ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]",
    "fabric_reset": "hresetn",
    "fabric_reset_to_clk": "hresetn",
    "scan_in": "scan_in[11:4], scan_in[2:0]",
    "scan_out": "scan_out[11:4], scan_out[2:0]",
    "scan_in_hclk": "scan_in[3]",
    "scan_out_hclk": "scan_out[3]",
    "core_reset": "rst_n",
    "scan_enable": "scan_en",
    "clocks": "clk, hclk",
}


def register(name):
    return f"port {literal(name[5:])}" if name.startswith("port ") else literal(name)


def label(group):
    return group.replace("_", " ")


def ports_of(description):
    return [re.sub(r"\[.*", "", name.strip()) + ("*" if "[" in name else "") for name in description.split(",")]


def verdict(margins, tight):
    """Setup: margins of the sides against their budgets."""
    over = [(side, margin) for side, margin in margins if margin is not None and margin < 0]
    if over:
        return "; ".join(f"over on the {side} side by {-margin:.1f} ps" for side, margin in over)
    close = [(side, margin) for side, margin in margins if margin is not None and margin < tight]
    if close:
        return "; ".join(f"tight, {margin:.1f} ps left on the {side} side" for side, margin in close)
    if all(margin is None for _, margin in margins):
        return "not timed"
    return "met"


def worst(rows, key, largest):
    timed = [row for row in rows if value(row[key]) is not None]
    if not timed:
        return None, None
    pick = (max if largest else min)(timed, key=lambda row: value(row[key]))
    return value(pick[key]), pick


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="summary of the SS run")
    parser.add_argument("--hold", required=True, help="summary of the FF run")
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off files of the bank and the top")
    parser.add_argument("--run", required=True, help="the layouts the figures come from")
    parser.add_argument("--target", required=True, help="make target that writes the document")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = write(args)
    except ReportError as error:
        print(f"FAIL port budgets: {error}")
        return 1
    Path(args.out).write_text(text)
    print(f"port budgets written to {args.out}")
    return 0


def write(args):
    setup_meta, setup = read_report(args.setup, ("bank", "top"))
    hold_meta, hold = read_report(args.hold, ("bank", "top"))
    for meta, path, check in ((setup_meta, args.setup, "setup"), (hold_meta, args.hold, "hold")):
        if need(meta, path, "check")[0] != check:
            raise ReportError(f"{path} holds {meta['check']} figures, {check} expected")
    period, mean_setup, uncertainty_setup, unannotated, top_spef, bank_spef = need(
        setup_meta, args.setup, "period_clk", "mean_clk", "uncertainty", "unannotated", "top_spef", "bank_spef")
    mean_hold, uncertainty_hold = need(hold_meta, args.hold, "mean_clk", "uncertainty")
    hclk_period = float(need(setup_meta, args.setup, "period_hclk")[0])
    period = float(period)
    periods = {"clk": period, "hclk": hclk_period, "bound": period}

    labels = {}
    bank_sdc = Constraints(args.bank_sdc, "B", labels)
    top_sdc = Constraints(args.top_sdc, "T", labels)
    limits_bank = port_limits(args.signoff[:1])
    limits_top = port_limits(args.signoff[1:])

    # BANK BUDGET
    top_side = bank_sdc.number(delay_pattern("set_input_delay", "max", "bank_inputs"), "bank input budget")
    top_side_out = bank_sdc.number(delay_pattern("set_output_delay", "max", "bank_outputs"), "bank output budget")
    if top_side != top_side_out:
        raise ReportError(f"bank inputs and outputs have different budgets ({top_side} and {top_side_out})")
    bank_side = period - top_side
    tight = TIGHT_SHARE * period
    clock_lines = bank_sdc.cite(r"^create_clock ", "clock") + bank_sdc.cite(r"^set_clock_uncertainty ", "uncertainty")
    bank_lines = {
        "input": bank_sdc.cite(r"^set clk_outside ", "mean arrival") + bank_sdc.cite(r"^set bank_inputs ", "input list")
        + bank_sdc.cite(r"^set_input_delay .*\$bank_inputs", "input delays"),
        "output": bank_sdc.cite(r"^set clk_outside ", "mean arrival")
        + bank_sdc.cite(r"^set bank_outputs ", "output list") + bank_sdc.cite(r"^set_output_delay .*\$bank_outputs",
                                                                           "output delays"),
    }
    case_line = bank_sdc.cite(r"^set_case_analysis 0 \[get_ports scan_en\]", "case analysis of scan_en")

    groups = []
    for row in setup["bank"]:
        if row["group"] not in groups:
            groups.append(row["group"])
    unknown = [group for group in groups if group not in BANK_GROUPS]
    if unknown:
        raise ReportError(f"bank groups {', '.join(unknown)} have no pins listed here")
    banks = sorted({row["instance"] for row in setup["bank"]})
    if len(banks) != 4 or sorted({row["instance"] for row in hold["bank"]}) != banks:
        raise ReportError("the runs do not cover the same four banks")

    definitions, measured, matrix, ends = [], [], [], []
    flagged = []
    for group in groups:
        pins, bus = BANK_GROUPS[group]
        rows_setup = [row for row in setup["bank"] if row["group"] == group]
        rows_hold = [row for row in hold["bank"] if row["group"] == group]
        if len(rows_setup) != 4 or len(rows_hold) != 4:
            raise ReportError(f"bank group {group} is not given for each of the four banks")
        first = rows_setup[0]
        direction = first["direction"]
        if bus == "clock tap":
            budget, lines = "clock", clock_lines
        elif group == "scan_enable":
            budget, lines = "held at 0", case_line
        else:
            budget, lines = f"{top_side:.0f} / {bank_side:.0f}", bank_lines[direction]
        definitions.append([label(group), pins, first["width"], direction[:-3] if direction == "output" else "in",
                            bus, "clk", budget, ", ".join(lines)])
        if group in ("clock", "scan_enable"):
            continue

        top_use, top_row = worst(rows_setup, "top_side", True)
        inside_use, inside_row = worst(rows_setup, "bank_side", True)
        slack, slack_row = worst(rows_setup, "slack", False)
        top_hold, top_hold_row = worst(rows_hold, "top_side", False)
        inside_hold, inside_hold_row = worst(rows_hold, "bank_side", False)
        hold_slack, hold_row = worst(rows_hold, "slack", False)
        if top_use is None or hold_slack is None:
            raise ReportError(f"bank group {group} has no timed path")
        state = verdict([("top", top_side - top_use), ("bank", bank_side - inside_use)], tight)
        crossed = [side for side, margin in (("top", top_hold), ("bank", inside_hold)) if margin < 0]
        if crossed:
            state += "; hold budget crossed on the " + " and ".join(crossed) + " side"
        if hold_slack < 0:
            state += "; hold fails"
        if state != "met":
            flagged.append((label(group), state))
        measured.append([
            label(group),
            f"{ps(top_use)} ({top_row['instance']})", f"{ps(inside_use)} ({inside_row['instance']})",
            f"{ps(slack)} ({slack_row['instance']})",
            f"{ps(top_hold)} ({top_hold_row['instance']})", f"{ps(inside_hold)} ({inside_hold_row['instance']})",
            f"{ps(hold_slack)} ({hold_row['instance']})", state])
        matrix.append([label(group)] + [
            f"{row['top_side']} / {row['bank_side']}" for row in sorted(rows_setup, key=lambda row: row["instance"])])
        ends.append([label(group), top_row["instance"], register(top_row["top_start"]), register(top_row["top_end"])])

    # TOP BUDGETS
    top_definitions, top_measured = [], []
    top_groups = []
    for row in setup["top"]:
        if row["group"] not in top_groups:
            top_groups.append(row["group"])
    unknown = [group for group in top_groups if group not in TOP_GROUPS]
    if unknown:
        raise ReportError(f"top groups {', '.join(unknown)} have no ports listed here")
    for group in top_groups:
        rows_setup = [row for row in setup["top"] if row["group"] == group]
        rows_hold = [row for row in hold["top"] if row["group"] == group]
        if len(rows_setup) != 1 or len(rows_hold) != 1:
            raise ReportError(f"top group {group} is not given once in each run")
        row, row_hold = rows_setup[0], rows_hold[0]
        direction, clock, key = row["direction"], row["clock"], row["key"]
        ports = TOP_GROUPS[group]
        if clock == "clock":
            top_definitions.append([label(group), ports, row["width"], "in", "-", "clocks",
                                    ", ".join(top_sdc.cite(r"^create_clock ", "clocks"))])
            continue
        if clock == "case":
            top_definitions.append([label(group), ports, row["width"], "in", "-", "held at 0",
                                    ", ".join(top_sdc.cite(rf"^set_case_analysis 0 \[get_ports {key}\]",
                                                           f"case analysis of {key}"))])
            continue
        if clock == "bound":
            bound = top_sdc.number(rf"^set_max_delay ([0-9.]+) .*-from \[get_ports {key}\]", f"bound on {key}")
            lines = top_sdc.cite(rf"^set_max_delay .*-from \[get_ports {key}\]", f"bound on {key}")
            lines += top_sdc.cite(rf"^set_false_path -hold -from \[get_ports {key}\]", f"hold exception of {key}") \
                if group == "core_reset" else []
            inside, outside, clock_name = bound, None, "clk"
            budget = f"bound {bound:.0f}"
        else:
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            outside = top_sdc.number(delay_pattern(command, "max", key), f"budget of {key}")
            inside = periods[clock] - outside
            reference = "clk_outside" if clock == "clk" else "hclk_outside"
            lines = top_sdc.cite(rf"^set {reference} ", "mean arrival") + top_sdc.cite(rf"^set {key} ", f"port list {key}")
            lines += top_sdc.cite(rf"^{command} .*\${key}\b",
                                                                                     f"delays of {key}")
            clock_name = clock
            budget = f"{outside:.0f} / {inside:.0f}"
        limit = limit_of(limits_top, ports_of(ports), direction, periods[clock_name]) if outside is not None else None
        if limit is not None and outside < limit:
            raise ReportError(f"{group}: the constraints give {outside:.0f} ps outside, sign-off asks {limit:.0f}")
        top_definitions.append([label(group), ports, row["width"], "in" if direction == "input" else "out",
                                clock_name, budget + ("" if limit is None else f" (sign-off {limit:.0f})"),
                                ", ".join(lines)])
        slack, hold_slack = value(row["slack"]), value(row_hold["slack"])
        if slack is None:
            raise ReportError(f"top group {group} has no timed path at SS")
        state = verdict([("top's", slack)], TIGHT_SHARE * periods[clock_name])
        if hold_slack is not None and hold_slack < 0:
            state += "; hold fails"
        if state != "met":
            flagged.append((label(group) + " (top)", state))
        role = "capture" if direction == "input" else "launch"
        top_measured.append([label(group), ps(inside - slack), ps(slack), f"{role} {register(row['register'])}",
                             ps(hold_slack), "-" if hold_slack is None else register(row_hold["register"]), state])

    # SIGN-OFF LIMIT OF THE BANK
    bank_limit = limit_of(limits_bank, ["*"], "input", period)
    if bank_limit is None or top_side < bank_limit:
        raise ReportError("the bank's sign-off limit is missing or above its constraints")

    # DOCUMENT
    title = "ESPOO-TEX port budgets"
    out = [
        f".. Generated by flow/port_budgets.py through make {args.target}, from the flat timing summaries",
        f"   {Path(args.setup).name} and {Path(args.hold).name}. Edit the generator, not this file.",
        "",
        "=" * len(title), title, "=" * len(title), "",
        f"Every ``l1_bank`` port is one register from the bank boundary, so the period of ``clk`` ({period:.0f} ps) "
        f"is split at the bank pins. Counted from the mean clock arrival of the registers, the top's side of a "
        f"port path gets {top_side:.0f} ps (the spine wire, its repeaters, the pair merge and the station register's "
        f"setup time, or the station's clock to output) and the bank's side the other {bank_side:.0f} ps, which "
        f"include the {float(uncertainty_setup):.0f} ps setup uncertainty. The top's own ports are split the same way "
        f"between the neighbouring units and the top. The rules are given in *ESPOO-TEX design specification*, "
        f"section Bank port budgets, and *ESPOO-TEX integration notes*, section Port budgets.",
        "",
        f"This note gives each budget with the constraint lines that apply it, and how much of each side the "
        f"layouts use. The figures come from {args.run}, timed flat across both levels with the extracted "
        f"parasitics of the top ({literal(Path(top_spef).name)}) and of the bank ({literal(Path(bank_spef).name)}, "
        f"read onto each of the four instances), in the ``func`` mode with propagated clocks. Setup is taken at SS "
        f"and hold at FF. The mean ``clk`` arrival is {float(mean_setup):.1f} ps at SS and {float(mean_hold):.1f} ps "
        f"at FF, and {unannotated} drivers have no parasitics in the flat run.",
        "",
        f"A budget is marked tight where less than 5% of the period is left ({tight:.2f} ps for ``clk``, "
        f"{TIGHT_SHARE * hclk_period:.0f} ps for ``hclk``), and over where the side uses more than its budget. A "
        f"side over its budget can still leave the path with positive slack, when the other side uses less than "
        f"its own.",
        "",
        "",
        "Bank ports",
        "==========",
        "",
        "The bank applies the split in its own constraints with the same two lines for every input and every "
        "output, and the sign-off command holds those delays to at least "
        f"{bank_limit:.0f} ps (``[[timing.port]]`` of the bank's sign-off file). The top's constraints have no "
        "line for the bank pins. The top times the bank through the bank's Liberty views, which are written "
        "from the same constraints, so the top's side is whatever the bank's arcs leave of the period. Pins and "
        "widths are those of one instance.",
        "",
    ]
    out += table(["Group", "Pins", "Width", "Dir", "Spine bus", "Clock", "Top / bank (ps)", "Constraints"],
                 definitions, [10, 30, 6, 5, 10, 6, 10, 13])
    out += [
        "Setup gives the share of each side against the mean clock arrival, so that the two shares of a path add "
        "up to the period less its slack. For an input, the top's share is the arrival at the first pin inside the "
        "bank, and for an output the bank's share is the arrival at the last pin inside the bank plus the setup "
        "uncertainty. The timer has no point at the hierarchical pin, so the net that crosses the boundary counts "
        "with the top. Hold gives each side's margin against the minimum delay of 0 ps, with the hold "
        f"uncertainty ({float(uncertainty_hold):.0f} ps) on the bank's side, and the two margins add up to the "
        "hold slack. Each figure is the worst over the group's paths in the four instances, and the instance named "
        "is the one where it occurs.",
        "",
    ]
    out += table(["Group", f"Setup, top of {top_side:.0f}", f"Setup, bank of {bank_side:.0f}", "Setup slack",
                  "Hold margin, top", "Hold margin, bank", "Hold slack", "Budget"],
                 measured, [10, 12, 12, 11, 11, 11, 11, 22])
    out += ["The shares of each instance at SS, top side first, in ps:", ""]
    out += table(["Group"] + banks, matrix, [16, 21, 21, 21, 21])
    out += ["The registers at the ends of the path that takes the largest top share:", ""]
    out += table(["Group", "Instance", "Launch", "Capture"], ends, [14, 10, 38, 38])
    out += [
        "",
        "Top ports",
        "=========",
        "",
        "The top's constraints give the neighbouring units the outside delay of each port group against the mean "
        "arrival of its clock, and leave the top the rest of the period. The sign-off command holds each outside "
        "delay to at least the figure in parentheses, where the top's sign-off file names one. The core reset and "
        "the path from ``hresetn`` to the core's synchronizer are bounded by ``set_max_delay`` instead, and "
        "crossings between ``clk`` and ``hclk`` are left out of the clocked groups because their own bound of one "
        "``clk`` period applies.",
        "",
    ]
    out += table(["Group", "Ports", "Width", "Dir", "Clock", "Outside / inside (ps)", "Constraints"],
                 top_definitions, [12, 34, 6, 5, 6, 14, 13])
    out += [
        "Only the inside of each budget is in this layout. Its use is the inside budget less the slack, and the "
        "register named is the one that captures an input or launches an output on the worst path. Hold is "
        "checked against the minimum delay of 0 ps outside.",
        "",
    ]
    out += table(["Group", "Inside use (ps)", "Setup slack (ps)", "Register at SS", "Hold slack (ps)",
                  "Register at FF", "Budget"], top_measured, [11, 9, 9, 28, 9, 24, 14])

    out += ["", "Budgets to watch", "================", ""]
    if flagged:
        out += ["These groups are over their budget or met with less than 5% of the period left:", ""]
        out += [f"- {name}: {state}." for name, state in flagged]
        if any(name.startswith("scan") for name, _ in flagged):
            out += ["", "The scan groups are timed in the ``func`` mode only because the scan flops keep the setup "
                    "and hold checks of their scan inputs while ``scan_en`` is held at 0. No data crosses them in "
                    "that mode, and the ``shift`` mode (10 ns) is covered by the flat timing check."]
    else:
        out += ["Every budget is met with at least 5% of the period left."]
    out += [""]

    out += ["", "Constraint lines", "================", "",
            f"Lines labelled B are in {literal(bank_sdc.path.as_posix())} and lines labelled T in "
            f"{literal(top_sdc.path.as_posix())}.", ""]
    cited = sorted(labels.items(), key=lambda item: (item[1][0][0], int(item[1][0][1:])))
    out += table(["Label", "Line", "Text"], [[name, number, literal(text)] for (_, number), (name, text) in cited],
                 [8, 8, 84])
    return "\n".join(out).rstrip() + "\n"


if __name__ == "__main__":
    sys.exit(main())
