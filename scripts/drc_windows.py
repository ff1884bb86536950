#!/usr/bin/env python3
"""List the windows that sign-off's DRC drew, for the run records.

Each drc output folder holds one GDS clip per drawn window (windowN.gds). This prints each window's box in um,
and how many distinct windows the draws checked together and how many of them reach the top of the core, where the
north strap ends lie. A folder without windows, or a window that cannot be read, fails (exit 1).

With --cover SHAPES (one shape a line: a name, a layer and its box in um), it also reports which of those
shapes lie wholly inside the windows drawn, and fails while any does not.

usage: $PYTHON_EXE scripts/drc_windows.py [--cover SHAPES] DRC_DIR [DRC_DIR ...]
"""
import pathlib
import re
import sys

import klayout.db as db


def windows(folder):
    boxes = []
    files = sorted(pathlib.Path(folder).glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem) or 0))
    if not files:
        raise ValueError(f"{folder}: no window GDS")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells")
        # The clip keeps whole shapes of long straps and the die boundary, so the window is the median box of
        # the layers with at least 100 shapes, which the clip cuts at the window's edges.
        edges = []
        for index in layout.layer_indexes():
            region = db.Region(tops[0].begin_shapes_rec(index))
            if region.count() >= 100:
                box = region.bbox().to_dtype(layout.dbu)
                edges.append((box.left, box.bottom, box.right, box.top))
        if not edges:
            raise ValueError(f"{path}: no layer with 100 shapes")
        median = [sorted(edge[k] for edge in edges)[len(edges) // 2] for k in range(4)]
        boxes.append((path.stem, *[round(value, 1) for value in median]))
    return boxes


def main():
    arguments = sys.argv[1:]
    cover = None
    if arguments[:1] == ["--cover"] and len(arguments) > 1:
        cover, arguments = arguments[1], arguments[2:]
    if not arguments:
        print(__doc__)
        return 2
    seen = set()
    try:
        draws = [(folder, windows(folder)) for folder in arguments]
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc_windows: FAIL {error}")
        return 1
    for folder, boxes in draws:
        print(f"drc_windows: {folder}: {len(boxes)} windows")
        for name, left, bottom, right, top in boxes:
            print(f"  {name} ({left}, {bottom}) to ({right}, {top})")
            seen.add((left, bottom, right, top))
    top_edge = max(box[3] for box in seen)
    north = sum(1 for box in seen if box[3] > top_edge - 5)
    print(f"drc_windows: {len(seen)} distinct windows over {len(draws)} draws, {north} of them within 5 um of the "
          f"highest window edge (y = {top_edge} um)")
    if cover is None:
        return 0

    # COVERAGE
    scale = 1000
    drawn = db.Region()
    for left, bottom, right, top in seen:
        drawn.insert(db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale)))
    drawn.merge()
    shapes = []
    for line in open(cover):
        fields = line.split()
        if len(fields) != 6:
            print(f"drc_windows: FAIL unreadable shape line: {line.strip()}")
            return 1
        name, layer, *box = fields
        shapes.append((name, layer, [float(value) for value in box]))
    if not shapes:
        print(f"drc_windows: FAIL no shapes in {cover}")
        return 1
    missed = []
    for name, layer, (left, bottom, right, top) in shapes:
        shape = db.Region(db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale)))
        if not (shape - drawn).is_empty():
            missed.append((name, layer, left, bottom, right, top))
    nets = {name for name, _, _ in shapes}
    missed_nets = {row[0] for row in missed}
    print(f"drc_windows: {len(shapes) - len(missed)} of {len(shapes)} shapes of {len(nets)} nets inside the windows drawn, "
          f"{len(nets) - len(missed_nets)} nets wholly")
    for name, layer, left, bottom, right, top in missed[:20]:
        print(f"  outside: {name} {layer} ({left}, {bottom}) to ({right}, {top})")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
