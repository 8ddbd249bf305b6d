#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
LANES = 4
MARGIN = 64
SEED = 20261

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

# The clock gates' Liberty models are state tables, which read_liberty leaves out.
CLOCK_GATES = """
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1(GATE, CLK, GCLK);
  input GATE, CLK;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class Miss(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise Miss(f"unparsed text '{text[position:match.start()].strip()[:40]}'")
        position = match.end()
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word
    if text[position:].strip():
        raise Miss(f"unparsed text '{text[position:].strip()[:40]}'")


def constant_bits(word):
    size, _, value = word.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise Miss(f"unknown constant {word}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(size) if size else 32
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right


def expression(module, words, position):
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = expression(module, words, position)
            bits += part
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in word:
        return constant_bits(word), position + 1
    if words[position + 1] == "[":
        if words[position + 3] == ":":
            msb, lsb = int(words[position + 2]), int(words[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{word}[{words[position + 2]}]"], position + 4
    return module.bits(word), position + 1


def parse(path, modules):
    words = list(tokens(Path(path).read_text()))
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            declared = words[position + 1:end]
            bounds = None
            if declared and declared[0] == "[":
                bounds = (int(declared[1]), int(declared[3]))
                declared = declared[5:]
            for name in declared:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if word != "wire":
                    module.ports[name] = word
            position = end + 1
        elif word == "assign":
            end = words.index(";", position)
            equals = words.index("=", position)
            left, _ = expression(module, words, position + 1)
            right, _ = expression(module, words, equals + 1)
            if len(left) != len(right):
                raise Miss(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.join(target, source)
            position = end + 1
        elif module is not None:
            master, name = word, words[position + 1]
            position += 2
            if words[position] != "(":
                raise Miss(f"{path}: unparsed statement at {master} {name}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise Miss(f"{path}: unparsed connection in {name}")
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = expression(module, words, position)
                position += 1
            if words[position + 1] != ";":
                raise Miss(f"{path}: unparsed end of instance {name}")
            module.instances.append((master, name, pins))
            position += 2
        else:
            raise Miss(f"{path}: text outside a module at '{word}'")


def instance_pins(modules, master, pins):
    # Bus pins of a submodule instance are split into bits, most significant first.
    if master not in modules:
        return {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
    child = modules[master]
    split = {}
    for pin, nets in pins.items():
        names = child.bits(pin)
        if len(names) != len(nets):
            raise Miss(f"{master} pin {pin}: {len(nets)} bits connected, {len(names)} declared")
        split.update(zip(names, nets))
    return split


# CHAINS
class Design:
    def __init__(self, module, modules, lane_chains=None):
        self.module = module
        self.lane_chains = lane_chains or {}
        self.loads = {}
        self.flops = set()
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, net in instance_pins(modules, master, pins).items():
                if pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT")):
                    self.loads.setdefault(module.find(net), []).append((index, pin))
            if master.startswith("sg13g2_sdf"):
                self.flops.add(index)
        self.outputs = {module.find(net): net for net in module.bits("scan_out")}
        self.modules = modules

    def output_net(self, index, pin):
        master, name, pins = self.module.instances[index]
        split = instance_pins(self.modules, master, pins)
        if pin not in split:
            raise Miss(f"{name} ({master}) has no {pin} connected")
        return self.module.find(split[pin])

    def next_stops(self, net):
        # From a net through buffers, inverters and AND gates to every scan input, lockup latch or scan output it
        # reaches. An AND gate on the chain is held open by a test control in shift, which the simulation shows.
        stops = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                stops.append(("port", self.outputs[net], inverted))
            for index, pin in self.loads.get(net, []):
                master = self.module.instances[index][0]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    stops.append(("flop", index, inverted))
                elif master.startswith("sg13g2_dll") and pin == "D":
                    stops.append(("latch", index, inverted))
                elif master == "demod_lane" and pin.startswith("scan_in["):
                    stops.append(("lane", (index, pin), inverted))
                elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A" or \
                        re.match(r"sg13g2_and2_", master) and pin in ("A", "B"):
                    frontier.append((self.output_net(index, "X"), inverted))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    frontier.append((self.output_net(index, "Y"), not inverted))
        return stops

    def trace(self, start):
        net = self.module.find(start)
        length = 0
        latches = 0
        inverted = False
        visited = set()
        lanes = []
        first = last = None
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = ", ".join(str(self.describe(stop)) for stop in stops[:4]) or "nothing"
                raise Miss(f"chain from {start}: net {net} after {length} flops reaches {where}")
            kind, what, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                return {"length": length, "latches": latches, "inverted": inverted, "lanes": lanes,
                        "out": what, "first": first, "last": last, "flops": visited}
            if what in visited:
                raise Miss(f"chain from {start} loops back to {self.describe(stops[0])} after {length} flops")
            visited.add(what)
            if kind == "flop":
                length += 1
                first = first or self.module.instances[what][1]
                last = self.module.instances[what][1]
                net = self.output_net(what, "Q")
            elif kind == "latch":
                latches += 1
                net = self.output_net(what, "Q")
            else:
                index, pin = what
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                lane = self.module.instances[index][1]
                hop = self.lane_chains[chain]
                length += hop["length"]
                inverted ^= hop["inverted"]
                lanes.append((lane, chain))
                net = self.output_net(index, f"scan_out[{chain}]")

    def describe(self, stop):
        kind, what, _ = stop
        if kind == "flop" or kind == "latch":
            return f"{kind} {self.module.instances[what][1]}"
        if kind == "lane":
            return f"{self.module.instances[what[0]][1]}/{what[1]}"
        return f"port {what}"


def chains(design, label):
    found = {}
    on_chain = set()
    for chain in range(CHAINS):
        result = design.trace(f"scan_in[{chain}]")
        if result["out"] != f"scan_out[{chain}]":
            raise Miss(f"{label} chain {chain}: scan_in[{chain}] reaches {result['out']}")
        found[chain] = result
        on_chain |= result["flops"]
    off = len(design.flops - {index for index in on_chain if index in design.flops})
    if off:
        names = sorted(design.module.instances[index][1] for index in design.flops if index not in on_chain)
        raise Miss(f"{label}: {off} of {len(design.flops)} scan flops are on no chain, such as {names[:3]}")
    return found


# SIMULATION
def testbench(module, level, cycles, path):
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out"):
            continue
        if direction == "output":
            connections.append(f".{port}()")
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            connections.append(f".{port}('1)")
        elif (level == "lane" and port in ("core_clk", "ring_clk")) or (level == "top" and port == "scan_clk"):
            connections.append(f".{port}(clock)")
        else:
            connections.append(f".{port}('0)")
    connections += [".scan_in(scan_in)", ".scan_out(scan_out)"]
    joined = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_tb;
  logic clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {module.name} dut (
    {joined}
  );

  // Each bit is driven while the clock is low and scan_out is sampled before the next rising edge, so a bit
  // shows after exactly as many edges as the chain has flops.
  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5;
      $fwrite(file, "%b\\n", scan_out);
      #5 clock = 1'b1;
      #10 clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
""")


def simulate(args, level, netlists, module, found, folder):
    longest = max(result["length"] for result in found.values())
    cycles = longest + MARGIN
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    (folder / "pattern.mem").write_text(
        "".join("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n" for bits in pattern))
    testbench(module, level, cycles, folder / "scan_tb.sv")

    cells = folder / "cells.v"
    sram = folder / "sram.v"
    script = (f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}; "
              f"read_liberty -lib {args.sram_liberty}; write_verilog -noattr -blackboxes {sram}")
    run(["yosys", "-q", "-p", script], folder, "yosys")
    text = cells.read_text() + sram.read_text()
    for gate in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        text = re.sub(rf"module {gate}\b.*?endmodule\n", "", text, flags=re.S)
    text = text.replace("(* blackbox *)", "")
    cells.write_text(text + CLOCK_GATES)

    # Verilator refuses an instance named like a net, which the stitched netlists have (a lockup latch's tie
    # cell and its net), so the simulated copies give every instance a suffix.
    copies = []
    for number, netlist in enumerate(netlists):
        copy = folder / f"netlist_{number}.v"
        text = Path(netlist).read_text()
        copy.write_text(re.sub(r"(?m)^(\s*(?!module\b)[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()",
                               lambda match: match.group(1) + match.group(2) + "__cell" + match.group(3), text))
        copies.append(copy.name)

    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--top-module", "scan_tb", "-Mdir", "obj",
         str(cells), *copies, "scan_tb.sv"], folder, "verilator")
    run(["obj/Vscan_tb", "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"], folder, "simulation")

    samples = (folder / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        raise Miss(f"simulation wrote {len(samples)} samples, {cycles} expected")
    outputs = [[int(word[CHAINS - 1 - chain]) if word[CHAINS - 1 - chain] in "01" else None
                for chain in range(CHAINS)] for word in samples]
    measured = {}
    for chain, result in found.items():
        flip = 1 if result["inverted"] else 0
        lags = [lag for lag in range(1, cycles - MARGIN + 1)
                if all(outputs[t][chain] == pattern[t - lag][chain] ^ flip for t in range(lag, cycles))]
        measured[chain] = lags
    return measured


def run(command, folder, label):
    with open(folder / f"{label}.log", "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, "TMPDIR": "/tmp"}).returncode
    if status:
        raise Miss(f"{label} failed with exit {status}, see {folder / (label + '.log')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    label = f"scan {args.level}"

    try:
        netlists = [args.lane] if args.level == "lane" else [args.lane, args.top]
        for netlist in netlists:
            if not netlist or not Path(netlist).is_file():
                raise Miss(f"netlist {netlist} is missing")
        modules = {}
        for netlist in netlists:
            parse(netlist, modules)
        if "demod_lane" not in modules:
            raise Miss(f"no module demod_lane in {args.lane}")

        # STRUCTURE
        lane_chains = chains(Design(modules["demod_lane"], modules), "lane")
        if args.level == "lane":
            found = lane_chains
            top = modules["demod_lane"]
        else:
            if "demod_top" not in modules:
                raise Miss(f"no module demod_top in {args.top}")
            top = modules["demod_top"]
            found = chains(Design(top, modules, lane_chains), "top")
            used = set()
            for chain, result in found.items():
                lanes = sorted(lane for lane, _ in result["lanes"])
                if lanes != [f"u_lane{index}" for index in range(LANES)]:
                    raise Miss(f"top chain {chain} passes through {result['lanes']}, one chain of every lane expected")
                if result["length"] == sum(lane_chains[hop]["length"] for _, hop in result["lanes"]):
                    raise Miss(f"top chain {chain} holds no top register")
                used |= set(result["lanes"])
            if len(used) != CHAINS * LANES:
                raise Miss(f"the top chains use {len(used)} lane chains, {CHAINS * LANES} expected")

        for chain, result in sorted(found.items()):
            hops = " ".join(f"{lane}:{hop}" for lane, hop in result["lanes"])
            own = result["length"] - sum(lane_chains[hop]["length"] for _, hop in result["lanes"])
            print(f"      {args.level} chain {chain}: {result['length']} flops ({own} at this level), "
                  f"{result['latches']} lockup latches{', inverted' if result['inverted'] else ''}"
                  f"{', through lane chains ' + hops if hops else ''}")

        # SHIFT
        folder = Path(args.out).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        measured = simulate(args, args.level, netlists, top, found, folder)
        failed = False
        for chain, result in sorted(found.items()):
            lags = measured[chain]
            if lags == [result["length"]]:
                print(f"pass  {label} chain {chain}: the pattern reaches scan_out[{chain}] after exactly "
                      f"{result['length']} clocks")
            else:
                print(f"FAIL  {label} chain {chain}: {result['length']} flops traced, the pattern shows after "
                      f"{lags or 'no'} clocks")
                failed = True
        if failed:
            raise Miss("a chain did not shift its pattern")
    except (Miss, ValueError, IndexError, KeyError, OSError) as miss:
        kind = "" if isinstance(miss, Miss) else f"{type(miss).__name__}: "
        print(f"FAIL  {label}: {kind}{miss}")
        print(f"{label}: FAIL")
        return 1
    print(f"{label}: PASS ({CHAINS} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
