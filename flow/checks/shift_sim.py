import argparse
import re
import sys
from pathlib import Path

from netlist import NetlistError, read_all

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG")
MARGIN = 100              # bits of the pattern beyond the longest chain


class Level:
    def __init__(self, modules, name, arguments):
        self.module = modules[name]
        self.modules = modules
        self.arguments = arguments
        self.parent = {}
        for left, right in self.module.assigns:
            for target, source in zip(self.module.bits(left), self.module.bits(right)):
                self.join(target, source)

        self.pins = []
        self.loads = {}
        self.drivers = {}
        for index, (master, instance, connections) in enumerate(self.module.instances):
            pins = {}
            for pin, expression in connections.items():
                bits = self.module.bits(expression) if expression else []
                if master in modules:
                    names = modules[master].port_bits(pin)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{position}]" for position in reversed(range(len(bits)))]
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{instance}: pin {pin} has {len(bits)} bits, expected {len(names)}")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    pins[name] = net
                    self.loads.setdefault(net, []).append((index, name))
                    if name == "Y":
                        self.drivers[net] = index
            self.pins.append(pins)

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def port(self, name, index):
        return self.find(f"{name}[{index}]" if name in self.module.ranges else name)

    def endpoints(self, net):
        """Scan inputs reached from a net through buffers and inverters, with the inverters counted."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                master, instance, _ = self.module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pins[index].get("Y")
                    if output:
                        pending.append((output, inversions + bool(INVERTER.match(master))))
                elif master in self.modules and pin.startswith(f"{self.arguments.scan_in}["):
                    found.append(("level", index, inversions, int(pin.split("[")[1][:-1])))
            for bit in range(self.width(self.arguments.scan_out)):
                if self.port(self.arguments.scan_out, bit) == net:
                    found.append(("port", bit, inversions))
        return found

    def width(self, port):
        high, low = self.module.ranges.get(port, (0, 0))
        return abs(high - low) + 1

    def trace(self, start, levels):
        """Flop count, inversions and scan output index of the chain that starts at a scan input."""
        net = self.port(self.arguments.scan_in, start)
        flops = []
        inversions = 0
        while True:
            found = self.endpoints(net)
            if len(found) != 1:
                where = f"{self.module.name} {self.arguments.scan_in}[{start}]"
                after = self.module.instances[flops[-1]][1] if flops else "the port"
                described = ", ".join(self.describe(item) for item in found) or "nothing"
                raise NetlistError(f"chain from {where}: after {after} it reaches {described}")
            kind, index, *rest = found[0]
            inversions += rest[0]
            if kind == "port":
                return flops, inversions, index
            if kind == "flop":
                if index in flops:
                    raise NetlistError(f"chain from {self.arguments.scan_in}[{start}] loops at "
                                       f"{self.module.instances[index][1]}")
                flops.append(index)
                inversions += 1
                net = self.pins[index].get("QN")
                if net is None:
                    raise NetlistError(f"{self.module.instances[index][1]}: scan flop without QN")
                continue
            master = self.module.instances[index][0]
            inner_flops, inner_inversions, inner_out = levels[master][rest[1]]
            flops.extend([index] * inner_flops)
            inversions += inner_inversions
            net = self.pins[index][f"{self.arguments.scan_out}[{inner_out}]"]

    def describe(self, item):
        if item[0] == "port":
            return f"{self.arguments.scan_out}[{item[1]}]"
        return self.module.instances[item[1]][1]


def trace_level(modules, name, arguments, levels, report):
    level = Level(modules, name, arguments)
    for master, _, _ in level.module.instances:
        if master in modules and master not in levels:
            trace_level(modules, master, arguments, levels, report)

    chains = {}
    on_chain = set()
    for start in range(level.width(arguments.scan_in)):
        flops, inversions, end = level.trace(start, levels)
        if end != start:
            raise NetlistError(f"chain from {arguments.scan_in}[{start}] of {name} ends at "
                               f"{arguments.scan_out}[{end}]")
        own = [index for index in flops if SCAN_FLOP.match(level.module.instances[index][0])]
        if on_chain & set(own):
            raise NetlistError(f"chain {start} of {name} shares flops with another chain")
        on_chain |= set(own)
        chains[start] = (len(flops), inversions, end)
        report.append(f"{name:<12}{start:>6}{len(flops):>8}{len(own):>8}{inversions:>12}  "
                      f"{'inverted' if inversions % 2 else 'true'}")

    # Spare flops stay off the chains with every input tied until a metal change uses them; the spare-cell
    # check holds them to that.
    scan_flops = [index for index, instance in enumerate(level.module.instances)
                  if SCAN_FLOP.match(instance[0]) and not instance[1].startswith("spare_")]
    missing = [level.module.instances[index][1] for index in scan_flops if index not in on_chain]
    if missing:
        raise NetlistError(f"{len(missing)} scan flops of {name} are on no chain, such as {missing[0]}")

    gates = [index for index, instance in enumerate(level.module.instances) if CLOCK_GATE.match(instance[0])]
    enabled = 0
    for index in gates:
        net = level.pins[index].get("SE")
        inversions = 0
        while net in level.drivers:
            master = level.module.instances[level.drivers[net]][0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inversions += bool(INVERTER.match(master))
            net = level.pins[level.drivers[net]]["A"]
        enabled += net == level.find(arguments.scan_enable) and inversions % 2 == 0
    report.append(f"{name}: {len(scan_flops)} scan flops, all on chains; {len(gates)} clock gates, "
                  f"{enabled} with SE from {arguments.scan_enable}")
    levels[name] = chains


BENCH = """`timescale 1ns/1ps
module shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [15:0] pattern [CHAINS];
  int errors [CHAINS];
  int failed = 0;

  always #5 clock = ~clock;

  {top} dut (
{connections}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = (16'hace1 + 16'(chain * 977)) | 16'd1;
      errors[chain] = 0;
    end

    // SHIFT
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          errors[chain]++;
        end
        pattern[chain] = {{pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]}};
        sent[cycle][chain] = pattern[chain][0];
      end
      scan_in = sent[cycle];
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain],
               CYCLES - LENGTH[chain]);
      failed += errors[chain] != 0;
    end
    if (failed != 0) begin
      $error("FAIL shift: %0d chains do not shift", failed);
    end else begin
      $display("PASS shift: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
"""


def bench(module, arguments, chains):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in arguments.clocks:
            value = "clock"
        elif port == arguments.scan_enable:
            value = "1'b1"
        elif port == arguments.scan_in:
            value = "scan_in"
        elif port == arguments.scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    count = len(chains)
    return BENCH.format(
        chains=count,
        cycles=2 * max(chains[index][0] for index in range(count)) + MARGIN,
        lengths=", ".join(str(chains[index][0]) for index in range(count)),
        inverted=", ".join(f"1'b{chains[index][1] % 2}" for index in range(count)),
        top=module.name,
        connections=",\n".join(connections))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--bench", required=True, help="testbench to write")
    arguments = parser.parse_args()

    report = [f"{'level':<12}{'chain':>6}{'length':>8}{'own':>8}{'inversions':>12}  polarity"]
    levels = {}
    try:
        modules = read_all(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        trace_level(modules, arguments.top, arguments, levels, report)
    except (OSError, NetlistError) as error:
        print("\n".join(report))
        print(f"FAIL shift: {error}")
        return 1
    print("\n".join(report))

    Path(arguments.bench).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.bench).write_text(bench(modules[arguments.top], arguments, levels[arguments.top]))
    print(f"bench for {len(levels[arguments.top])} chains written to {arguments.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
