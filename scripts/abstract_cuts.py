#!/usr/bin/env python3
"""Add a partition's drawn cuts in the edge band to its abstract LEF.

The abstract writer keeps the partition's metal as drawn within the edge band
but no cut shape, so the top's router does not see the partition's own vias
at its pins and may put a via of its own beside one, closer than the cut
layer's spacing rule. This step reads the partition's GDS, takes every shape
on the listed cut layers that lies within BAND um of the die's edge (the
whole hierarchy, flattened), and adds each as an obstruction rectangle on
that cut layer to the LEF's OBS section.

Usage: abstract_cuts.py IN.lef GDS OUT.lef --band UM --layer NAME=GDS_LAYER ...
                        [--report FILE]

It fails (exit 1) if the LEF has no OBS section or no SIZE, the GDS has not
exactly one top cell, a cut layer is missing from the GDS, or no cut lies in
the band on any listed layer.
"""

import argparse
import re
import sys

import klayout.db as db


def lef_number(value):
    """A coordinate in um as the LEF writes it: at most four decimals, no trailing zeros."""
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("gds")
    parser.add_argument("lef_out")
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--layer", action="append", required=True, help="LEF name=GDS layer number")
    parser.add_argument("--report")
    args = parser.parse_args()

    text = open(args.lef_in).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{args.lef_in}: no SIZE statement")
    width, height = float(size.group(1)), float(size.group(2))
    obs = list(re.finditer(r"^  OBS\s*$", text, re.M))
    if len(obs) != 1:
        sys.exit(f"{args.lef_in}: {len(obs)} OBS sections, expected one")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu
    bbox = top.dbbox()
    # The band is measured from the die, which starts at the origin
    die = db.Region(db.DBox(0, 0, width, height).to_itype(dbu))
    inner = db.Region(db.DBox(args.band, args.band, width - args.band, height - args.band).to_itype(dbu))
    band = die - inner

    lines = []
    counts = {}
    for entry in args.layer:
        name, number = entry.split("=")
        index = layout.find_layer(int(number), 0)
        if index is None:
            sys.exit(f"{args.gds}: no shapes on layer {number}/0 ({name})")
        cuts = db.Region(top.begin_shapes_rec(index))
        inside = cuts.interacting(band)
        counts[name] = inside.count()
        if inside.is_empty():
            continue
        lines.append(f"    LAYER {name} ;\n")
        for polygon in inside.each():
            box = polygon.bbox().to_dtype(dbu)
            lines.append("     RECT  " + " ".join(lef_number(v) for v in (box.left, box.bottom, box.right, box.top)) + " ;\n")
    if not any(counts.values()):
        sys.exit(f"{args.gds}: no cut within {args.band} um of the edge on {', '.join(counts)}")

    at = obs[0].end() + 1
    with open(args.lef_out, "w") as out:
        out.write(text[:at] + "".join(lines) + text[at:])
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    message = (f"{args.lef_out}: cuts within {args.band} um of the edge added as obstructions: {summary} "
               f"(GDS box {bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f}, die {width} x {height})")
    print(message)
    if args.report:
        open(args.report, "w").write(message + "\n")


if __name__ == "__main__":
    main()
