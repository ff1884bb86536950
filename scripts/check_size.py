#!/usr/bin/env python3
import argparse
import sys

import layout_figures as figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or flat Verilog netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    parser.add_argument("--limits", help="limits file (default: signoff/pimc.limits.toml)")
    parser.add_argument("--planned", type=int, default=89500)
    args = parser.parse_args()

    layout, macros = figures.read_design(args.design, args.lef)
    cells = figures.standard_cells(layout, macros)
    ceiling = figures.read_limits(args.limits)["cells"]

    # Unplaced cells make the figure meaningless, so they fail the check outright.
    unplaced = [name for name in layout.unplaced
                if not figures.TAP_PATTERN.match(layout.masters[name])
                and not figures.FILL_PATTERN.match(layout.masters[name])]
    deviation = 100.0 * (len(cells) - args.planned) / args.planned
    spares = len(figures.spare_cells(layout))
    figure = (f"{len(cells)} cells, {deviation:+.1f}% against the planned {args.planned}, ceiling {ceiling}, "
              f"{spares} spare cells among them")
    if unplaced:
        return figures.report("size", False, f"{figure}, {len(unplaced)} unplaced")
    return figures.report("size", 0 < len(cells) <= ceiling, figure)


if __name__ == "__main__":
    sys.exit(main())
