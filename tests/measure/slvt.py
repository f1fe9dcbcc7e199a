#!/usr/bin/env python3
"""Counts the share of SLVT cells among the standard cells of one level."""

import argparse
import sys

from figures import Figures, check_floorplan, known_masters, level_name, require

LOGIC = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()
    require([args.def_file, *args.lef])

    layout = check_floorplan.Layout(args.def_file)
    masters = check_floorplan.read_lefs(args.lef)
    figures = Figures(level_name(args.def_file))
    if not known_masters(layout, masters, figures):
        return figures.finish()

    # fill and decap take the implant of the cells beside them, and taps hold no logic, so only logic cells count
    cells = [component["master"] for component in layout.components.values() if masters[component["master"]]["class"] in LOGIC]
    slvt = sum(master.endswith("_SL") for master in cells)
    percent = 100.0 * slvt / len(cells) if cells else 0.0
    figures.judge("SLVT share", f"{percent:.2f}% ({slvt} of {len(cells)} cells)", f"at most {args.max_percent:g}%",
                  bool(cells) and percent <= args.max_percent)
    return figures.finish()


if __name__ == "__main__":
    sys.exit(main())
