#!/usr/bin/env python3
# =============================================================================
# compare_abstract.py
# Whether a changed partition abstract leaves the top's layout valid
# =============================================================================
"""Compare two LEF abstracts of one partition for the top's sake.

The top keeps its layout after a change to the partition only if the
partition's outline and its pins (every shape of every pin) are unchanged.
Obstructions that differ are written to a file, one line each with the
layer and the rectangle in the partition's coordinates, so that the top's routes can be checked against
them (flow/eco_abstract_drc.tcl).
"""

import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    """Outline, pin shapes and obstruction shapes by layer of a LEF macro."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if macro is None:
        raise ValueError(f"{path}: no macro")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        pins[pin.group(1)] = shapes(pin.group(2))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    return size.groups(), pins, shapes(obstruction.group(1)) if obstruction else {}


def shapes(text):
    """Rectangles by layer, in the order given."""
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None:
                raise ValueError(f"a RECT before any LAYER: {line.strip()}")
            found.setdefault(layer, []).append(tuple(words[1:5]))
    return {layer: sorted(rects) for layer, rects in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--changes", required=True, help="file of the obstructions that differ")
    args = parser.parse_args()

    base_size, base_pins, base_obs = read_abstract(args.base)
    size, pins, obs = read_abstract(args.changed)
    faults = []
    if size != base_size:
        faults.append(f"outline {' x '.join(size)} against {' x '.join(base_size)}")
    if set(pins) != set(base_pins):
        faults.append(f"pins differ: {sorted(set(pins) ^ set(base_pins))[:5]}")
    for name in sorted(set(pins) & set(base_pins)):
        if pins[name] != base_pins[name]:
            faults.append(f"pin {name} has other shapes")
    changes = []
    for layer in sorted(set(obs) | set(base_obs)):
        ours, theirs = set(obs.get(layer, [])), set(base_obs.get(layer, []))
        for rect in sorted(ours ^ theirs):
            changes.append((layer, rect))
    Path(args.changes).write_text("".join(f"{layer} {' '.join(rect)}\n" for layer, rect in changes))

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL the top's layout does not stand with {args.changed}")
        return 1
    layers = sorted({layer for layer, rect in changes})
    print(f"PASS outline and {len(pins)} pins equal; {len(changes)} obstruction shapes differ"
          f"{' on ' + ', '.join(layers) if layers else ''} ({args.changes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
