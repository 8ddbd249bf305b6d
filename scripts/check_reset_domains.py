#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

RESET_PORTS = ["adc_rst_n", "core_rst_n", "ring_rst_n"]

# Crossings that are safe by design. An entry takes the sampling registers, or the source registers, that its
# pattern matches out of the judgement for one reset, but only where its qualifier, the register on which the
# reason rests, is the single register outside that reset which samples a signal that the reset clears. An entry
# that takes nothing fails the check.
EXCEPTIONS = [
    {
        "reset": "ring_rst_n",
        "samplers": r"(u_regs|u_lane\d\.u_regs)\.u_node\.(header|data|req_header|req_data)",
        "qualifier": r"\1.u_node.ring_up",
        "reason": "The core side copies these registers only on a request toggle that passes two core_clk stages, "
                  "while ring_up, one stage behind the ring reset's synchroniser, masks every request from the "
                  "second core_clk edge after that reset falls, so a load that the reset cuts is never taken.",
    },
    {
        "reset": "core_rst_n",
        "samplers": r"(u_regs|u_lane\d\.u_regs)\.(u_node\.rdata_hold|reg_rdata)",
        "qualifier": r"\1.u_node.core_up",
        "reason": "The ring side loads read data only on an acknowledge toggle that passes two ring_clk stages, "
                  "while core_up, one stage behind the core reset's synchroniser, masks every acknowledge from the "
                  "second ring_clk edge after that reset falls, so a load that the reset cuts is never taken.",
    },
    {
        "reset": "adc_rst_n",
        "samplers": r"u_buffer\.u_sbuf\d\.u_macro port A",
        "qualifier": "u_resets.u_sync_buffer_read.meta",
        "reason": "A write that the ADC reset cuts can misplace one word, but the synchronised reset clears the "
                  "read side, staging and window before a word read at or after that write can reach a lane, and "
                  "after the release only words written anew are read.",
    },
    {
        "reset": "adc_rst_n",
        "sources": r"u_buffer\.(write_gray|drop_gray)",
        "qualifier": "u_resets.u_sync_buffer_read.meta",
        "reason": "The ADC reset can change several Gray bits at once, but the read side compares them only one "
                  "register after their synchronisers, and its synchronised copy of the reset clears that register "
                  "in the cycle in which a mixed value can first arrive.",
    },
]

# Flip-flop pins by role
FLOP_PINS = {
    "$dff": ({"D"}, set()),
    "$dffe": ({"D", "EN"}, set()),
    "$sdff": ({"D", "SRST"}, set()),
    "$sdffe": ({"D", "EN", "SRST"}, set()),
    "$sdffce": ({"D", "EN", "SRST"}, set()),
    "$adff": ({"D"}, {"ARST"}),
    "$adffe": ({"D", "EN"}, {"ARST"}),
    "$aldff": ({"D"}, {"ALOAD", "AD"}),
    "$aldffe": ({"D", "EN"}, {"ALOAD", "AD"}),
    "$dffsr": ({"D"}, {"SET", "CLR"}),
    "$dffsre": ({"D", "EN"}, {"SET", "CLR"}),
}
PER_BIT_PINS = {"D", "AD", "SET", "CLR"}
SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp_\d+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
BITWISE_CELLS = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


class CheckError(Exception):
    pass


def elaborate(args, json_path):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys not found")
    for path in (args.liberty, args.sram_liberty):
        if not os.path.isfile(path):
            raise CheckError(f"missing liberty file {path}")
    rtl = args.rtl
    sources = [os.path.join(rtl, "demod_pkg.sv")]
    for folder in ("lib", "lane", "top"):
        directory = os.path.join(rtl, folder)
        if not os.path.isdir(directory):
            raise CheckError(f"missing RTL folder {directory}")
        sources += [os.path.join(directory, name) for name in os.listdir(directory) if name.endswith(".sv")]
    sources = [sources[0]] + sorted(sources[1:])
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing RTL file {path}")

    # proc without ROM inference and memory_map leave every register as a flip-flop cell of its own, with its
    # asynchronous reset or load still on its own pin.
    script = "; ".join([
        f"read_liberty -lib {args.liberty}",
        f"read_liberty -lib {args.sram_liberty}",
        f"read_slang --top {args.top} --single-unit --ignore-timing --ignore-assertions -I{rtl} " + " ".join(sources),
        "proc -norom",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "stat",
        f"write_json {json_path}",
    ])
    log = os.path.join(args.out, "yosys.log")
    result = subprocess.run([yosys, "-q", "-l", log, "-p", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed (exit {result.returncode}), see {log}:\n{result.stdout[-2000:]}")
    if not os.path.isfile(json_path):
        raise CheckError(f"yosys wrote no {json_path}")


class Design:
    def __init__(self, path, top):
        with open(path) as handle:
            data = json.load(handle)
        if top not in data.get("modules", {}):
            raise CheckError(f"module {top} not in {path}")
        self.library = data["modules"]
        self.module = data["modules"][top]
        self.next_node = 1 + max((bit for net in self.module["netnames"].values() for bit in net["bits"]
                                  if isinstance(bit, int)), default=0)
        self.fanin = {}         # node -> combinational predecessors
        self.fanout = {}        # node -> combinational successors
        self.origin = {}        # node -> what drives it when not combinational
        self.readers = {}       # node -> [(element, pin, index)]
        self.elements = []      # sequential elements
        self.names = self.bit_names()
        self.build()

    def bit_names(self):
        names = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                index = offset + (width - 1 - position if upto else position)
                label = f"{name}[{index}]" if width > 1 else name
                names.setdefault(bit, []).append((name, label))
        return names

    def new_node(self):
        node = self.next_node
        self.next_node += 1
        return node

    def edge(self, source, target):
        if not isinstance(source, int):
            return
        self.fanin.setdefault(target, []).append(source)
        self.fanout.setdefault(source, []).append(target)

    def drive(self, node, what):
        if not isinstance(node, int):
            raise CheckError(f"{what} drives a constant")
        if node in self.origin or node in self.fanin:
            raise CheckError(f"net bit {node} has more than one driver ({what})")
        self.origin[node] = what

    def read(self, node, element, pin, index):
        if isinstance(node, int):
            self.readers.setdefault(node, []).append((element, pin, index))

    def directions(self, cell):
        directions = cell.get("port_directions")
        if directions:
            return directions
        definition = self.library.get(cell["type"])
        if definition is None:
            raise CheckError(f"no port directions for cell type {cell['type']}")
        return {port: value["direction"] for port, value in definition["ports"].items()}

    def build(self):
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, index))

        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in FLOP_PINS:
                self.add_flop(name, cell)
            elif kind.startswith("$") and (kind.startswith("$mem") or "latch" in kind or kind in ("$ff", "$sr")):
                raise CheckError(f"unhandled sequential cell {name} of type {kind}")
            elif CLOCK_GATE_CELL.match(kind):
                element = self.add_element(name, "clock gate", name)
                element["clock"] = [pins["CLK"][0]]
                element["outputs"] = [pins["GCLK"][0]]
                for pin in ("GATE", "SCE", "CLK"):
                    self.read(pins[pin][0], element, pin, 0)
                self.drive(pins["GCLK"][0], ("gclk", element))
            elif SRAM_CELL.match(kind):
                self.add_sram(name, cell)
            elif kind.startswith("$") or (kind.startswith("sg13g2_") and not SEQUENTIAL_CELL.match(kind)):
                self.add_logic(name, cell)
            else:
                raise CheckError(f"unhandled cell {name} of type {kind}")

    def add_element(self, name, kind, label):
        element = {"id": len(self.elements), "cell": name, "kind": kind, "label": label, "async": [], "mask": 0,
                   "clock": [], "outputs": []}
        self.elements.append(element)
        return element

    def add_sram(self, name, cell):
        # Each port samples on its own clock. Both ports share the read data, whose readers decide
        # whether a disturbed write matters.
        pins = cell["connections"]
        directions = self.directions(cell)
        outputs = [bit for pin, direction in directions.items() if direction == "output" for bit in pins.get(pin, [])]
        for port in ("A", "B"):
            element = self.add_element(name, "SRAM", f"{name} port {port}")
            element["outputs"] = [bit for bit in outputs if isinstance(bit, int)]
            for pin, direction in directions.items():
                if direction != "input" or not pin.startswith(port + "_"):
                    continue
                for index, bit in enumerate(pins.get(pin, [])):
                    if pin == f"{port}_CLK":
                        element["clock"].append(bit)
                    self.read(bit, element, pin, index)
        for bit in outputs:
            if isinstance(bit, int):
                self.drive(bit, ("sram", element))
        unassigned = [pin for pin, direction in directions.items()
                      if direction == "input" and pin[:2] not in ("A_", "B_")]
        if unassigned:
            raise CheckError(f"SRAM {name} has inputs of no port: {', '.join(unassigned)}")

    def flop_label(self, cell_name, bit):
        # Slang names a register's cell after the register; a memory's words keep their own wire names
        candidates = self.names.get(bit, [])
        register = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
        for name, label in sorted(candidates, key=lambda item: (item[0] != register, len(item[0]))):
            return name, label
        return cell_name, f"{cell_name}[{bit}]"

    def add_flop(self, name, cell):
        data_pins, async_pins = FLOP_PINS[cell["type"]]
        pins = cell["connections"]
        for index, q in enumerate(pins["Q"]):
            register, label = self.flop_label(name, q)
            element = self.add_element(name, "flop", label)
            element["register"] = register
            element["clock"] = [pins["CLK"][0]]
            element["outputs"] = [q]
            self.read(pins["CLK"][0], element, "CLK", 0)
            for pin in sorted(data_pins | async_pins):
                bit = pins[pin][index] if pin in PER_BIT_PINS else pins[pin][0]
                self.read(bit, element, pin, index)
                if pin in async_pins and isinstance(bit, int):
                    element["async"].append(bit)
            self.drive(q, ("flop", element))

    def add_logic(self, name, cell):
        directions = self.directions(cell)
        pins = cell["connections"]
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        kind = cell["type"]
        parameters = cell.get("parameters", {})

        if kind in BITWISE_CELLS:
            signed = int(parameters.get("A_SIGNED", "0") or "0", 2) == 1
            for index, y in enumerate(pins["Y"]):
                self.drive(y, ("logic", name))
                for pin in inputs:
                    bits = pins[pin]
                    if pin == "S" and kind == "$mux":
                        self.edge(bits[0], y)
                    elif index < len(bits):
                        self.edge(bits[index], y)
                    elif signed and bits:
                        self.edge(bits[-1], y)
            return

        if kind == "$pmux":
            width = len(pins["Y"])
            for index, y in enumerate(pins["Y"]):
                self.drive(y, ("logic", name))
                self.edge(pins["A"][index], y)
                for case in range(len(pins["S"])):
                    self.edge(pins["B"][case * width + index], y)
                for bit in pins["S"]:
                    self.edge(bit, y)
            return

        hub = self.new_node()
        for pin in inputs:
            for bit in pins[pin]:
                self.edge(bit, hub)
        for pin in outputs:
            for bit in pins[pin]:
                self.drive(bit, ("logic", name))
                self.edge(hub, bit)


def reset_masks(design):
    ports = design.module["ports"]
    masks = {}
    for index, name in enumerate(RESET_PORTS):
        if name not in ports or ports[name]["direction"] != "input" or len(ports[name]["bits"]) != 1:
            raise CheckError(f"reset port {name} not found as a one-bit input of the top")
        masks[name] = 1 << index
    return masks


def mask_names(mask):
    return [name for index, name in enumerate(RESET_PORTS) if mask & (1 << index)]


def async_reach(design, masks):
    # Which resets change each node at once: combinationally, or through an asynchronous clear, set or load.
    reach = {}
    active = set()

    def visit(root):
        stack = [(root, False)]
        while stack:
            node, expanded = stack.pop()
            if node in reach and not expanded:
                continue
            origin = design.origin.get(node)
            if origin is None or origin[0] == "logic":
                predecessors = design.fanin.get(node, [])
            elif origin[0] == "port":
                reach[node] = masks.get(origin[1], 0)
                continue
            elif origin[0] == "flop":
                predecessors = origin[1]["async"]
            elif origin[0] == "gclk":
                predecessors = origin[1]["clock"]
            else:
                reach[node] = 0
                continue
            if expanded:
                value = 0
                for other in predecessors:
                    value |= reach[other]
                reach[node] = value
                active.discard(node)
                continue
            if node in active:
                raise CheckError(f"combinational or asynchronous loop through {describe(design, node)}")
            active.add(node)
            stack.append((node, True))
            for other in predecessors:
                if other not in reach:
                    stack.append((other, False))

    nodes = set(design.origin) | set(design.fanin)
    for node in nodes:
        if node not in reach:
            visit(node)
    return reach


def describe(design, node):
    names = design.names.get(node)
    return names[0][1] if names else f"net bit {node}"


def reader_masks(design, reach, all_mask):
    # For an element without reset: the resets that clear every register that reads it, directly or through
    # further elements without reset. Its contents after such a reset are then as arbitrary as at power-up.
    # Also whether any register reads it at all.
    for element in design.elements:
        element["mask"] = 0
        for bit in element["async"]:
            element["mask"] |= reach[bit]
    plain = [element for element in design.elements if element["mask"] == 0]
    inner = {element["id"]: (all_mask, False) for element in plain}

    def element_value(element):
        return (element["mask"], True) if element["mask"] else inner[element["id"]]

    for _ in range(1000):
        memo = {}

        def node_value(root):
            stack = [(root, False)]
            while stack:
                node, expanded = stack.pop()
                if node in memo and not expanded:
                    continue
                successors = design.fanout.get(node, [])
                if expanded:
                    mask, read = all_mask, False
                    values = [element_value(element) for element, _pin, _index in design.readers.get(node, [])]
                    values += [memo[other] for other in successors]
                    for other_mask, other_read in values:
                        mask &= other_mask
                        read |= other_read
                    memo[node] = (mask, read)
                    continue
                memo[node] = (all_mask, False)
                stack.append((node, True))
                for other in successors:
                    if other not in memo:
                        stack.append((other, False))
            return memo[root]

        changed = False
        for element in plain:
            mask, read = inner[element["id"]]
            for bit in element["outputs"]:
                other_mask, other_read = node_value(bit)
                mask &= other_mask
                read |= other_read
            if (mask, read) != inner[element["id"]]:
                inner[element["id"]] = (mask, read)
                changed = True
        if not changed:
            return inner
    raise CheckError("reader masks did not settle")


def sampled_sources(design, reach, root, need):
    # Reset-cleared sources in the combinational cone of a sampled pin, pruned to the resets in need
    found = {}
    seen = set()
    stack = [root] if isinstance(root, int) and reach.get(root, 0) & need else []
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        origin = design.origin.get(node)
        if origin is not None and origin[0] in ("port", "flop"):
            found[node] = reach[node] & need
            continue
        for other in design.fanin.get(node, []):
            if reach.get(other, 0) & need:
                stack.append(other)
    return found


def analyse(design, masks):
    all_mask = (1 << len(RESET_PORTS)) - 1
    reach = async_reach(design, masks)
    inner = reader_masks(design, reach, all_mask)

    # Sampled pins
    for element in design.elements:
        element["sampled"] = []
    for node, entries in design.readers.items():
        for element, pin, _index in entries:
            if element["kind"] == "flop" and pin in ("D", "EN", "SRST"):
                element["sampled"].append((node, pin))
            elif element["kind"] == "clock gate" and pin in ("GATE", "SCE"):
                element["sampled"].append((node, pin))
            elif element["kind"] == "SRAM" and node not in element["clock"]:
                element["sampled"].append((node, pin))

    # Clocks that a reset reaches
    clock_faults = []
    for element in design.elements:
        for node in element["clock"]:
            if isinstance(node, int) and reach.get(node, 0):
                clock_faults.append((element["label"], mask_names(reach[node])))

    # Every sample of a signal that a reset of another domain changes at once
    crossings = {}   # (source node, reset) -> {element id: (element, pins, absorbed)}
    for element in design.elements:
        need = all_mask & ~element["mask"]
        if not need or not element["sampled"]:
            continue
        pins_by_source = {}
        for node, pin in element["sampled"]:
            for source, resets in sampled_sources(design, reach, node, need).items():
                entry = pins_by_source.setdefault(source, [0, set()])
                entry[0] |= resets
                entry[1].add(pin)
        for source, (resets, pins) in pins_by_source.items():
            for index, reset in enumerate(RESET_PORTS):
                bit = 1 << index
                if resets & bit:
                    absorbed = None
                    if element["mask"] == 0 and inner[element["id"]][0] & bit:
                        absorbed = "registers" if inner[element["id"]][1] else "unread"
                    crossings.setdefault((source, reset), {})[element["id"]] = (element, pins, absorbed)
    return clock_faults, crossings


def source_name(design, node):
    origin = design.origin[node]
    if origin[0] == "port":
        return origin[1]
    return origin[1]["register"]


def register_of(element):
    return element.get("register", element["label"])


def sampler_label(element, pins):
    if element["kind"] == "SRAM":
        return element["label"] + " (" + ", ".join(sorted(pins)) + ")"
    if element["kind"] == "clock gate":
        return element["label"] + " (clock gate)"
    return element["label"]


def matching_exception(reset, key, name, resolvers, unfounded):
    for entry in EXCEPTIONS:
        if entry["reset"] != reset or key not in entry:
            continue
        match = re.fullmatch(entry[key], name)
        if match is None:
            continue
        qualifier = match.expand(entry["qualifier"])
        if qualifier in resolvers[reset]:
            entry["used"] = True
            return entry
        unfounded.setdefault(id(entry), (entry, set()))[1].add(qualifier)
    return None


def judge(design, crossings):
    groups = {}     # (reset, source register) -> group
    for (source, reset), samplers in crossings.items():
        register = source_name(design, source)
        group = groups.setdefault((reset, register), {
            "reset": reset, "register": register, "bits": {}, "raw": {}, "samplers": {}, "absorbed": 0,
            "unread": 0, "excepted": {}, "verdict": None, "exception": None})
        group["bits"][source] = set()
        for element, pins, absorbed in samplers.values():
            if absorbed:
                group["absorbed"] += 1
                group["unread"] += absorbed == "unread"
                continue
            group["raw"][element["id"]] = (element, pins)
            group["bits"][source].add(element["id"])

    # Registers that alone resolve a signal of a reset, before any exception
    resolvers = {reset: set() for reset in RESET_PORTS}
    for group in groups.values():
        if len(group["raw"]) == 1:
            element, _pins = next(iter(group["raw"].values()))
            resolvers[group["reset"]].add(register_of(element))

    # A signal that a reset clears at once may reach one element outside that reset, which alone resolves it.
    # Reaching two or more lets them decide apart, whether through one bit or through several bits of a register.
    unfounded = {}
    for group in groups.values():
        for element_id, (element, pins) in group["raw"].items():
            entry = matching_exception(group["reset"], "samplers", register_of(element), resolvers, unfounded)
            if entry is not None:
                group["excepted"][element_id] = entry
            else:
                group["samplers"].setdefault(element_id, (element, set()))[1].update(pins)
        count = len(group["samplers"])
        most = max(len(samplers & group["samplers"].keys()) for samplers in group["bits"].values())
        if count == 0:
            group["verdict"] = "excepted" if group["excepted"] else "inside"
        elif count == 1:
            group["verdict"] = "synchronised"
        else:
            group["verdict"] = "fault" if most > 1 else "bits apart"
            entry = matching_exception(group["reset"], "sources", group["register"], resolvers, unfounded)
            if entry is not None:
                group["exception"] = entry
                group["verdict"] = "excepted"

    # One register outside the reset whose bits each synchronise a different signal of that reset
    takers = {}
    for group in groups.values():
        if group["verdict"] != "synchronised":
            continue
        element, pins = next(iter(group["samplers"].values()))
        takers.setdefault((group["reset"], register_of(element)), []).append((group, element, pins))
    taken_apart = []
    for (reset, register), members in sorted(takers.items()):
        if len({element["id"] for _group, element, _pins in members}) > 1:
            for group, _element, _pins in members:
                group["verdict"] = "taken apart"
            taken_apart.append({"reset": reset, "register": register, "members": members})
    return list(groups.values()), taken_apart, list(unfounded.values())


def fold(label):
    return re.sub(r"u_lane\d", "u_lane*", label)


def sampler_summary(samplers):
    scopes = {}
    for element, pins in samplers:
        scopes.setdefault(fold(register_of(element)), []).append(sampler_label(element, pins))
    lines = []
    for scope, labels in sorted(scopes.items()):
        more = ", ..." if len(labels) > 3 else ""
        lines.append(f"    {len(labels):4d} {scope}: {', '.join(labels[:3])}{more}")
    return lines


def write_report(args, design, clock_faults, groups, taken_apart, unfounded, seconds):
    flops = [element for element in design.elements if element["kind"] == "flop"]
    domains = {}
    for element in flops:
        key = "+".join(mask_names(element["mask"])) or "none"
        domains[key] = domains.get(key, 0) + 1
    faults = [group for group in groups if group["verdict"] in ("fault", "bits apart")]
    count = {verdict: sum(1 for group in groups if group["verdict"] == verdict)
             for verdict in ("synchronised", "inside", "excepted", "taken apart")}
    stale = [entry for entry in EXCEPTIONS if not entry.get("used")]
    samples = sum(len(samplers) for group in groups for samplers in group["bits"].values())
    absorbed = sum(group["absorbed"] for group in groups)
    unread = sum(group["unread"] for group in groups)
    excepted = sum(1 for group in groups for samplers in group["bits"].values() for element_id in samplers
                   if group["exception"] or element_id in group["excepted"])
    fault_count = len(faults) + len(taken_apart) + len(clock_faults) + len(stale)

    lines = [
        f"RTL {args.rtl}, top {args.top}",
        f"flip-flops {len(flops)} in {len({register_of(element) for element in flops})} registers, "
        f"clock gates {sum(1 for element in design.elements if element['kind'] == 'clock gate')}, "
        f"SRAM ports {sum(1 for element in design.elements if element['kind'] == 'SRAM')}",
        "flip-flops by the resets that clear them at once: " +
        ", ".join(f"{key} {number}" for key, number in sorted(domains.items())),
        f"crossings, a source register with a reset that a sampling element lacks: {len(groups)}",
        f"  synchronised {count['synchronised']}, read only inside the reset {count['inside']}, "
        f"excepted {count['excepted']}, faults {len(faults) + count['taken apart']}",
        f"samples of a source bit by an element outside its reset: {samples + absorbed}, of which read only inside "
        f"the reset {absorbed} ({unread} by elements that no register reads), excepted {excepted}",
        f"resets reaching a clock pin {len(clock_faults)}, exceptions that take nothing {len(stale)}",
        f"run time {seconds:.1f} s",
        "",
    ]

    for label, resets in clock_faults:
        lines.append(f"FAULT clock of {label} changes at once with {', '.join(resets)}")
    for entry in stale:
        lines.append(f"FAULT exception {entry.get('samplers', entry.get('sources'))} for {entry['reset']} takes "
                     "nothing")

    # Faults, folded over the lanes
    folded = {}
    # Faults into registers with a reset first, since those into registers without one often follow from them
    def order(group):
        plain = not any(element["mask"] for element, _pins in group["samplers"].values())
        return plain, group["reset"], group["register"]

    for group in sorted(faults, key=order):
        body = tuple(fold(line) for line in sampler_summary(group["samplers"].values()))
        key = (group["reset"], fold(group["register"]), group["verdict"], len(group["bits"]),
               len(group["samplers"]), body)
        folded.setdefault(key, []).append(group)
    for (reset, register, verdict, bits, number, _body), members in folded.items():
        places = f" in {len(members)} places" if len(members) > 1 else ""
        how = "each bit by one flop, so its bits can be taken apart" if verdict == "bits apart" else \
            f"{number} elements"
        lines.append(f"FAULT {register} ({bits} bit{'s' if bits > 1 else ''}), cleared at once by {reset}, "
                     f"is sampled outside that reset by {how}{places}")
        lines += sampler_summary(members[0]["samplers"].values())
    folded = {}
    for item in taken_apart:
        body = tuple(f"         {fold(sampler_label(element, pins))} <- {fold(group['register'])}"
                     for group, element, pins in item["members"])
        folded.setdefault((item["reset"], fold(item["register"]), body), []).append(item)
    for (reset, register, body), members in folded.items():
        places = f" in {len(members)} places" if len(members) > 1 else ""
        lines.append(f"FAULT {register} is outside {reset}, and its bits each synchronise a different signal that "
                     f"{reset} clears at once, so they can be taken apart{places}")
        lines += list(body[:6])
    lines.append("")
    for entry, qualifiers in unfounded:
        missing = sorted({fold(name) for name in qualifiers})
        lines.append(f"NOTE exception {entry.get('samplers', entry.get('sources'))} for {entry['reset']} does not "
                     f"hold where its qualifier resolves no signal of that reset: {', '.join(missing)}")
    for entry in EXCEPTIONS:
        if entry.get("used"):
            members = [group for group in groups if group["exception"] is entry or
                       any(value is entry for value in group["excepted"].values())]
            lines.append(f"EXCEPTED {entry.get('samplers', entry.get('sources'))} for {entry['reset']} "
                         f"({len(members)} crossings). {entry['reason']}")
    for group in sorted(groups, key=lambda item: (item["reset"], item["register"])):
        if group["verdict"] == "synchronised":
            element, pins = next(iter(group["samplers"].values()))
            lines.append(f"SYNCHRONISED {group['register']} ({group['reset']}) by {sampler_label(element, pins)}")
        elif group["verdict"] == "inside":
            unread = f", {group['unread']} of them by elements that no register reads" if group["unread"] else ""
            lines.append(f"INSIDE {group['register']} ({group['reset']}): {group['absorbed']} samples by elements "
                         f"without reset that only registers cleared by {group['reset']} read{unread}")

    status = "FAIL" if fault_count else "PASS"
    lines += ["", f"RESET-DOMAINS {status}"]
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status, lines


def write_table(args, design, crossings):
    with open(os.path.join(args.out, "crossings.tsv"), "w") as handle:
        handle.write("source\treset\tsampler\tpins\tread only inside the reset by\n")
        for (source, reset), samplers in sorted(crossings.items(), key=lambda item: (item[0][1], item[0][0])):
            origin = design.origin[source]
            label = origin[1] if origin[0] == "port" else origin[1]["label"]
            for element, pins, absorbed in samplers.values():
                handle.write(f"{label}\t{reset}\t{element['label']}\t{','.join(sorted(pins))}\t"
                             f"{absorbed or 'no'}\n")


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of the RTL")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="demod_top")
    parser.add_argument("--out", default="build/own/reset_domains")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "report.txt")
    try:
        for path in (report, os.path.join(args.out, "crossings.tsv"), os.path.join(args.out, f"{args.top}.json")):
            if os.path.exists(path):
                os.remove(path)
        json_path = os.path.join(args.out, f"{args.top}.json")
        elaborate(args, json_path)
        design = Design(json_path, args.top)
        masks = reset_masks(design)
        clock_faults, crossings = analyse(design, masks)
        flops = [element for element in design.elements if element["kind"] == "flop"]
        if not flops:
            raise CheckError("no flip-flops in the design")
        for name, mask in masks.items():
            if not any(element["mask"] & mask for element in flops):
                raise CheckError(f"no flip-flop is cleared by {name}")
        groups, taken_apart, unfounded = judge(design, crossings)
        write_table(args, design, crossings)
        status, lines = write_report(args, design, clock_faults, groups, taken_apart, unfounded, time.time() - start)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"RESET-DOMAINS FAIL: {type(error).__name__}: {error}")
        return 1
    print("\n".join(line for line in lines if not line.startswith(("SYNCHRONISED", "INSIDE"))))
    print(f"every crossing in {report} and {os.path.join(args.out, 'crossings.tsv')}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
