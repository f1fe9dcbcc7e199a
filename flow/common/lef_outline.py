"""Clips the obstructions of a LEF abstract to the die outline of its DEF."""

import argparse
import os
import re
import sys

import klayout.db as db


def die_outline(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[0::2], values[1::2]))
                break
        else:
            sys.exit(f"{def_file}: no DIEAREA")
    # two points give a rectangle
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, db.Region(db.Polygon([db.Point(x, y) for x, y in points]))


def rectangles(region):
    found = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if piece.area() != box.area():
                sys.exit(f"obstruction piece {piece} is not a rectangle")
            found.append(box)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die = die_outline(args.def_file)
    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"{args.lef}: no OBS section")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")

    # obstruction shapes by layer, as the abstract writer gives them
    shapes = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, db.Region())
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
            shapes[layer].insert(db.Box(x0, y0, x1, y1))
        else:
            sys.exit(f"{args.lef}: unexpected obstruction line '{line.strip()}'")

    digits = len(str(units)) - 1
    body = ["  OBS"]
    clipped = 0
    for layer, region in shapes.items():
        inside = region & die
        clipped += 1 if (region - die).area() else 0
        body.append(f"    LAYER {layer} ;")
        for box in rectangles(inside):
            corners = " ".join(f"{value / units:.{digits}f}" for value in (box.left, box.bottom, box.right, box.top))
            body.append(f"     RECT  {corners} ;")

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines[:start] + body + lines[end:]))
    os.replace(args.out + ".new", args.out)
    print(f"{args.out}: obstructions of {clipped} of {len(shapes)} layers clipped to the die outline")


if __name__ == "__main__":
    main()
