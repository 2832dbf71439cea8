#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a level
# =============================================================================

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).with_name("scan_shift_tb.sv")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")


class CheckError(Exception):
    pass


# =============================================================================
# Level settings
# =============================================================================

def read_scan_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+scan\((\w+)\)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    for key in ("chains", "first_chain", "in_port", "out_port"):
        if key not in settings:
            raise CheckError(f"{path}: no scan({key})")
    return settings


def read_case_analysis(path):
    held = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
        if match:
            held[match.group(2)] = int(match.group(1))
    if not held:
        raise CheckError(f"{path}: no set_case_analysis on a port")
    return held


def read_design(path):
    design = json.loads(Path(path).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "high" else 1
    return clocks, resets


def read_listing(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(maxsplit=1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append(re.sub(r"\\(.)", r"\1", fields[1].strip()))
    return chains


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif name is not None:
                tokens.append(("id", name))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.at = 0
        self.expect("id", "module")
        self.module = self.take("id")
        self.expect("mark", "(")
        while not self.peek("mark", ")"):
            self.port_order.append(self.take("id"))
            if self.peek("mark", ","):
                self.at += 1
        self.at += 1
        self.expect("mark", ";")
        while not self.peek("id", "endmodule"):
            word = self.take("id")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("mark", "=")
                source = self.expression()
                self.expect("mark", ";")
                self.assigns.append((target, source))
            else:
                self.instance(word)
        del self.tokens

    def peek(self, kind, value=None):
        if self.at >= len(self.tokens):
            return False
        token = self.tokens[self.at]
        return token[0] == kind and (value is None or token[1] == value)

    def take(self, kind):
        if not self.peek(kind):
            found = self.tokens[self.at] if self.at < len(self.tokens) else "the end"
            raise CheckError(f"{self.path}: expected {kind}, found {found}")
        self.at += 1
        return self.tokens[self.at - 1][1]

    def expect(self, kind, value):
        if not self.peek(kind, value):
            found = self.tokens[self.at] if self.at < len(self.tokens) else "the end"
            raise CheckError(f"{self.path}: expected '{value}', found {found}")
        self.at += 1

    def declaration(self, kind):
        bits = None
        if self.peek("mark", "["):
            self.at += 1
            msb = int(self.take("num"))
            self.expect("mark", ":")
            lsb = int(self.take("num"))
            self.expect("mark", "]")
            bits = (msb, lsb)
        while True:
            name = self.take("id")
            if kind != "wire":
                self.ports[name] = kind
            if bits:
                self.widths[name] = bits
            if self.peek("mark", ","):
                self.at += 1
                continue
            self.expect("mark", ";")
            return

    # A connection as a list of bit names, most significant first
    def expression(self):
        if self.peek("mark", "{"):
            self.at += 1
            bits = []
            while True:
                bits += self.expression()
                if self.peek("mark", ","):
                    self.at += 1
                    continue
                self.expect("mark", "}")
                return bits
        if self.peek("num"):
            return constant_bits(self.take("num"))
        name = self.take("id")
        if self.peek("mark", "["):
            self.at += 1
            index = int(self.take("num"))
            self.expect("mark", "]")
            return [f"{name}[{index}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def instance(self, cell):
        name = self.take("id")
        self.expect("mark", "(")
        pins = {}
        while not self.peek("mark", ")"):
            self.expect("mark", ".")
            pin = self.take("id")
            self.expect("mark", "(")
            pins[pin] = [] if self.peek("mark", ")") else self.expression()
            self.expect("mark", ")")
            if self.peek("mark", ","):
                self.at += 1
        self.at += 1
        self.expect("mark", ";")
        self.instances[name] = (cell, pins)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    if base != "b":
        digits = format(int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base]), "b")
    digits = digits.replace("_", "").rjust(int(size or 32), "0")
    return [f"1'b{bit}" for bit in digits]


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# =============================================================================
# Cell models
# =============================================================================

MODULE = re.compile(r"(?:`celldefine\s*)?\bmodule\s+(\w+)\b.*?\bendmodule\b(?:\s*`endcelldefine)?", re.S)
PRIMITIVES = re.compile(r"`ifdef\s+_udp_def_\w+.*?`endif", re.S)


def model_texts(files):
    modules = {}
    primitives = []
    for path in files:
        text = Path(path).read_text()
        primitives += PRIMITIVES.findall(text)
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def pin_directions(text):
    directions, kind = {}, None
    for word in re.findall(r"[A-Za-z_]\w*|[;)]", text):
        if word in ("input", "output", "inout"):
            kind = word
        elif word in (";", ")"):
            kind = None
        elif kind and word not in ("reg", "wire", "logic", "signed"):
            directions[word] = kind
    return directions


# The kit models its RVT cells only; a cell of another Vt takes the RVT text
# under its own name, and the physical cells are empty modules.
def write_cell_models(kit, model_files, cells, out):
    kit_files = sorted(path for path in Path(kit).glob("asap7sc7p5t_*.v"))
    kit_files.append(Path(kit) / "empty.v")
    modules, primitives = model_texts(kit_files)
    own = {}
    for path in model_files:
        for match in MODULE.finditer(Path(path).read_text()):
            own.setdefault(match.group(1), (path, match.group(0)))

    texts = []
    files = set()
    directions = {}
    missing = []
    for cell in sorted(cells):
        match = VT_SUFFIX.match(cell)
        base = f"{match.group(1)}R" if match else None
        if base in modules:
            text = modules[base]
            texts.append(re.sub(r"\bmodule\s+" + base + r"\b", "module " + cell, text, count=1))
            directions[cell] = pin_directions(text)
        elif cell in own:
            files.add(own[cell][0])
            directions[cell] = pin_directions(own[cell][1])
        else:
            missing.append(cell)

    with open(out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(primitives + texts) + "\n")
    return sorted(files), directions, missing


def write_block_stub(lef, block, scan_in, scan_out, out):
    pins = {}
    inside = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            inside = words[1] if words[1] == block else None
        if inside and words[:1] == ["PIN"]:
            pin = words[1]
        if inside and words[:1] == ["DIRECTION"]:
            pins[pin] = words[1].lower()
    if not pins:
        raise CheckError(f"{lef}: no pins of {block}")

    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        width, _ = buses.get(name, (0, direction))
        buses[name] = (max(width, (index + 1) if index is not None else 0), direction)
    for name in (scan_in, scan_out):
        if name not in buses:
            raise CheckError(f"{lef}: {block} has no pin {name}")

    lines = [f"module {block} ({', '.join(sorted(buses))});"]
    for name, (width, direction) in sorted(buses.items()):
        size = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {size}{name};")
    lines.append(f"  assign {scan_out} = {scan_in};")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    return {name: direction for name, (width, direction) in buses.items()}


# =============================================================================
# Block pins through the netlist
# =============================================================================

class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            kinds = directions.get(cell, {})
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    terminal = (name, pin, len(bits) - 1 - position)
                    kind = kinds.get(pin)
                    if kind == "output":
                        self.drivers.setdefault(bit, []).append(terminal)
                    elif kind == "input":
                        self.loads.setdefault(bit, []).append(terminal)
        for target, source in netlist.assigns:
            for left, right in zip(target, source):
                self.loads.setdefault(right, []).append(("assign", left, 0))
                self.drivers.setdefault(left, []).append(("assign", right, 0))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def through(self, name, pin):
        return self.netlist.instances[name][1].get(pin, [None])[0]

    # Forward from a net through buffers and inverters to the other loads
    def forward(self, bit):
        ends = []
        queue = [(bit, 0, [])]
        while queue:
            net, parity, path = queue.pop()
            for load in self.loads.get(net, []):
                name, pin, index = load
                if name == "assign":
                    queue.append((pin, parity, path))
                    continue
                cell = self.cell(name)
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    queue.append((self.through(name, "Y"), parity ^ bool(INVERTER.match(cell)), path + [name]))
                else:
                    ends.append((load, parity, path))
        return ends

    # Backward from a net through buffers and inverters to its source
    def backward(self, bit):
        net, parity, path = bit, 0, []
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity, path, f"{len(drivers)} drivers on {net}"
            name, pin, index = drivers[0]
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                net = self.through(name, "A")
                parity ^= bool(INVERTER.match(cell))
                path.append(name)
                continue
            return drivers[0], parity, path, None
        return None, parity, path, "more than 64 stages"


def trace_block_pins(netlist, connectivity, blocks, scan_in, scan_out):
    results = {}
    for instance, first, count in blocks:
        if instance not in netlist.instances:
            for index in range(first, first + count):
                results[index] = (False, f"no instance {instance} in the netlist")
            continue
        for offset in range(count):
            index = first + offset
            notes = []
            ends = connectivity.forward(f"{scan_in}[{index}]")
            wanted = (instance, scan_in, offset)
            hits = [end for end in ends if end[0] == wanted]
            others = [end for end in ends if end[0] != wanted]
            good = len(hits) == 1 and not others and hits[0][1] == 0
            if hits:
                notes.append(f"{scan_in} {plural(len(hits[0][2]), 'buffer')}{', inverted' if hits[0][1] else ''}")
            else:
                notes.append(f"{scan_in}[{index}] misses {instance}/{scan_in}[{offset}]")
            for (name, pin, bit), parity, path in others[:3]:
                notes.append(f"{scan_in}[{index}] also reaches {name}/{pin}[{bit}]")

            source, parity, path, problem = connectivity.backward(f"{scan_out}[{index}]")
            wanted = (instance, scan_out, offset)
            if source == wanted and parity == 0:
                notes.append(f"{scan_out} {plural(len(path), 'buffer')}")
            else:
                good = False
                found = problem or (f"{source[0]}/{source[1]}[{source[2]}]" + (", inverted" if parity else ""))
                notes.append(f"{scan_out}[{index}] comes from {found}, not {instance}/{scan_out}[{offset}]")
            notes.insert(0, f"{instance} pin {offset}")
            results[index] = (good, ", ".join(notes))
    return results


# =============================================================================
# Bench
# =============================================================================

def write_bench(work, netlist, lengths, flops, ports, cycles, reads, period, held, clocks, resets,
                scan_in, scan_out, misses, stream):
    with open(work / "scan_shift_stream.mem", "w") as handle:
        for word in stream:
            handle.write("".join(str(word[port]) for port in reversed(range(ports))) + "\n")

    sizes = [
        f"localparam int    PORTS        = {ports};",
        f"localparam int    CYCLES       = {cycles};",
        f"localparam int    READS        = {reads};",
        f"localparam int    MISSES_SHOWN = {misses};",
        f"localparam real   PERIOD       = {period};",
        f"localparam string STREAM_FILE  = \"{(work / 'scan_shift_stream.mem').resolve()}\";",
        f"localparam int    CHAIN_LENGTH [PORTS] = '{{{', '.join(str(lengths[port]) for port in range(ports))}}};",
    ]
    (work / "scan_shift_sizes.svh").write_text("\n".join(sizes) + "\n")

    connections = []
    for port in netlist.port_order:
        kind = netlist.ports[port]
        width = netlist.widths.get(port)
        size = (abs(width[0] - width[1]) + 1) if width else 1
        if port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif kind == "output":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in held:
            value = f"{size}'b" + str(held[port]) * size
        elif port in resets:
            value = f"{size}'b" + str(resets[port]) * size
        else:
            value = f"{size}'b0"
        connections.append(f"    .{port}({value})")
    level = [f"{netlist.module} dut (", ",\n".join(connections), ");", ""]
    level.append("task automatic read_flops(int cycle);")
    for port, names in sorted(flops.items()):
        for position, name in enumerate(names):
            level.append(f"  read_flop({port}, {position}, cycle, dut.{verilog_name(name)}.QN);")
    level.append("endtask")
    (work / "scan_shift_level.svh").write_text("\n".join(level) + "\n")


# Every position of a chain must hold its own sequence of values over the
# reads, so that two flip-flops out of order always show.
def codes_distinct(stream, port, length, cycles, reads):
    codes = set()
    for position in range(length):
        code = tuple(stream[cycle - position][port] ^ (1 - position % 2)
                     for cycle in range(cycles - reads, cycles))
        if code in codes:
            return False
        codes.add(code)
    return True


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a level in simulation.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout flow")
    parser.add_argument("--work", required=True, help="folder for the bench and the logs")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="more model files (SRAMs, own cells)")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=LEF: a hardened block, simulated as a stub that passes its scan pins through")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--reads", type=int, default=32, help="cycles at the end after which every flop is read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=5.0, help="shift clock period in ns")
    parser.add_argument("--misses", type=int, default=5, help="misses printed per chain")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    settings = read_scan_settings(f"flow/settings/{args.level}.tcl")
    held = read_case_analysis(f"constraints/{args.level}_shift.sdc")
    clocks, resets = read_design(f"designs/{args.level}.json")
    scan_in, scan_out = settings["in_port"][0], settings["out_port"][0]

    # -------------------------------------------------------------------------
    # Chains against the netlist
    # -------------------------------------------------------------------------
    listing = read_listing(args.chains)
    netlist = Netlist(args.netlist)
    if netlist.module != args.level:
        raise CheckError(f"{args.netlist} holds {netlist.module}, not {args.level}")
    msb, lsb = netlist.widths.get(scan_in, (0, 0))
    ports = abs(msb - lsb) + 1
    if netlist.widths.get(scan_out) != netlist.widths.get(scan_in):
        raise CheckError(f"{scan_in} and {scan_out} differ in width")

    own = []
    first = int(settings["first_chain"][0])
    for clock, count in zip(settings["chains"][0::2], settings["chains"][1::2]):
        own += [(first + len(own) + index, clock) for index in range(int(count))]
    blocks = [(name, int(start), int(count)) for name, start, count in
              zip(*[iter(settings.get("block_chains", []))] * 3)]

    lengths, flops, clock_of = {}, {}, {}
    for chain, clock in own:
        names = listing.get(chain, [])
        if not names:
            failures.append(f"chain {chain}: not in {args.chains}")
        flops[chain] = names
        lengths[chain] = len(names)
        clock_of[chain] = clock
    for chain in sorted(set(listing) - set(flops)):
        failures.append(f"chain {chain}: listed but not a chain of {args.level}")
    for name, start, count in blocks:
        for chain in range(start, start + count):
            lengths[chain] = 0
    for port in range(ports):
        if port not in lengths:
            failures.append(f"{scan_in}[{port}]: no chain")
            lengths[port] = 0

    listed = {}
    for chain, names in flops.items():
        for name in names:
            if name in listed:
                failures.append(f"chain {chain}: {name} is listed twice")
            listed[name] = chain
            cell = netlist.instances.get(name, (None,))[0]
            if cell is None:
                failures.append(f"chain {chain}: {name} is not in the netlist")
            elif not SCAN_FLOP.match(cell):
                failures.append(f"chain {chain}: {name} is a {cell}, not a scan flip-flop")
    unlisted = [name for name, (cell, pins) in netlist.instances.items()
                if SCAN_FLOP.match(cell) and name not in listed]
    for name in unlisted[:10]:
        failures.append(f"scan flip-flop {name} is on no listed chain")
    if len(unlisted) > 10:
        failures.append(f"{len(unlisted) - 10} more scan flip-flops are on no listed chain")
    if failures:
        for line in failures:
            print(f"ERROR: {line}")
        print(f"FAIL scan shift {args.level}: the chains do not match the netlist, nothing simulated")
        return 1

    # -------------------------------------------------------------------------
    # Models and block stubs
    # -------------------------------------------------------------------------
    cells = {cell for cell, pins in netlist.instances.values()}
    block_names = {name for name, lef in (item.split("=", 1) for item in args.block)}
    stubs, block_directions = [], {}
    for item in args.block:
        name, lef = item.split("=", 1)
        stub = work / f"{name}_stub.v"
        block_directions[name] = write_block_stub(lef, name, scan_in, scan_out, stub)
        stubs.append(stub)
    model_files, directions, missing = write_cell_models(args.kit, args.model, cells - block_names,
                                                         work / "cells.v")
    if missing:
        print(f"ERROR: no simulation model for {', '.join(missing)}")
        print(f"FAIL scan shift {args.level}: cells without a model, nothing simulated")
        return 1
    directions.update(block_directions)

    # -------------------------------------------------------------------------
    # Block scan pins, traced through the netlist
    # -------------------------------------------------------------------------
    traced = {}
    if blocks:
        instance_blocks = {netlist.instances[name][0] for name, start, count in blocks if name in netlist.instances}
        if not instance_blocks <= block_names:
            print(f"ERROR: no --block view for {', '.join(sorted(instance_blocks - block_names))}")
            print(f"FAIL scan shift {args.level}: blocks without a view, nothing simulated")
            return 1
        traced = trace_block_pins(netlist, Connectivity(netlist, directions), blocks, scan_in, scan_out)

    # -------------------------------------------------------------------------
    # Stream and bench
    # -------------------------------------------------------------------------
    longest = max(lengths.values())
    cycles = longest + max(args.extra, args.reads)
    generator = random.Random(args.seed)
    stream = [[generator.getrandbits(1) for port in range(ports)] for cycle in range(cycles)]
    for chain, names in flops.items():
        if not codes_distinct(stream, chain, len(names), cycles, args.reads):
            print(f"ERROR: chain {chain}: two positions share their values over {args.reads} reads; "
                  f"raise --reads or change --seed")
            print(f"FAIL scan shift {args.level}: stream cannot tell the order, nothing simulated")
            return 1

    write_bench(work, netlist, lengths, flops, ports, cycles, args.reads, args.period, held, clocks,
                resets, scan_in, scan_out, args.misses, stream)
    sources = [work / "cells.v", *model_files, *stubs, Path(args.netlist), BENCH]
    (work / "files.f").write_text(f"+incdir+{work.resolve()}\n" +
                                  "\n".join(str(Path(path).resolve()) for path in sources) + "\n")

    # -------------------------------------------------------------------------
    # Simulation
    # -------------------------------------------------------------------------
    command = shlex.split(args.simulator.format(files=work / "files.f", top="scan_shift_tb"))
    print(f"simulating {args.netlist}: {len(netlist.instances)} instances, {cycles} shift cycles, "
          f"{args.reads} reads")
    print(f"command: {' '.join(command)}")
    simulated = time.time()
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    simulated = time.time() - simulated
    output = (work / "sim.log").read_text().splitlines()

    results, misses, done = {}, {}, False
    for line in output:
        words = line.split()
        if words[:1] == ["SCAN_RESULT"] and len(words) == 9:
            results[int(words[1])] = [int(word) for word in words[2:]]
        elif words[:1] == ["SCAN_MISS"]:
            misses.setdefault(int(words[1]), []).append(" ".join(words[2:]))
        elif words[:1] == ["SCAN_DONE"]:
            done = True

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    print()
    print(f"{'chain':>5}  {'clock':<8} {'cells':>6} {'out':>6} {'wrong':>6} {'x':>6} "
          f"{'reads':>8} {'wrong':>6} {'x':>6}  result")
    passed = status == 0 and done
    for port in range(ports):
        result = results.get(port)
        if lengths[port] == 0:
            good, text = traced.get(port, (False, "not traced"))
            simulated_ok = result is not None and result[1] > 0 and result[2] == 0 and result[3] == 0
            verdict = "pass" if good and simulated_ok else "FAIL"
            passed &= verdict == "pass"
            counts = [str(value) for value in result[1:4]] if result else ["-", "-", "-"]
            print(f"{port:>5}  {'stub':<8} {'-':>6} {counts[0]:>6} {counts[1]:>6} {counts[2]:>6} "
                  f"{'-':>8} {'-':>6} {'-':>6}  {verdict}  {text}")
        elif result is None:
            passed = False
            print(f"{port:>5}  {clock_of[port]:<8} {lengths[port]:>6}  no result from the simulation  FAIL")
        else:
            length, checked, wrong, unknown, reads, read_wrong, read_unknown = result
            good = (length == lengths[port] and checked >= args.extra and wrong == 0 and unknown == 0
                    and reads == lengths[port] * args.reads and read_wrong == 0 and read_unknown == 0)
            passed &= good
            print(f"{port:>5}  {clock_of[port]:<8} {length:>6} {checked:>6} {wrong:>6} {unknown:>6} "
                  f"{reads:>8} {read_wrong:>6} {read_unknown:>6}  {'pass' if good else 'FAIL'}")
        for text in misses.get(port, []):
            match = re.match(r"position (\d+)", text)
            name = f" ({flops[port][int(match.group(1))]})" if match and port in flops else ""
            print(f"{'':>7}{text}{name}")

    print()
    if status != 0 or not done:
        print(f"ERROR: the simulator ended with status {status}{'' if done else ' before the results'}; "
              f"see {work / 'sim.log'}")
        for line in output[-10:]:
            print(f"  {line}")
    print(f"simulated: {len(flops)} chains of {args.level} shifted {cycles} cycles, {sum(lengths.values())} "
          f"flip-flops read by name after each of the last {args.reads} edges "
          f"({simulated:.0f} s in the simulator, {time.time() - started:.0f} s in all)")
    if blocks:
        print(f"simulated: {len(traced)} block scan pin pairs through stubs of "
              f"{', '.join(sorted(block_names))} that connect {scan_in} to {scan_out}")
        print(f"traced: each block scan pin pair to its top port through buffers in the netlist")
        print(f"not simulated here: the chains inside {', '.join(sorted(block_names))}")
    print(f"{'PASS' if passed else 'FAIL'} scan shift {args.level}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}")
        print("FAIL scan shift: the check could not run")
        sys.exit(1)
