#!/usr/bin/env python3
import argparse
import sys

import layout_figures as figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    parser.add_argument("--start", type=float, default=54.0, help="floorplan utilisation, percent")
    parser.add_argument("--below", type=float, default=1.0, help="points allowed under the start")
    parser.add_argument("--growth", type=float, default=8.0, help="points allowed over the start")
    args = parser.parse_args()

    layout, macros = figures.read_design(args.def_file, args.lef)
    x0, y0, x1, y1 = layout.core
    core_area = (x1 - x0) * (y1 - y0) / layout.units ** 2
    if core_area <= 0:
        return figures.report("utilisation", False, "no rows in the DEF, so no core area")

    missing = sorted({m for m in layout.masters.values() if m not in macros})
    if missing:
        return figures.report("utilisation", False, f"masters without LEF size: {' '.join(missing[:5])}")

    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for name, master in layout.masters.items():
        if figures.FILL_PATTERN.match(master):
            continue
        lef = macros[master]
        area = lef.width * lef.height
        if lef.block:
            macro_area += area
        elif figures.TAP_PATTERN.match(master):
            tap_area += area
        else:
            cell_area += area
            if figures.SPARE_PATTERN.match(name):
                spare_area += area

    utilisation = 100.0 * (cell_area + tap_area + macro_area) / core_area
    without_spares = 100.0 * (cell_area - spare_area + tap_area + macro_area) / core_area
    spares = len(figures.spare_cells(layout))
    low = args.start - args.below
    high = args.start + args.growth
    passed = low <= utilisation <= high
    return figures.report("utilisation", passed,
                          f"{utilisation:.1f}% (start {args.start:.0f}%, allowed {low:.0f} to {high:.0f}%), "
                          f"cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
                          f"core {core_area:.1f} um2, {spares} spare cells of {spare_area:.1f} um2 "
                          f"({without_spares:.2f}% without them)")


if __name__ == "__main__":
    sys.exit(main())
