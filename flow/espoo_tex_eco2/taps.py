#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry the signals which the ECO taps, by simulating the netlist's
logic between registers on random register states and comparing every net with the function that the RTL gives
each signal."""
import argparse
import csv
import gzip
import re
import sys

import numpy as np

WORDS = 64
RANDOM_SEED = 7

# CELL FUNCTIONS


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)\s*\{", text):
            name = re.sub(r"_ASAP7_75t_\w+$", "", cell_match.group(1))
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body) is not None
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = None if sequential or not function else function.group(1)
            functions.setdefault(name, outputs)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z]\w*)\b", r"pins['\1']", expression)


# NETLIST


def read_netlist(path):
    text = open(path).read()
    module = text[text.find("module "):]
    statements = module.split(";")
    instances = []
    for statement in statements:
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", module)
    return instances, [(left.strip().lstrip("\\"), right.strip().lstrip("\\")) for left, right in assigns]


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


# SIMULATION


class Simulation:
    def __init__(self, instances, assigns, functions):
        self.values = {}
        self.random = np.random.default_rng(RANDOM_SEED)
        self.drivers = {}
        self.registers = {}
        self.instances = instances
        self.functions = functions
        self.fanout = {}
        for index, (cell, name, pins) in enumerate(instances):
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            outputs = functions.get(base, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (index, pin)
                else:
                    self.fanout[net] = self.fanout.get(net, 0) + 1
            if base.startswith(("SDF", "DFF", "ASYNC_DFF")):
                self.registers[register_name(name)] = pins
        self.assigns = dict(assigns)

    def free(self, probability=0.5):
        return np.packbits(self.random.random(WORDS * 64) < probability).view(np.uint64)

    def set_register(self, name, q_value):
        pins = self.registers[name]
        if "QN" in pins:
            self.values[pins["QN"]] = ~q_value
        if "Q" in pins:
            self.values[pins["Q"]] = q_value

    def register(self, name):
        if name not in self.registers:
            raise KeyError(f"register {name} is not in the netlist")
        pins = self.registers[name]
        if "Q" in pins:
            return self.net(pins["Q"])
        return ~self.net(pins["QN"])

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.drivers:
                self.values[current] = self.free()
                stack.pop()
                continue
            index, pin = self.drivers[current]
            cell, name, pins = self.instances[index]
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            function = self.functions[base][pin]
            if function is None:
                self.values[current] = self.free()
                stack.pop()
                continue
            inputs = {name: net for name, net in pins.items() if name not in self.functions[base]}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            local = {name: self.values[net] for name, net in inputs.items()}
            self.values[current] = eval(python_expression(function), {}, {"pins": local})
            stack.pop()
        return self.values[net]


# TARGETS
# The RTL's functions of the tapped signals, from the register values (hit_counters, control_sync, ahb_slave).


def targets(simulation):
    counters = "u_control.u_counters"
    count = []
    for index in range(4):
        bits = []
        for bit in range(32):
            value = simulation.free(0.97)
            simulation.set_register(f"{counters}.g_counter[{index}].count[{bit}]", value)
            bits.append(value)
        count.append(bits)

    def register(name):
        value = simulation.free()
        simulation.set_register(name, value)
        return value

    l0_hit = register(f"{counters}.l0_hit_event")
    request = register(f"{counters}.request_event")
    l1_hit = [register(f"{counters}.l1_hit_event[{bit}]") for bit in range(3)]
    l1_miss = [register(f"{counters}.l1_miss_event[{bit}]") for bit in range(3)]
    counter_request = register("u_control.u_counter_request_sync.stage2")
    acknowledge = register(f"{counters}.counter_acknowledge")
    fabric_running = register("u_control.u_fabric_reset_sync.stage2")
    operation_bits = [register(f"u_control.u_ahb.counter_operation[{bit}]") for bit in range(2)]
    index_bits = [register(f"u_control.u_ahb.counter_index[{bit}]") for bit in range(2)]
    count_enable = register("u_control.u_control_sync.stage2[2]")
    core_running = register("u_reset_sync.stage2")
    read_source = [register(f"u_control.u_ahb.read_source[{bit}]") for bit in range(2)]

    operation = counter_request & ~acknowledge & fabric_running
    write = operation & operation_bits[0] & ~operation_bits[1]
    clear = operation & ~operation_bits[0] & operation_bits[1]
    result = {
        "count_enable": count_enable,
        "clear": clear,
        "core_running": core_running,
        "status_select": read_source[1] & ~read_source[0],
    }
    increments = [[l0_hit], l1_hit, l1_miss, [request]]
    for index in range(4):
        match_index = (index_bits[0] if index & 1 else ~index_bits[0]) & (index_bits[1] if index & 2 else ~index_bits[1])
        result[f"load{index}"] = write & match_index

        # Ripple carry of count + increment, into bits 30 and 31 and out of bit 31
        carry = np.zeros_like(count_enable)
        for bit in range(32):
            if bit in (30, 31):
                result[f"carry_into{bit}_{index}"] = carry
                result[f"count{bit}_{index}"] = count[index][bit]
            a = count[index][bit]
            b = increments[index][bit] if bit < len(increments[index]) else np.zeros_like(a)
            carry = (a & b) | (carry & (a ^ b))
        result[f"carry{index}"] = carry
    for bit in range(2):
        result[f"read_source{bit}"] = read_source[bit]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port whose driver is listed too")
    parser.add_argument("--expect", help="taps that the patch uses: signal, net and polarity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    unknown = sorted({re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell, _, _ in instances} - set(functions)
                     - {"l1_bank", "fakeram_256x64", "fakeregfile_64x64"})
    if unknown:
        sys.exit(f"taps: no function for the cells {', '.join(unknown)}")
    simulation = Simulation(instances, assigns, functions)
    wanted = targets(simulation)

    # Every driven net is evaluated, and compared with each target and its complement.
    rows = []
    for net in list(simulation.drivers):
        value = simulation.net(net)
        for signal, target in wanted.items():
            for polarity, compare in (("true", target), ("inverted", ~target)):
                if np.array_equal(value, compare):
                    index, pin = simulation.drivers[net]
                    cell, name, _ = instances[index]
                    rows.append([signal, net, polarity, f"{name}/{pin}", cell, simulation.fanout.get(net, 0)])
    for port in args.port:
        driver = simulation.drivers.get(port) or simulation.drivers.get(simulation.assigns.get(port, ""))
        if driver is None:
            sys.exit(f"taps: port {port} has no driver")
        cell, name, _ = instances[driver[0]]
        rows.append([f"port {port}", port, "true", f"{name}/{driver[1]}", cell, 0])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["signal", "net", "polarity", "driver", "cell", "fanout"])
        writer.writerows(sorted(rows))
    for signal in wanted:
        found = [row for row in rows if row[0] == signal]
        print(f"{signal:16s} {len(found):3d} nets" + ("" if found else "  not kept by synthesis"))

    # A tap that the patch uses must carry its signal, in its polarity
    if args.expect:
        failed = 0
        for expected in csv.DictReader(open(args.expect)):
            match = [row for row in rows if row[0] == expected["signal"] and row[1] == expected["net"]]
            if not match or match[0][2] != expected["polarity"]:
                seen = f"{match[0][2]} polarity" if match else "another function"
                print(f"FAIL taps: {expected['net']} is not {expected['signal']} ({expected['polarity']}) but {seen}")
                failed += 1
            else:
                print(f"PASS taps: {expected['net']} carries {expected['signal']} ({expected['polarity']})")
        if failed:
            sys.exit(1)


if __name__ == "__main__":
    main()
