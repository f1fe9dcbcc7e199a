#!/usr/bin/env python3
"""Holds a partition's routed utilization to the target that sized its outline."""

import argparse
import sys

from figures import Figures, check_floorplan, known_masters, level_name, require


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="points either side of the target")
    args = parser.parse_args()
    require([args.def_file, *args.lef, *args.settings])

    settings = check_floorplan.read_settings(args.settings)
    layout = check_floorplan.Layout(args.def_file)
    checker = check_floorplan.Checker(layout, check_floorplan.read_lefs(args.lef), settings, {})
    figures = Figures(level_name(args.def_file))
    if not known_masters(layout, checker.masters, figures):
        return figures.finish()

    # cells, taps and macros over the core
    x0, y0, x1, y1 = checker.core()
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for component in layout.components.values():
        if checker.masters[component["master"]]["class"] == "CORE SPACER":
            continue
        width, height = checker.size(component)
        used += width * height
    percent = 100.0 * used / core_area

    target = float(settings["core_utilization"])
    low, high = target - args.tolerance, target + args.tolerance
    figures.judge("utilization", f"{percent:.2f}% of {core_area / checker.micron ** 2:.0f} um2",
                  f"{target:g}% +/- {args.tolerance:g} points", low <= percent <= high)
    return figures.finish()


if __name__ == "__main__":
    sys.exit(main())
