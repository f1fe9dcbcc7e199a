#!/usr/bin/env python3
"""Holds a routed level's wiring to the layer rules that the sign-off's routing check leaves out."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from figures import Figures, check_floorplan, known_masters, level_name, require

TOKENS = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
SKIPPED = {"TAPER", "VIRTUAL"}
TAKES_ARGUMENT = {"TAPERRULE", "STYLE"}

# Wires and vias that reach a partition pin from above or beside it may overlap the partition by this much.
PIN_REACH = 0.05


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else None


def paths(item):
    """Wire segments, vias and patches of one DEF net, as (layer, kind, geometry)."""
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", item)
    if not start:
        return
    text = re.sub(r"\+ (SHAPE|MASK) \w+", " ", item[start.start():])
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text):
        piece = re.split(r"\+ \w+", piece)[0].split()
        if not piece:
            continue
        layer = piece[0]
        tokens = TOKENS.findall(" ".join(piece[1:]))
        last = None
        skip = False
        for x, y, rx0, ry0, rx1, ry1, word in tokens:
            if skip:
                skip = False
            elif x:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and point != last:
                    yield layer, "wire", (last, point)
                last = point
            elif rx0 and last is not None:
                yield layer, "patch", (last[0] + int(rx0), last[1] + int(ry0), last[0] + int(rx1), last[1] + int(ry1))
            elif word in TAKES_ARGUMENT:
                skip = True
            elif word in SKIPPED or re.fullmatch(r"-?\d+", word):
                continue
            elif last is not None:
                yield layer, "via", last


def pin_shapes(lef_paths, names):
    """Signal pin rectangles of the named masters, in microns of the master's own frame."""
    shapes = {name: [] for name in names}
    for path in lef_paths:
        master = None
        signal = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in shapes else None
            elif master is None:
                continue
            elif words[0] == "PIN":
                signal = True
            elif words[0] == "USE" and signal:
                signal = words[1] in ("SIGNAL", "CLOCK")
            elif words[0] == "RECT" and signal:
                shapes[master].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "OBS":
                signal = False
    return shapes


def place(rectangle, width, height, orient, x, y):
    x0, y0, x1, y1 = rectangle
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError(f"partition orientation {orient} is not handled")
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def length_over(segment, box, zones):
    """Length of a segment inside a box, less the parts within any of the zones."""
    (ax, ay), (bx, by) = segment
    if ay == by:
        along, across, low, high, index = (min(ax, bx), max(ax, bx)), ay, box[1], box[3], 0
    elif ax == bx:
        along, across, low, high, index = (min(ay, by), max(ay, by)), ax, box[0], box[2], 1
    else:
        return 0.0 if not (inside((ax, ay), box) or inside((bx, by), box)) else float(abs(bx - ax) + abs(by - ay))
    if not low < across < high:
        return 0.0
    start, end = max(along[0], box[index]), min(along[1], box[index + 2])
    if end <= start:
        return 0.0
    covered = sorted((zone[index], zone[index + 2]) for zone in zones if zone[1 - index] <= across <= zone[3 - index])
    free = 0.0
    position = start
    for zone_start, zone_end in covered:
        if zone_start > position:
            free += min(zone_start, end) - position
        position = max(position, zone_end)
        if position >= end:
            break
    return free + max(0.0, end - position)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    args = parser.parse_args()
    require([args.def_file, *args.lef, args.limits])

    routing = tomllib.loads(Path(args.limits).read_text()).get("routing", {})
    top_layer = routing["top_layer"]
    supply_layer = routing["top_supply_layer"]
    text = Path(args.def_file).read_text()
    layout = check_floorplan.Layout(args.def_file)
    masters = check_floorplan.read_lefs(args.lef)
    figures = Figures(level_name(args.def_file))
    if not known_masters(layout, masters, figures):
        return figures.finish()
    micron = layout.units

    # partitions with their pin zones
    blocks = {name: component for name, component in layout.components.items() if component["master"] in args.partition}
    if args.partition and not blocks:
        figures.judge("partitions", "none placed", f"instances of {', '.join(args.partition)}", False)
    shapes = pin_shapes(args.lef, {component["master"] for component in blocks.values()})
    partitions = {}
    for name, component in sorted(blocks.items()):
        width, height = masters[component["master"]]["size"]
        frame = (0.0, 0.0, width, height)
        box = tuple(round(value * micron) for value in place(frame, width, height, component["orient"], 0, 0))
        box = (box[0] + component["x"], box[1] + component["y"], box[2] + component["x"], box[3] + component["y"])
        zones = []
        for rectangle in shapes[component["master"]]:
            x0, y0, x1, y1 = place(rectangle, width, height, component["orient"], component["x"] / micron, component["y"] / micron)
            zones.append(tuple(round(value * micron) for value in (x0 - PIN_REACH, y0 - PIN_REACH, x1 + PIN_REACH, y1 + PIN_REACH)))
        partitions[name] = (box, zones)

    # signal and clock wiring
    total = 0.0
    nets = 0
    over_length = 0.0
    over_shapes = 0
    first_wire = first_shape = None
    for item in check_floorplan.statements(text, "NETS"):
        name = check_floorplan.unescape(item.split()[1])
        use = re.search(r"\+ USE (\w+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        routed = False
        for layer, kind, geometry in paths(item):
            routed = True
            if kind == "wire":
                (ax, ay), (bx, by) = geometry
                total += abs(bx - ax) + abs(by - ay)
            if layer == top_layer and kind != "via":
                continue
            for box, zones in partitions.values():
                if kind == "wire":
                    length = length_over(geometry, box, zones)
                    if length:
                        over_length += length
                        first_wire = first_wire or f"{name} on {layer}"
                elif kind == "via":
                    if inside(geometry, box) and not any(inside(geometry, zone) for zone in zones):
                        over_shapes += 1
                        first_shape = first_shape or f"{name} at {layer}"
                else:
                    x0, y0, x1, y1 = geometry
                    overlaps = x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1
                    if overlaps and not any(z[0] <= x0 and z[1] <= y0 and x1 <= z[2] and y1 <= z[3] for z in zones):
                        over_shapes += 1
                        first_shape = first_shape or f"{name} on {layer}"
        nets += routed
    figures.judge("signal and clock wiring", f"{total / micron:.0f} um on {nets} net{'s' * (nets != 1)}", "a routed layout", total > 0)
    if partitions:
        hint = f" (first {first_wire})" if first_wire else ""
        figures.judge(f"wiring over partitions off {top_layer}", f"{over_length / micron:.3f} um{hint}", "0 um", over_length == 0)
        hint = f" (first {first_shape})" if first_shape else ""
        figures.judge("vias and patches over partitions", f"{over_shapes}{hint}", "0 outside partition pins", over_shapes == 0)

    # supply pins
    pin_layers = set()
    for item in check_floorplan.statements(text, "PINS"):
        if re.search(r"\+ USE (POWER|GROUND)", item):
            pin_layers.update(re.findall(r"\+ LAYER (\w+)", item))
    figures.judge("supply pin layers", ", ".join(sorted(pin_layers)) or "none", f"{supply_layer} only", pin_layers == {supply_layer})

    # supply straps above the signal layers, over every partition
    if partitions:
        straps = {}
        for item in check_floorplan.statements(text, "SPECIALNETS"):
            if not re.search(r"\+ USE (POWER|GROUND)", item):
                continue
            net = check_floorplan.unescape(item.split()[1])
            for layer, kind, geometry in paths(item):
                if kind == "wire":
                    straps.setdefault(net, []).append((layer, geometry))
        for index in range(layer_index(top_layer) + 1, layer_index(supply_layer) + 1):
            layer = f"M{index}"
            counts = []
            for net in sorted(straps):
                for name, (box, _) in partitions.items():
                    crossing = sum(1 for strap_layer, segment in straps[net]
                                   if strap_layer == layer and length_over(segment, box, []) > 0)
                    counts.append((crossing, f"{net} over {name}"))
            fewest = min(counts, default=(0, "no supply net"))
            figures.judge(f"supply straps on {layer} over each partition", f"fewest {fewest[0]} ({fewest[1]})",
                          "at least 1 of each supply", fewest[0] > 0)
    return figures.finish()


if __name__ == "__main__":
    sys.exit(main())
