#!/usr/bin/env python3
"""Holds each level's static drop to its share of the supply, and the levels together to their sum."""

import argparse
import sys
import tomllib
from pathlib import Path

from figures import Figures, require


def read_figures(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()[1:] if line.strip()]
    return {name: float(value) for name, value in rows}


def read_limit(path):
    return float(tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"])


def drops(figures):
    volts = figures["supply_v"]
    return {name.removeprefix("drop_mv_"): 100.0 * value / 1000.0 / volts for name, value in figures.items() if name.startswith("drop_mv_")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="the level's measured drops")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--inner", nargs=3, metavar=("LEVEL", "FIGURES", "LIMITS"),
                        help="a partition below this level, whose drop adds to it")
    parser.add_argument("--landings", help="the same partition fed where the top's via stacks land, without them")
    args = parser.parse_args()
    inputs = [args.figures, args.limits] + (args.inner[1:] if args.inner else []) + ([args.landings] if args.landings else [])
    require(inputs)

    measured = read_figures(args.figures)
    limit = read_limit(args.limits)
    figures = Figures(args.level)
    level_drops = drops(measured)
    if not level_drops:
        figures.judge("IR drop", "no supply net measured", f"{limit:g}% of the supply", False)
    for net, percent in sorted(level_drops.items()):
        figures.judge(f"IR drop on {net}", f"{percent:.3f}% of {measured['supply_v']:g} V at {measured['power_mw']:.1f} mW, "
                      f"margin {limit - percent:.3f}%", f"{limit:g}%", percent <= limit)

    if args.landings:
        landing_drops = drops(read_figures(args.landings))
        for net, percent in sorted(level_drops.items()):
            if net not in landing_drops:
                figures.judge(f"IR drop on {net} at the landings", "not measured", "a figure", False)
                continue
            print(f"{args.level} IR drop on {net} at the landings alone: {landing_drops[net]:.3f}%, "
                  f"so the stacks add {percent - landing_drops[net]:.3f}% (not judged)")

    for name, value in sorted(measured.items()):
        if name.startswith("macro_drop_mv_"):
            net = name.removeprefix("macro_drop_mv_")
            print(f"{args.level} IR drop on {net} at the node that draws a macro's current: "
                  f"{100.0 * value / 1000.0 / measured['supply_v']:.3f}% (not judged, a single node per macro)")

    # The two worst drops are added as if they met at one cell of a partition, which bounds every cell.
    if args.inner:
        inner_level, inner_path, inner_limits = args.inner
        inner_drops = drops(read_figures(inner_path))
        total_limit = limit + read_limit(inner_limits)
        for net, percent in sorted(level_drops.items()):
            total = percent + inner_drops.get(net, float("inf"))
            figures.judge(f"IR drop on {net} with {inner_level}", f"{total:.3f}%, margin {total_limit - total:.3f}%",
                          f"{total_limit:g}%", total <= total_limit)
    return figures.finish()


if __name__ == "__main__":
    sys.exit(main())
