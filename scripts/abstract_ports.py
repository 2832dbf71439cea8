#!/usr/bin/env python3
"""Give each signal pin of a partition's abstract LEF the metal of its own net.

The abstract writer keeps the drawn shapes within the edge band as
obstruction of no net: the pin's own rectangle and the wire that carries the
pin's net on from it. A top-level wire that ends on the pin then ends against
foreign metal in the abstract, while in the merged layout its own net goes
on. The router's rule checker reads end-of-line keep-out markers there.

This step moves, for each signal pin, every obstruction rectangle on the pin's
layer that overlaps or abuts the pin, directly or through a chain of such
rectangles, into the pin's port. Metal on one layer that touches is one net,
so the moved shapes are the pin's own. Obstructions that repeat the pin's
rectangle are dropped. Large rectangles (the closed interior, wider than
--max-wire in both directions) are left as obstruction and end a chain.

Usage: abstract_ports.py IN.lef OUT.lef [--max-wire UM] [--report FILE] [--no-move]

It fails (exit 1) if, after the move, an obstruction on a pin's layer still
touches one of that layer's signal pins, or if the input has no pin or no
obstruction section.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def box(match):
    return tuple(float(match.group(i)) for i in range(2, 6))


def touches(a, b, eps=1e-6):
    return a[0] <= b[2] + eps and b[0] <= a[2] + eps and a[1] <= b[3] + eps and b[1] <= a[3] + eps


def wire_like(rect, max_wire):
    return min(rect[2] - rect[0], rect[3] - rect[1]) <= max_wire


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--max-wire", type=float, default=0.2,
                        help="a rectangle narrower than this (um) in one direction is a wire")
    parser.add_argument("--report", help="write one line for each moved rectangle")
    parser.add_argument("--no-move", action="store_true",
                        help="move nothing, so that the closing check is seen to fail on the LEF as written")
    args = parser.parse_args()

    lines = open(args.lef_in).read().split("\n")

    # --- Pins: name -> {layer: [rects]}, and where each pin's PORT ends
    pins, ports_end, supplies = {}, {}, set()
    current, layer, in_port, obs_start, obs_end = None, None, False, None, None
    for at, line in enumerate(lines):
        stripped = line.strip()
        if obs_start is None and (m := re.match(r"^PIN\s+(\S+)$", stripped)):
            current, layer = m.group(1), None
            pins[current] = {}
        elif current and re.match(r"^USE\s+(POWER|GROUND)\s*;", stripped):
            supplies.add(current)
        elif current and stripped == "PORT":
            in_port = True
        elif current and in_port and stripped == "END":
            in_port = False
            ports_end[current] = at
        elif current and stripped == f"END {current}":
            current = None
        elif current and in_port and (m := LAYER.match(line)):
            layer = m.group(1)
        elif current and in_port and (m := RECT.match(line)):
            pins[current].setdefault(layer, []).append(box(m))
        elif stripped == "OBS":
            obs_start = at
        elif obs_start is not None and obs_end is None and stripped == "END":
            obs_end = at
    signals = {name: shapes for name, shapes in pins.items() if name not in supplies}
    if not signals or obs_start is None or obs_end is None:
        sys.exit("abstract_ports: FAIL: the LEF has no signal pin or no OBS section")

    # --- Obstructions: [(line index, layer, rect)]
    obstructions, layer = [], None
    for at in range(obs_start + 1, obs_end):
        if m := LAYER.match(lines[at]):
            layer = m.group(1)
        elif m := RECT.match(lines[at]):
            obstructions.append((at, layer, box(m)))

    by_layer = {}
    for entry in obstructions:
        by_layer.setdefault(entry[1], []).append(entry)

    # --- Chains from each pin through touching obstruction rectangles. Wire-like
    # rectangles are binned on a 1 um grid so that each search stays local.
    def cells(rect):
        return [(x, y) for x in range(int(rect[0]) - 1, int(rect[2]) + 1) for y in range(int(rect[1]) - 1, int(rect[3]) + 1)]

    bins = {}
    for entry in obstructions:
        if wire_like(entry[2], args.max_wire):
            for cell in cells(entry[2]):
                bins.setdefault((entry[1], cell), []).append(entry)

    moved, dropped, added, report = set(), set(), {}, []
    for name, shapes in sorted(signals.items()) if not args.no_move else ():
        for pin_layer, rects in shapes.items():
            frontier, owned = list(rects), []
            while frontier:
                shape = frontier.pop()
                near = {entry[0]: entry for cell in cells(shape) for entry in bins.get((pin_layer, cell), ())}
                for at, _, rect in near.values():
                    if at in moved or at in dropped or not touches(shape, rect):
                        continue
                    if any(rect == own for own in rects):
                        dropped.add(at)
                        report.append(f"{name} {pin_layer} drop {rect}")
                    else:
                        moved.add(at)
                        owned.append(rect)
                        frontier.append(rect)
                        report.append(f"{name} {pin_layer} port {rect}")
            if owned:
                added.setdefault(name, []).append((pin_layer, owned))

    # --- Check: no obstruction left on a pin layer touches a signal pin
    kept = [entry for entry in obstructions if entry[0] not in moved | dropped]
    kept_at = {entry[0] for entry in kept}
    left = []
    for name, shapes in signals.items():
        for pin_layer, rects in shapes.items():
            for own in rects:
                near = {entry[0]: entry for cell in cells(own) for entry in bins.get((pin_layer, cell), ())}
                left += [f"{name} {pin_layer} {rect}" for at, _, rect in near.values() if at in kept_at and touches(rect, own)]
    if left:
        sys.exit(f"abstract_ports: FAIL: {len(left)} obstruction rectangles still touch their pins, e.g. {left[:3]}")

    # --- Write: ports grow, obstructions shrink; empty LAYER statements are removed
    def fmt(rect):
        return " ".join(f"{v:.4f}".rstrip("0").rstrip(".") for v in rect)

    out = []
    ends = {at: name for name, at in ports_end.items()}
    gone = moved | dropped
    for at, line in enumerate(lines):
        if at in gone:
            continue
        if at in ends and ends[at] in added:
            for pin_layer, owned in added[ends[at]]:
                out.append(f"      LAYER {pin_layer} ;")
                out.extend(f"        RECT  {fmt(rect)} ;" for rect in owned)
        out.append(line)
    # Drop LAYER lines in OBS that lost all their rectangles
    text = "\n".join(out)
    text = re.sub(r"\n\s*LAYER \S+ ;(?=\n\s*(LAYER \S+ ;|END)\n)", "", text)
    header = (f"# generated by scripts/abstract_ports.py from {args.lef_in}: "
              f"{len(moved)} obstruction rectangles moved into {len(added)} pins' ports, {len(dropped)} repeats of pins dropped\n")
    with open(args.lef_out, "w") as stream:
        stream.write(header + text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    print(f"abstract_ports: {len(signals)} signal pins; {len(moved)} obstruction rectangles moved into "
          f"{len(added)} pins' ports; {len(dropped)} repeats of pins dropped; {len(kept)} obstruction rectangles kept")


if __name__ == "__main__":
    main()
