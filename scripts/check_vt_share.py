#!/usr/bin/env python3
import argparse
import sys

import layout_figures as figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or flat Verilog netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    parser.add_argument("--max-share", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()

    layout, macros = figures.read_design(args.design, args.lef)
    cells = figures.standard_cells(layout, macros)
    if not cells:
        return figures.report("vt_share", False, "no standard cells found")

    slvt = sum(1 for master in cells if figures.SLVT_PATTERN.search(master))
    share = 100.0 * slvt / len(cells)
    return figures.report("vt_share", share <= args.max_share,
                          f"{share:.1f}% SLVT ({slvt} of {len(cells)} cells, limit {args.max_share:.0f}%)")


if __name__ == "__main__":
    sys.exit(main())
