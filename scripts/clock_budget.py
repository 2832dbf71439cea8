#!/usr/bin/env python3
# =============================================================================
# clock_budget.py
# Clock latency budget from the kit's Liberty and RC
# =============================================================================

import argparse
import collections
import gzip
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

CORNERS = ("SS", "FF")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
BUFFERS = ("BUFx6f", "BUFx8", "BUFx12f", "BUFx16f", "BUFx24")
GATES = ("ICGx2", "ICGx3", "ICGx4", "ICGx5")
LAYERS = ("M4", "M5", "M6", "M7")
TEST_LENGTH = 50.0
LN9 = math.log(9.0)


def fail(message):
    sys.exit(f"ERROR: {message}")


def floats(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def braced(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a Liberty file")


def named_blocks(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{{", text):
        yield match.group(1), braced(text, match.start())


class Table:
    def __init__(self, body):
        self.slews = floats(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
        self.loads = floats(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
        self.values = [floats(row) for row in re.findall(r'"([^"]*)"', body.split("values", 1)[1])]
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            fail("Liberty table of unexpected shape")

    @staticmethod
    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        i, u = self.bracket(self.slews, slew)
        j, v = self.bracket(self.loads, load)
        row = [self.values[i][j + k] * (1 - u) + self.values[i + 1][j + k] * u for k in (0, 1)]
        return row[0] * (1 - v) + row[1] * v


class Cell:
    def __init__(self, name, text, input_pin, output_pin):
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"no cell {name}")
        body = braced(text, start)
        pins = dict(named_blocks(body, "pin"))
        if input_pin not in pins or output_pin not in pins:
            fail(f"{name} has no pin {input_pin} or {output_pin}")
        self.name = name
        self.input_cap = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pins[input_pin]).group(1))
        self.delay = self.slew = None
        for _, timing in named_blocks(pins[output_pin], "timing"):
            related = re.search(r'related_pin\s*:\s*"?(\w+)', timing).group(1)
            if related != input_pin or "cell_rise" not in timing:
                continue
            self.delay = Table(dict(named_blocks(timing, "cell_rise")).popitem()[1])
            self.slew = Table(dict(named_blocks(timing, "rise_transition")).popitem()[1])
        if self.delay is None:
            fail(f"{name} has no rising arc from {input_pin} to {output_pin}")


class Library:
    def __init__(self, platform):
        self.folder = Path(platform) / "lib" / "NLDM"
        self.texts = {}
        self.cells = {}

    def text(self, family, flavour, corner):
        key = (family, flavour, corner)
        if key not in self.texts:
            pattern = f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_{corner}_nldm_2*.lib*"
            files = sorted(self.folder.glob(pattern))
            if not files:
                fail(f"no Liberty {pattern} in {self.folder}")
            opener = gzip.open if files[0].suffix == ".gz" else open
            with opener(files[0], "rt") as handle:
                self.texts[key] = handle.read()
        return self.texts[key]

    def cell(self, base, flavour, corner):
        key = (base, flavour, corner)
        if key not in self.cells:
            name = f"{base}_ASAP7_75t_{flavour}"
            if base.startswith("ICG"):
                self.cells[key] = Cell(name, self.text("SEQ", flavour, corner), "CLK", "GCLK")
            elif base.startswith("SDF"):
                self.cells[key] = Cell(name, self.text("SEQ", flavour, corner), "CLK", "QN")
            else:
                self.cells[key] = Cell(name, self.text("INVBUF", flavour, corner), "A", "Y")
        return self.cells[key]

    def macro_clock_cap(self, macro):
        text = (self.folder / f"{macro}.lib").read_text()
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)", text).group(1).lower()
        body = dict(named_blocks(text, "pin"))["clk"]
        value = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body).group(1))
        return value * {"pf": 1000.0, "ff": 1.0}[unit]


def print_cell_table(library, slews, loads):
    print("Rising delay and output slew at the input slews and loads below (ps, fF)")
    header = f"{'Cell':<22}{'Corner':<8}{'Cin':>6}  {'Slew in':>7}" + "".join(f"{load:>12.0f}" for load in loads)
    print(header)
    print("-" * len(header))
    for base in BUFFERS + GATES:
        for flavour in ("L", "SL"):
            for corner in CORNERS:
                cell = library.cell(base, flavour, corner)
                for slew in slews:
                    row = "".join(f"{cell.delay(slew, load):6.1f}/{cell.slew(slew, load):<5.1f}" for load in loads)
                    print(f"{cell.name:<22}{corner:<8}{cell.input_cap:6.2f}  {slew:7.0f}{row}")
    print()


# -----------------------------------------------------------------------------
# Wire RC
# -----------------------------------------------------------------------------
def lef_layers(tech_lef):
    text = Path(tech_lef).read_text()
    layers = {}
    for name in LAYERS:
        body = re.search(rf"LAYER {name}\b(.*?)END {name}\b", text, re.S).group(1)
        widths = floats(re.search(r"WIDTHTABLE ([0-9. ]+);", body).group(1))
        layers[name] = dict(direction=re.search(r"DIRECTION (\w+)", body).group(1),
                            width=float(re.search(r"\bWIDTH ([0-9.]+) ;", body).group(1)),
                            spacing=float(re.search(r"\bSPACING ([0-9.]+) ;", body).group(1)),
                            widths=widths)
    return layers


def set_rc(platform):
    text = (Path(platform) / "setRC.tcl").read_text()
    layers = {name: (float(r) * 1000, float(c))
              for name, r, c in re.findall(r"-layer (M\d) -resistance (\S+) -capacitance (\S+)", text)}
    vias = {name: float(r) * 1000 for name, r in re.findall(r"-via (V\d) -resistance (\S+)", text)}
    return layers, vias


# Each test wire is extracted with the kit's rules, alone and under and over
# orthogonal wires on every second track of the layers next to it: one wire,
# a wire between two neighbours at one, two and three times the minimum
# spacing, and a wire of the second legal width.
def extract_test_wires(platform, tech_lef, layers, openroad):
    tech = Path(tech_lef).read_text()
    geometry = {}
    for index in range(1, 10):
        name = f"M{index}"
        body = re.search(rf"LAYER {name}\b(.*?)END {name}\b", tech, re.S).group(1)
        geometry[name] = (re.search(r"DIRECTION (\w+)", body).group(1),
                          float(re.search(r"\bWIDTH ([0-9.]+) ;", body).group(1)),
                          floats(re.search(r"\bPITCH ([0-9. ]+);", body).group(1))[0])
    dbu = 1000
    nets, wires = [], []
    slot = 0
    for name, layer in layers.items():
        width, spacing = layer["width"], layer["spacing"]
        cases = {"alone": [(0.0, None)], "wide": [(0.0, layer["widths"][1])]}
        for factor, label in ((1, "minimum"), (2, "double"), (3, "triple")):
            step = width + factor * spacing
            cases[label] = [(-step, None), (0.0, None), (step, None)]
        vertical = layer["direction"] == "VERTICAL"
        for context in ("open", "routed"):
            for case, shapes in cases.items():
                centre = 20.0 + 12.0 * slot
                slot += 1
                for index, (shift, wide) in enumerate(shapes):
                    net = f"{context}_{case}_{name}_{index}"
                    measured = len(shapes) == 1 or index == 1
                    nets.append((net, name, context, case, measured))
                    wires.append((net, name, centre + shift, 10.0, 10.0 + TEST_LENGTH, vertical, wide))
                if context == "routed":
                    for neighbour in (f"M{int(name[1:]) - 1}", f"M{int(name[1:]) + 1}"):
                        direction, _, pitch = geometry[neighbour]
                        net = f"context_{slot}_{neighbour}"
                        position = centre - 4.0
                        count = 0
                        while position < centre + 4.0:
                            wires.append((net, neighbour, 10.0 + count * 2 * pitch, centre - 4.0, centre + 4.0,
                                          not vertical, None))
                            position += 2 * pitch
                            count += 1
                        nets.append((net, neighbour, context, "context", False))
    size = int((40.0 + 12.0 * slot) * dbu)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rc_test ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( 0 0 ) ( {size} {size} ) ;",
             "NONDEFAULTRULES 1 ;", "- WIDE"]
    for name in geometry:
        width = layers[name]["widths"][1] if name in layers else geometry[name][1]
        spacing = 0.072 if name in layers else geometry[name][1]
        lines.append(f"  + LAYER {name} WIDTH {int(round(width * dbu))} SPACING {int(round(spacing * dbu))}")
    lines += [" ;", "END NONDEFAULTRULES", f"PINS {len(nets)} ;"]
    first = {}
    for wire in wires:
        first.setdefault(wire[0], wire)
    for net, *_ in nets:
        _, layer, position, low, _, vertical, _ = first[net]
        x, y = (position, low) if vertical else (low, position)
        lines.append(f"- {net} + NET {net} + DIRECTION INPUT + USE SIGNAL + LAYER {layer} ( -12 -12 ) ( 12 12 ) "
                     f"+ PLACED ( {int(x * dbu)} {int(y * dbu)} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    routes = collections.defaultdict(list)
    for net, layer, position, low, high, vertical, wide in wires:
        if vertical:
            routes[net].append(f"{layer} ( {int(position * dbu)} {int(low * dbu)} ) ( * {int(high * dbu)} )")
        else:
            routes[net].append(f"{layer} ( {int(low * dbu)} {int(position * dbu)} ) ( {int(high * dbu)} * )")
    for net, *_ in nets:
        rule = " + NONDEFAULTRULE WIDE" if first[net][6] else ""
        lines += [f"- {net} ( PIN {net} ){rule} + USE SIGNAL",
                  "  + ROUTED " + "\n    NEW ".join(routes[net]) + " ;"]
    lines += ["END NETS", "END DESIGN"]

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "rc_test.def").write_text("\n".join(lines) + "\n")
        (folder / "extract.tcl").write_text(
            f"read_lef {tech_lef}\nread_def {folder}/rc_test.def\n"
            f"extract_parasitics -ext_model_file {Path(platform) / 'rcx_patterns.rules'}\n"
            f"write_spef {folder}/rc_test.spef\n")
        run = subprocess.run([openroad, "-no_splash", "-exit", str(folder / "extract.tcl")],
                             capture_output=True, text=True, timeout=300)
        spef = folder / "rc_test.spef"
        if run.returncode != 0 or not spef.exists():
            fail(f"extraction of the test wires failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        caps, resistances = read_spef(spef.read_text())

    results = collections.defaultdict(dict)
    for net, layer, context, case, measured in nets:
        if measured:
            if net not in caps or caps[net] <= 0:
                fail(f"test wire {net} has no extracted capacitance")
            results[layer][(context, case)] = (resistances[net] / TEST_LENGTH, caps[net] / TEST_LENGTH)
    return results


def read_spef(text):
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    caps, resistances = {}, {}
    for key, cap, body in re.findall(r"^\*D_NET (\S+) (\S+)(.*?)^\*END", text, re.S | re.M):
        name = names.get(key, key).replace("\\", "")
        caps[name] = float(cap) * 1000.0
        section = body.split("*RES")[1] if "*RES" in body else ""
        resistances[name] = sum(float(line.split()[3]) for line in section.strip().splitlines()
                                if len(line.split()) == 4)
    return caps, resistances


def print_wire_table(lef, setrc, extracted):
    print("Wire R and C per um: the kit's RC file, and the extraction rules on a 50 um test wire,")
    print("alone (open) and between orthogonal wires on every second track below and above (routed)")
    header = (f"{'Layer':<6}{'Width':>6}{'Space':>6}{'R setRC':>8}{'C setRC':>8}{'R rules':>8}"
              + "".join(f"{context[0].upper()} {case:<7}" .rjust(10) for context in ("open", "routed")
                        for case in ("alone", "min", "2x", "3x"))
              + f"{'R wide':>8}{'C wide':>8}")
    print(header)
    print("-" * len(header))
    for name in LAYERS:
        rules = extracted[name]
        values = "".join(f"{rules[(context, case)][1]:10.3f}" for context in ("open", "routed")
                         for case in ("alone", "minimum", "double", "triple"))
        print(f"{name:<6}{lef[name]['width'] * 1000:6.0f}{lef[name]['spacing'] * 1000:6.0f}"
              f"{setrc[name][0]:8.1f}{setrc[name][1]:8.3f}{rules[('open', 'alone')][0]:8.1f}{values}"
              f"{rules[('open', 'wide')][0]:8.1f}{rules[('open', 'wide')][1]:8.3f}")
    print("(nm, ohm/um, fF/um; min, 2x and 3x are the spacing to a neighbour on each side; the wide wire")
    print(" is the layer's second legal width,",
          ", ".join(f"{name} {lef[name]['widths'][1] * 1000:.0f} nm" for name in LAYERS) + ", at 72 nm spacing)")
    print()


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
def read_def_clock(path):
    components, nets = {}, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(value) / 1000 for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    last = match.group(1)
                    components[last] = [match.group(2), None]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[last][1] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000, match.group(3))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if current and clock:
                        nets[current] = (connections, lengths)
                    current = line.split()[1]
                    connections = re.findall(r"\( (\S+) (\S+) \)", line)
                    clock = "USE CLOCK" in line
                    lengths = collections.Counter()
                    routed = False
                    continue
                if current is None:
                    continue
                clock = clock or "USE CLOCK" in line
                segment = re.search(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)", line)
                if segment:
                    routed = True
                    x, y = int(segment.group(2)), int(segment.group(3))
                    x2 = x if segment.group(4) == "*" else int(segment.group(4))
                    y2 = y if segment.group(5) == "*" else int(segment.group(5))
                    lengths[segment.group(1)] += (abs(x2 - x) + abs(y2 - y)) / 1000
                elif "ROUTED" in line or "NEW" in line:
                    routed = True
                elif not routed:
                    connections += re.findall(r"\( (\S+) (\S+) \)", line)
    if current and clock:
        nets[current] = (connections, lengths)
    if not nets:
        fail(f"{path}: no clock nets")
    return die, components, nets


def read_spef_totals(path, wanted):
    names, caps = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                name = names.get(key)
                if name:
                    caps[name] = float(cap) * 1000.0
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    names[key] = name
    if not caps:
        fail(f"{path}: no clock nets found")
    return caps


def clock_sinks(components, nets, root):
    drivers = {}
    for name, (connections, _) in nets.items():
        for instance, pin in connections:
            if pin in ("Y", "GCLK"):
                drivers[instance] = name
    sinks, stack = [], [(root, 0, False)]
    while stack:
        net, depth, gated = stack.pop()
        for instance, pin in nets[net][0]:
            if instance == "PIN" or pin in ("Y", "GCLK"):
                continue
            if instance in drivers:
                stack.append((drivers[instance], depth + 1, gated or pin == "CLK"))
            else:
                sinks.append((instance, components[instance][0], components[instance][1], depth, gated))
    return sinks


def measure_layout(label, def_path, spef_path):
    die, components, nets = read_def_clock(def_path)
    caps = read_spef_totals(spef_path, set(nets))
    names = [name for name in nets if name in caps and sum(nets[name][1].values()) > 1.0]
    layers = sorted({layer for name in names for layer in nets[name][1]})
    matrix = numpy.array([[nets[name][1].get(layer, 0.0) for layer in layers] + [len(nets[name][0])]
                          for name in names])
    fit = numpy.linalg.lstsq(matrix, numpy.array([caps[name] for name in names]), rcond=None)[0]
    sinks = clock_sinks(components, nets, "clk")
    leaves = [name for name in names
              if sum(1 for instance, pin in nets[name][0] if pin == "CLK" and components[instance][0].startswith("SDF")) >= 10]
    print(f"{label}: {len(names)} routed clock nets, {len(sinks)} clk sinks, "
          f"cells from port to sink {min(s[3] for s in sinks)} to {max(s[3] for s in sinks)}")
    print("  clock wire by layer (um):", ", ".join(f"{layer} {matrix[:, index].sum():.0f}" for index, layer in enumerate(layers)))
    print("  extracted C per um (fit over every clock net, with a term per pin):",
          ", ".join(f"{layer} {fit[index]:.3f}" for index, layer in enumerate(layers)), f"pin {fit[-1]:.3f} fF")
    if leaves:
        registers = [sum(1 for _, pin in nets[name][0] if pin == "CLK") for name in leaves]
        print(f"  leaf nets: {len(leaves)}, {numpy.mean(registers):.1f} registers, "
              f"{numpy.mean([sum(nets[name][1].values()) for name in leaves]):.1f} um and "
              f"{numpy.mean([caps[name] for name in leaves]):.1f} fF of wire on average")
    return die, components, sinks, dict(zip(layers, fit))


# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
class Wire:
    def __init__(self, resistance, capacitance, via):
        self.r, self.c, self.via = resistance, capacitance, via


# Wire length, load and Elmore delay to the farthest pin of one stage's net
def net_load(kind, size, loads, wire):
    if kind == "point":
        (length,) = size
        total = length
        elmore = wire.r * length * (wire.c * length / 2 + loads[0]) * 1e-3
    elif kind == "cluster":
        (length,) = size
        total = length
        elmore = wire.r * length * (wire.c * length + sum(loads)) / 2 * 1e-3
    elif kind == "fishbone":
        spine, rib = size
        half = len(loads) / 2
        pin = max(loads)
        total = spine + len(loads) * rib
        elmore = (wire.r * spine / 2 * (wire.c * spine / 4 + half * (wire.c * rib + pin))
                  + wire.r * rib * (wire.c * rib / 2 + pin)) * 1e-3
    else:
        fail(f"unknown net kind {kind}")
    load = total * wire.c + sum(loads)
    elmore += wire.via * (load + max(loads)) * 1e-3
    return total, load, elmore


def run_stages(stages, corner, slew):
    rows, latency, wire_delay = [], 0.0, 0.0
    for stage in stages:
        cell = stage["cell"](corner)
        total, load, elmore = net_load(stage["kind"], stage["size"], stage["loads"](corner), stage["wire"])
        delay = cell.delay(slew, load)
        out = cell.slew(slew, load)
        far = math.hypot(out, LN9 * elmore)
        latency += delay + elmore
        wire_delay += elmore
        rows.append(dict(name=stage["name"], cell=cell.name, count=stage["count"], wire=total, load=load,
                         slew_in=slew, delay=delay, elmore=elmore, slew_out=far))
        slew = far
    return rows, latency, wire_delay


def print_stages(title, stages, slew):
    results = {}
    for corner in CORNERS:
        rows, latency, wire_delay = run_stages(stages, corner, slew)
        results[corner] = (rows, latency, wire_delay)
    print(title)
    header = (f"{'Stage':<22}{'Cell':<22}{'Count':>6}{'Wire um':>9}{'Load fF':>9}"
              f"{'SS cell':>9}{'SS wire':>9}{'SS slew':>9}{'FF cell':>9}{'FF wire':>9}")
    print(header)
    print("-" * len(header))
    for slow, fast in zip(results["SS"][0], results["FF"][0]):
        print(f"{slow['name']:<22}{slow['cell']:<22}{slow['count']:>6}{slow['wire']:9.1f}{slow['load']:9.1f}"
              f"{slow['delay']:9.1f}{slow['elmore']:9.1f}{slow['slew_out']:9.1f}{fast['delay']:9.1f}{fast['elmore']:9.1f}")
    for corner in CORNERS:
        _, latency, wire_delay = results[corner]
        print(f"Total {corner}: {latency:.1f} ps ({latency - wire_delay:.1f} cells, {wire_delay:.1f} wire)")
    print()
    return {corner: results[corner][1] for corner in CORNERS}


# -----------------------------------------------------------------------------
# Plans
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock latency budget of both levels")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    for path in (args.partition_def, args.partition_spef, args.partition_lef, args.top_def, args.top_spef):
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    platform = Path(args.platform)
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    library = Library(platform)

    # Cells
    print_cell_table(library, slews=(10, 20, 40), loads=(10, 20, 40, 60, 80))

    # Wires
    lef = lef_layers(tech_lef)
    setrc, vias = set_rc(platform)
    extracted = extract_test_wires(platform, tech_lef, lef, args.openroad)
    print_wire_table(lef, setrc, extracted)

    # Layouts now in place
    die, components, partition_sinks, partition_fit = measure_layout(
        "Partition layout", args.partition_def, args.partition_spef)
    top_die, top_components, top_sinks, top_fit = measure_layout("Top layout", args.top_def, args.top_spef)
    print()

    # Geometry
    width, height = die[2], die[3]
    pin = re.search(r"PIN clk\b.*?RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)",
                    Path(args.partition_lef).read_text(), re.S)
    pin_x, pin_y = (float(pin.group(1)) + float(pin.group(3))) / 2, (float(pin.group(2)) + float(pin.group(4))) / 2
    trunk = abs(width / 2 - pin_x) + abs(height / 2 - pin_y)
    registers = sum(1 for sink in partition_sinks if sink[1].startswith("SDF"))
    srams = sum(1 for sink in partition_sinks if not sink[1].startswith("SDF"))
    print(f"Partition {width:.3f} x {height:.3f} um, clock pin at ({pin_x:.2f}, {pin_y:.2f}), "
          f"trunk to the centre {trunk:.1f} um, {registers} registers and {srams} SRAMs")

    port = None
    with open(args.top_def) as handle:
        in_pins = in_clock = False
        for line in handle:
            in_pins = in_pins or line.startswith("PINS")
            in_clock = in_clock or (in_pins and re.match(r"\s*- clk \+ NET clk\b", line) is not None)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line) if in_clock else None
            if placed:
                port = (int(placed.group(1)) / 1000, int(placed.group(2)) / 1000)
                break
    if port is None:
        fail("no placed clk port in the top DEF")
    pins = {}
    for name, (master, place) in top_components.items():
        if master == "cce_partition":
            x, y, orientation = place
            local = width - pin_x if orientation in ("FN", "MY") else pin_x
            pins[name] = (x + local, y + pin_y)
    if len(pins) != 4:
        fail(f"expected four partitions in the top DEF, found {len(pins)}")
    order = sorted(pins, key=lambda name: pins[name][0])
    xs = [pins[name][0] for name in order]
    pins_y = pins[order[0]][1]
    middle = (xs[0] + xs[3]) / 2
    west, east = (xs[0] + xs[1]) / 2, (xs[2] + xs[3]) / 2
    feed = abs(port[0] - middle) + abs(port[1] - pins_y)
    arm = (east - west) / 2
    branch = max(abs(xs[0] - west), abs(xs[1] - west), abs(xs[2] - east), abs(xs[3] - east))
    print(f"Top clock port at ({port[0]:.2f}, {port[1]:.2f}); partition clock pins at "
          + ", ".join(f"{name} ({pins[name][0]:.1f}, {pins[name][1]:.1f}) {abs(port[0] - pins[name][0]) + abs(port[1] - pins[name][1]):.1f} um"
                      for name in order))
    print(f"Balanced tree: feed {feed:.1f} um to x = {middle:.1f}, arms {arm:.1f} um to x = {west:.1f} and "
          f"{east:.1f}, branches {branch:.1f} um, {feed + arm + branch:.1f} um from port to each pin")
    notch_x, notch_y = top_die[4], top_die[7]
    own = [sink for sink in top_sinks if sink[1] != "cce_partition"]
    print(f"Top's own clk sinks: {len(own)}, x {min(s[2][0] for s in own):.0f} to {max(s[2][0] for s in own):.0f} um, "
          f"y {min(s[2][1] for s in own):.0f} to {max(s[2][1] for s in own):.0f} um")
    print()

    # Wires of the plan: the rules' resistance, and the capacitance between
    # orthogonal wires with one free track on each side (the tree's spacing
    # rule on a track grid), or as extracted on the leaf nets now routed
    stack = sum(vias[f"V{index}"] for index in range(1, 5))
    spaced = lambda layer: extracted[layer][("routed", "triple")]
    wires = dict(
        upper=Wire((spaced("M5")[0] + spaced("M6")[0]) / 2, (spaced("M5")[1] + spaced("M6")[1]) / 2, stack),
        lower=Wire((spaced("M4")[0] + spaced("M5")[0]) / 2, (spaced("M4")[1] + spaced("M5")[1]) / 2, stack),
        leaf=Wire((setrc["M2"][0] + setrc["M3"][0]) / 2, (partition_fit["M2"] + partition_fit["M3"]) / 2,
                  vias["V1"] + vias["V2"]),
        top=Wire((spaced("M6")[0] + spaced("M7")[0]) / 2, (spaced("M6")[1] + spaced("M7")[1]) / 2,
                 stack + vias["V5"] + vias["V6"]))
    print("Plan wires (ohm/um, fF/um, via stack ohm):",
          ", ".join(f"{name} {wire.r:.1f} {wire.c:.3f} {wire.via:.0f}" for name, wire in wires.items()))
    print()

    gated = sum(1 for sink in partition_sinks if sink[1].startswith("SDF") and sink[4])
    own_registers = sum(1 for sink in own if not sink[1].startswith("fakeram"))
    summary = {}
    for flavour in ("L", "SL"):
        stages = tree_stages(library, flavour, wires, width, height, trunk, registers, gated)
        summary[(flavour, "partition")] = print_stages(
            f"Partition, clock pin to gated register ({FLAVOURS[flavour]})", stages, slew=20.0)
        stages = tree_stages(library, flavour, wires, width, height, trunk, registers, 0)
        summary[(flavour, "free")] = print_stages(
            f"Partition, clock pin to free register ({FLAVOURS[flavour]})", stages, slew=20.0)
        top = top_stages(library, flavour, wires, feed, arm, branch)
        summary[(flavour, "top")] = print_stages(
            f"Top, clock port to partition clock pin ({FLAVOURS[flavour]})", top, slew=20.0)
        own_width, own_height = notch_x / 2, top_die[3] - notch_y
        own_trunk = own_width / 2 + own_height / 2
        stages = tree_stages(library, flavour, wires, own_width, own_height, own_trunk, own_registers // 2, 0)
        summary[(flavour, "own")] = print_stages(
            f"Top's own registers from a root beside the partition pins, half of the west arm "
            f"({own_width:.0f} x {own_height:.0f} um, {own_registers // 2} registers, {FLAVOURS[flavour]})",
            stages, slew=20.0)

    # SRAM clock pin at the leaf level
    sram_cap = library.macro_clock_cap("fakeram_256x128")
    sram_leaf = [dict(name="SRAM leaf", cell=cell_of(library, "BUFx24", "SL"), count=srams, kind="point",
                      size=(5.0,), loads=lambda corner: [sram_cap], wire=wires["leaf"])]
    print_stages(f"SRAM clock pin leaf, fakeram_256x128 clk {sram_cap:.1f} fF", sram_leaf, slew=40.0)

    # Port paths. Route-7's partition pin registers and the clock at the notch
    # on route-7's placement (runs/README.rst, sections 2.25 and 2.28).
    before = {"SS": (214.0, 388.4), "FF": (157.0, 238.8)}
    print("Port paths: 13% of the latency that launch and capture do not share (ps)")
    header = f"{'Flavour':<9}{'Corner':<8}{'Level':<11}{'Before':>8}{'Plan':>8}{'Less':>8}{'Gain':>8}"
    print(header)
    print("-" * len(header))
    for flavour in ("L", "SL"):
        inside = summary[(flavour, "partition")]
        to_pin = summary[(flavour, "top")]
        for corner in CORNERS:
            top_before, inside_before = before[corner]
            for level, old, new in (("partition", inside_before, inside[corner]),
                                    ("top", top_before + inside_before, to_pin[corner] + inside[corner])):
                print(f"{FLAVOURS[flavour]:<9}{corner:<8}{level:<11}{old:8.1f}{new:8.1f}{old - new:8.1f}"
                      f"{0.13 * (old - new):8.1f}")
    print()
    print("Balance of the plan against the gated registers of the partition (ps)")
    for flavour in ("L", "SL"):
        for corner in CORNERS:
            inside = summary[(flavour, "partition")][corner]
            print(f"{FLAVOURS[flavour]:<9}{corner:<8}free registers {summary[(flavour, 'free')][corner] - inside:+6.1f}, "
                  f"top's own registers before trimming {summary[(flavour, 'own')][corner] - inside:+6.1f}")


def cell_of(library, base, flavour):
    return lambda corner: library.cell(base, flavour, corner)


def cap_of(library, base, flavour):
    return lambda corner: library.cell(base, flavour, corner).input_cap


# Trunk to the centre in two halves, then three levels of four arms down to
# 64 regions. Each arm has a buffer of its own at the node it leaves, so
# that no buffer drives more than one long wire. A region holds one driver
# for each gated group in it (the clock gate) and one for the free clock,
# each of which drives a fishbone to its leaves of 24 registers.
def tree_stages(library, flavour, wires, width, height, trunk, registers, gated):
    cell = lambda base: cell_of(library, base, flavour)
    cap = lambda base: cap_of(library, base, flavour)
    register_cap = library.cell("SDFHx1", "L", "SS").input_cap
    leaves = math.ceil(registers / 24)
    drivers = round(64 * 4.8) if gated else 128
    per_driver = max(1, round(leaves / drivers))
    per_node = max(1, round(drivers / 64))
    region_x, region_y = width / 8, height / 8
    region_cell = "ICGx5" if gated else "BUFx12f"
    leaf_length = 4.0 / wires["leaf"].c
    return [
        dict(name="root at the pin", cell=cell("BUFx24"), count=1, kind="point", size=(trunk / 2,),
             loads=lambda corner: [cap("BUFx24")(corner)], wire=wires["upper"]),
        dict(name="trunk repeater", cell=cell("BUFx24"), count=1, kind="point", size=(trunk / 2,),
             loads=lambda corner: [4 * cap("BUFx24")(corner)], wire=wires["upper"]),
        dict(name="centre arm", cell=cell("BUFx24"), count=4, kind="point", size=(2 * region_x + 2 * region_y,),
             loads=lambda corner: [4 * cap("BUFx16f")(corner)], wire=wires["upper"]),
        dict(name="quadrant arm", cell=cell("BUFx16f"), count=16, kind="point", size=(region_x + region_y,),
             loads=lambda corner: [4 * cap("BUFx12f")(corner)], wire=wires["upper"]),
        dict(name="sub-quadrant arm", cell=cell("BUFx12f"), count=64, kind="point",
             size=((region_x + region_y) / 2,), loads=lambda corner: [per_node * cap(region_cell)(corner)],
             wire=wires["lower"]),
        dict(name=f"region, {per_driver} leaves", cell=cell(region_cell), count=drivers, kind="fishbone",
             size=(region_y, region_x / 4), loads=lambda corner: [cap("BUFx12f")(corner)] * per_driver,
             wire=wires["lower"]),
        dict(name="leaf, 24 registers", cell=cell("BUFx12f"), count=leaves, kind="cluster", size=(leaf_length,),
             loads=lambda corner: [register_cap] * 24, wire=wires["leaf"]),
    ]


# Port, feed to the middle of the four pins, one arm to the middle of each
# pair, one branch to each pin and to the top's own root
def top_stages(library, flavour, wires, feed, arm, branch):
    cell = lambda base: cell_of(library, base, flavour)
    cap = lambda base: cap_of(library, base, flavour)
    port = dict(SS=21.3, FF=11.3)
    pin = lambda corner: cap("BUFx24")(corner) + 2.0 * wires["upper"].c
    return [
        dict(name="port (route-7)", cell=lambda corner: Fixed(port[corner], 20.0), count=1, kind="point",
             size=(2.0,), loads=lambda corner: [cap("BUFx24")(corner)], wire=wires["top"]),
        dict(name="root at the port", cell=cell("BUFx24"), count=1, kind="point", size=(feed,),
             loads=lambda corner: [2 * cap("BUFx24")(corner)], wire=wires["top"]),
        dict(name="middle arm", cell=cell("BUFx24"), count=2, kind="point", size=(arm,),
             loads=lambda corner: [3 * cap("BUFx24")(corner)], wire=wires["top"]),
        dict(name="branch to pin", cell=cell("BUFx24"), count=6, kind="point", size=(branch,),
             loads=lambda corner: [pin(corner)], wire=wires["top"]),
    ]


class Fixed:
    def __init__(self, delay, slew):
        self.name = "driving cell"
        self.delay = lambda slew_in, load: delay
        self.slew = lambda slew_in, load: slew


if __name__ == "__main__":
    main()
