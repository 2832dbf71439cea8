#!/usr/bin/env python3
# =============================================================================
# merge_gate_copies.py
# Netlist with clock gate copies folded into their gates
# =============================================================================
"""Fold the layout's clock gate copies back into the gates they copy.

The clock tree splits each clock gate into copies beside groups of its
registers (flow/clock_plan.tcl). A copy is named after its gate with a
suffix _copy_N. This script moves every load of a copy's output onto the
gate's output and removes the copy, so that the netlist holds the RTL's one
gate per group. It proves nothing itself: the equivalence check compares
the folded netlist with the RTL, and the layout's netlist with the folded
one, register by register (tools/tools.mk).
"""

import argparse
import re
import sys
from pathlib import Path

COPY = re.compile(r"^(?P<gate>.+)_copy_\d+$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def parse(text):
    """Split a flat netlist into its header, its instances and its tail."""
    start = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    instances = []
    statements = text[start:end].split(";")
    header = text[:start]
    body = []
    for statement in statements:
        stripped = statement.strip()
        if not stripped:
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", stripped, re.S)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            raw = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            instances.append({"cell": match.group(1), "name": name_of(match.group(2)),
                              "token": match.group(2), "raw": raw,
                              "pins": {pin: name_of(net) for pin, net in raw.items()}})
        else:
            body.append(stripped)
    return header, body, instances, text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header, body, instances, tail = parse(text)
    by_name = {inst["name"]: inst for inst in instances}

    faults = []
    copies = {}
    for inst in instances:
        match = COPY.match(inst["name"])
        if not match or not inst["cell"].startswith("ICG"):
            continue
        gate = by_name.get(match.group("gate"))
        if gate is None:
            faults.append(f"{inst['name']}: no gate {match.group('gate')}")
            continue
        if not gate["cell"].startswith("ICG"):
            faults.append(f"{inst['name']}: its gate is a {gate['cell']}")
        copies[inst["name"]] = gate

    moved = {by_name[name]["pins"]["GCLK"]: gate["raw"]["GCLK"] for name, gate in copies.items()}
    loads = 0
    out = [header]
    for statement in body:
        out.append(" " + statement + ";")
    for inst in instances:
        if inst["name"] in copies:
            continue
        pins = []
        for pin, net in inst["raw"].items():
            if inst["pins"][pin] in moved and pin != "GCLK":
                net = moved[inst["pins"][pin]]
                loads += 1
            pins.append(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})")
        out.append(f" {inst['cell']} {inst['token']} ({', '.join(pins)});")
    out.append(tail)

    with open(args.report, "w") as report:
        gates = sorted({gate["name"] for gate in copies.values()})
        for gate in gates:
            count = sum(1 for g in copies.values() if g["name"] == gate)
            report.write(f"{gate}: {count} copies folded\n")
        report.write(f"{len(copies)} copies, {loads} loads moved\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    if faults:
        print(f"FAIL {len(faults)} copies without a clock gate of their name (see {args.report})")
        return 1
    if not copies:
        print("FAIL no clock gate copies found")
        return 1
    Path(args.output).write_text("\n".join(out))
    print(f"PASS {len(copies)} clock gate copies folded into {len(set(g['name'] for g in copies.values()))} gates, "
          f"{loads} loads moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
