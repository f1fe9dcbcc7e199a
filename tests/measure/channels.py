#!/usr/bin/env python3
"""Measures the channels between the partitions of a top level and between them and its outline."""

import argparse
import sys

from figures import Figures, check_floorplan, known_masters, level_name, require

SIDES = ("north", "south", "east", "west")
LOGIC = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def facing(box, side, other):
    """Gap from one side of box to other, which must lie beyond that side and overlap it along the side."""
    x0, y0, x1, y1 = box
    ox0, oy0, ox1, oy1 = other
    if side in ("north", "south"):
        if not (ox0 < x1 and x0 < ox1):
            return None
        gap = oy0 - y1 if side == "north" else y0 - oy1
        span = (max(x0, ox0), min(x1, ox1))
    else:
        if not (oy0 < y1 and y0 < oy1):
            return None
        gap = ox0 - x1 if side == "east" else x0 - ox1
        span = (max(y0, oy0), min(y1, oy1))
    return (gap, span) if gap >= 0 else None


def channel_box(box, side, gap, span):
    x0, y0, x1, y1 = box
    return {
        "north": (span[0], y1, span[1], y1 + gap),
        "south": (span[0], y0 - gap, span[1], y0),
        "east": (x1, span[0], x1 + gap, span[1]),
        "west": (x0 - gap, span[0], x0, span[1]),
    }[side]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()
    require([args.def_file, *args.lef, *args.settings])

    settings = check_floorplan.read_settings(args.settings)
    layout = check_floorplan.Layout(args.def_file)
    checker = check_floorplan.Checker(layout, check_floorplan.read_lefs(args.lef), settings, {})
    figures = Figures(level_name(args.def_file))
    if not known_masters(layout, checker.masters, figures):
        return figures.finish()
    micron = checker.micron
    limit = float(settings["channel_max"])
    declared = set(zip(*[iter(check_floorplan.tcl_list(settings.get("plain_channels", "")))] * 2))

    partitions = {name: checker.box(component) for name, component in sorted(layout.components.items())
                  if checker.is_block(component)}
    cells = [checker.box(component) for component in layout.components.values()
             if checker.masters[component["master"]]["class"] in LOGIC]
    if not partitions:
        figures.judge("partitions", "none placed", "at least one", False)
        return figures.finish()

    # outline edges as boxes of no width
    points = layout.die_points
    edges = [(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)) for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1])]

    # nearest facing object on each side of each partition
    seen = set()
    for name, box in partitions.items():
        for side in SIDES:
            nearest = None
            for other, other_box in partitions.items():
                found = facing(box, side, other_box) if other != name else None
                if found and (nearest is None or found[0] < nearest[0]):
                    nearest = (*found, other)
            for edge in edges:
                across = edge[1] == edge[3] if side in ("north", "south") else edge[0] == edge[2]
                found = facing(box, side, edge) if across else None
                if found and (nearest is None or found[0] < nearest[0]):
                    nearest = (*found, "outline")
            if nearest is None:
                figures.judge(f"channel {name} {side}", "faces nothing", "inside the outline", False)
                continue
            gap, span, other = nearest
            key = frozenset((name, other)) if other != "outline" else (name, side)
            if key in seen:
                continue
            seen.add(key)

            # A channel that holds logic cells is part of the spine (a band, the trunk or the hub), which
            # the floorplan sizes from its own content; only empty or declared plain channels are held
            # to the limit.
            x0, y0, x1, y1 = channel_box(box, side, gap, span)
            inside = [cell for cell in cells if cell[0] < x1 and x0 < cell[2] and cell[1] < y1 and y0 < cell[3]]
            label = f"channel {name} {side} to {other}"
            width = f"{gap / micron:.3f} um"
            if (name, side) in declared or not inside:
                figures.judge(label, f"{width}, plain", f"{limit:g} um", gap <= limit * micron)
            else:
                area = sum((cx1 - cx0) * (cy1 - cy0) for cx0, cy0, cx1, cy1 in inside)
                density = 100.0 * area / ((x1 - x0) * (y1 - y0))
                figures.judge(label, f"{width}, a spine area of {len(inside)} cell{'s' * (len(inside) != 1)} ({density:.1f}% full)",
                              f"{limit:g} um on plain channels only", True)
    return figures.finish()


if __name__ == "__main__":
    sys.exit(main())
