#!/usr/bin/env python3
# =============================================================================
# notch_lef.py
# Abstract LEF of an L-shaped block with its notch open
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The notch is the corner of the box that the die polygon leaves out, and its
# inner vertex is the one vertex strictly inside the box.
def notch_of(def_path):
    with open(def_path, encoding="latin-1") as file:
        for line in file:
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise ValueError(f"{def_path}: no DIEAREA")
        else:
            raise ValueError(f"{def_path}: no DIEAREA")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    corners = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in points]
    if len(points) != 6 or len(inner) != 1 or len(corners) != 1:
        raise ValueError(f"{def_path}: the die is not a box with one corner left out")
    (ix, iy), (cx, cy) = inner[0], corners[0]
    return (min(ix, cx), min(iy, cy), max(ix, cx), max(iy, cy)), (ix, iy), (cx, cy)


# -----------------------------------------------------------------------------
# LEF obstructions
# -----------------------------------------------------------------------------
# Returns the lines before and after the OBS section and its rectangles by
# layer, in the order of the layers.
def read_lef(path):
    before, after, layers = [], [], {}
    section, layer = "before", None
    with open(path, encoding="latin-1") as file:
        for line in file:
            words = line.split()
            if section == "before" and words == ["OBS"]:
                section = "obs"
                continue
            if section == "obs":
                if words == ["END"]:
                    section = "after"
                elif words and words[0] == "LAYER":
                    layer = words[1]
                    layers.setdefault(layer, [])
                elif words and words[0] == "RECT":
                    layers[layer].append(tuple(nm(word) for word in words[1:5]))
                elif words:
                    raise ValueError(f"{path}: unread OBS line: {line.strip()}")
                continue
            (before if section == "before" else after).append(line)
    if section != "after":
        raise ValueError(f"{path}: no complete OBS section")
    return before, layers, after


def subtract(box, cut):
    x0, y0, x1, y1 = box
    a, b, c, d = cut
    if a >= x1 or c <= x0 or b >= y1 or d <= y0:
        return [box]
    pieces = []
    if y0 < b:
        pieces.append((x0, y0, x1, b))
    if d < y1:
        pieces.append((x0, d, x1, y1))
    low, high = max(y0, b), min(y1, d)
    if x0 < a:
        pieces.append((x0, low, a, high))
    if c < x1:
        pieces.append((c, low, x1, high))
    return pieces


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="open the notch of an L-shaped block's abstract LEF")
    parser.add_argument("--edge", required=True, type=Path, help="LEF with the layers closed but near the box")
    parser.add_argument("--drawn", required=True, type=Path, help="LEF with every shape as drawn")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="DEF that holds the die")
    parser.add_argument("--band", required=True, type=float, help="um kept as drawn along the notch edges")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    notch, inner, corner = notch_of(arguments.def_path)
    band = nm(str(arguments.band))

    # The notch and a band along both of its edges form one box, which
    # takes the drawn shapes in place of the closed layers.
    opened = (notch[0] - band if corner[0] > inner[0] else notch[0],
              notch[1] - band if corner[1] > inner[1] else notch[1],
              notch[2] + band if corner[0] < inner[0] else notch[2],
              notch[3] + band if corner[1] < inner[1] else notch[3])

    before, edge_layers, after = read_lef(arguments.edge)
    _, drawn_layers, _ = read_lef(arguments.drawn)

    layers = {}
    for layer in list(edge_layers) + [name for name in drawn_layers if name not in edge_layers]:
        kept = []
        for box in edge_layers.get(layer, []):
            kept.extend(subtract(box, opened))
        for box in drawn_layers.get(layer, []):
            inside = clip(box, opened)
            if inside:
                kept.extend(subtract(inside, notch))
        if kept:
            layers[layer] = kept

    with open(arguments.out, "w") as out:
        out.writelines(before)
        out.write("  OBS\n")
        for layer, boxes in layers.items():
            out.write(f"    LAYER {layer} ;\n")
            for box in boxes:
                out.write(f"     RECT  {' '.join(um(value) for value in box)} ;\n")
        out.write("  END\n")
        out.writelines(after)

    print(f"notch {' '.join(um(value) for value in notch)} um opened with a {arguments.band} um band, "
          f"{sum(len(boxes) for boxes in layers.values())} obstructions on {len(layers)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
