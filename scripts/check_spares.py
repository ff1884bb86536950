#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KIND = re.compile(r"^spare_\d+_\d+_(\w+)$")


def read_list(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or not KIND.match(words[0]):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        cells[words[0]] = tuple(words[1:])
    return cells


def main():
    parser = argparse.ArgumentParser()
    # A spare counts as changed when its master, its dont_touch or a pin's net differs from the placement's.
    parser.add_argument("placed", help="spare list of the placement, as spare_count.tcl writes it")
    parser.add_argument("later", nargs="+", help="spare lists of the later stages, in flow order")
    args = parser.parse_args()

    try:
        placed = read_list(args.placed)
        stages = [(path, read_list(path)) for path in args.later]
    except (OSError, ValueError) as error:
        print(f"CHECK spares: FAIL {error}")
        return 1
    if not placed:
        print(f"CHECK spares: FAIL no spare cell in {args.placed}")
        return 1

    kinds = Counter(KIND.match(name).group(1) for name in placed)
    print(f"spares: {Path(args.placed).stem} {len(placed)} cells, "
          + ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))
    failures = 0
    for path, cells in [(args.placed, placed)] + stages:
        missing = sorted(set(placed) - set(cells))
        changed = sorted(name for name in placed if name in cells
                         and (cells[name][0], cells[name][1], cells[name][3]) != (placed[name][0], placed[name][1], placed[name][3]))
        unplaced = sorted(name for name, (_, _, status, _) in cells.items() if status not in ("PLACED", "FIXED", "LOCKED", "FIRM"))
        touched = sum(1 for _, touch, _, _ in cells.values() if touch == "dont_touch")
        print(f"spares: {Path(path).stem} {len(cells)} cells, {touched} dont_touch, {len(missing)} missing, "
              f"{len(changed)} changed, {len(unplaced)} unplaced")
        for name in (missing + changed + unplaced)[:5]:
            print(f"spares:   {name} {placed.get(name)} -> {cells.get(name)}")
        failures += len(missing) + len(changed) + len(unplaced) + len(set(cells) - set(placed))
    passed = failures == 0
    print(f"CHECK spares: {'PASS' if passed else 'FAIL'} {len(placed)} spare cells from placement through "
          f"{len(stages)} later stages, {failures} lost, changed or added")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
