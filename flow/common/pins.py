#!/usr/bin/env python3
"""Writes the pin list of a routed level from its DEF: one row a pin, in um."""

import argparse
import re
import sys


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    xs, ys = die[0::2], die[1::2]
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit(f"{args.def_file}: no PINS section")

    rows = []
    for entry in re.split(r"\n\s*- ", "\n" + pins.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            sys.exit(f"{args.def_file}: pin {name} has no placed shape")
        layer = shapes[0][0]
        x = int(place.group(1)) + (int(shapes[0][1]) + int(shapes[0][3])) // 2
        y = int(place.group(2)) + (int(shapes[0][2]) + int(shapes[0][4])) // 2
        if use in ("POWER", "GROUND"):
            rows.append((name, direction, use, layer, f"{len(shapes)} shapes", "", ""))
            continue
        distances = {"west": x - min(xs), "east": max(xs) - x, "south": y - min(ys), "north": max(ys) - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > units:
            edge = "inner"
        rows.append((name, direction, use, layer, f"{x / units:.3f}", f"{y / units:.3f}", edge))

    if len(rows) != int(pins.group(1)):
        sys.exit(f"{args.def_file}: {len(rows)} pins read, the section states {pins.group(1)}")
    rows.sort(key=lambda row: natural(row[0]))
    with open(args.out, "w") as out:
        out.write(f"# pins of {args.def_file}, written by flow/common/pins.py\n")
        out.write("pin\tdirection\tuse\tlayer\tx_um\ty_um\tedge\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"{args.out}: {len(rows)} pins")


if __name__ == "__main__":
    main()
