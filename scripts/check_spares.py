#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

KIND = re.compile(r"^spare_\d+_\d+_(\w+)$")
FLOP = re.compile(r"^(SDF|DFF)")


def read_list(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or not KIND.match(words[0]):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        cells[words[0]] = tuple(words[1:])
    return cells


def read_table(path):
    """The ECO's table of used spares: master and register of each listed spare."""
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != ["name", "master", "implements", "phase"]:
        raise ValueError(f"{path} does not begin with the header name,master,implements,phase")
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4 or not KIND.match(row[0]) or not row[2] or row[0] in listed:
            raise ValueError(f"{path}:{number}: unreadable row {','.join(row)}")
        if row[3] not in (("true", "inverted") if FLOP.match(row[1]) else ("-",)):
            raise ValueError(f"{path}:{number}: phase {row[3]} for a {row[1]}")
        listed[row[0]] = row[1]
    if not listed:
        raise ValueError(f"{path} lists no spare")
    return listed


def used_spares(placed, path, cells, listed, most):
    """With the ECO's table, the last list holds every spare as it was placed, or as listed with its master."""
    def spare(cell):
        return cell[0], cell[1], cell[3]

    def wiring(cell):
        return cell[0], cell[3]

    changed = sorted(name for name in placed if name in cells and spare(cells[name]) != spare(placed[name]))
    rewired = [name for name in changed if wiring(cells[name]) != wiring(placed[name])]
    unlisted = [name for name in rewired if name not in listed]
    untouched_lost = [name for name in changed if name not in rewired and name not in listed]
    missing = sorted(name for name in listed if name not in cells)
    strangers = sorted(name for name in listed if name not in placed)
    remastered = sorted(name for name in listed if name in cells and name in placed
                        and not (cells[name][0] == placed[name][0] == listed[name]))
    untouched = sorted(name for name in listed if name in cells and name in placed
                       and spare(cells[name]) == spare(placed[name]))
    lost = sorted(set(placed) - set(cells) - set(listed))
    added = sorted(set(cells) - set(placed))
    unplaced = sorted(name for name, cell in cells.items() if cell[2] not in ("PLACED", "FIXED", "LOCKED", "FIRM"))
    print(f"spares: {Path(path).stem} {len(cells)} cells, {len(listed)} listed as used, {len(unlisted)} used and not "
          f"listed, {len(untouched_lost)} unused with another dont_touch, {len(missing)} listed and not found, "
          f"{len(remastered)} with another master, {len(untouched)} listed and still tied, {len(strangers)} listed and "
          f"never placed, {len(lost)} lost, {len(added)} added, {len(unplaced)} unplaced")
    faults = (("used and not listed", unlisted), ("unused with another dont_touch", untouched_lost),
              ("listed and not found", missing), ("another master", remastered),
              ("listed and still tied", untouched), ("never placed", strangers), ("lost", lost), ("added", added),
              ("unplaced", unplaced))
    for label, names in faults:
        for name in names[:5]:
            print(f"spares:   {label}: {name} {placed.get(name)} -> {cells.get(name)}")
    failures = sum(len(names) for _, names in faults)
    used = len(set(rewired) | set(listed))
    passed = used <= most
    print(f"CHECK spares_used: {'PASS' if passed else 'FAIL'} {used} of {len(placed)} spare cells used "
          f"(at most {most}, the ECO's target)")
    return failures, passed


def main():
    parser = argparse.ArgumentParser()
    # A spare counts as changed when its master, its dont_touch or a pin's net differs from the placement's.
    parser.add_argument("placed", help="spare list of the placement, as spare_count.tcl writes it")
    parser.add_argument("later", nargs="+", help="spare lists of the later stages, in flow order")
    parser.add_argument("--used-spares", help="an ECO's table of used spares, which the last list is read against")
    parser.add_argument("--most-used", type=int, default=40, help="most spares the ECO may use")
    args = parser.parse_args()

    try:
        placed = read_list(args.placed)
        stages = [(path, read_list(path)) for path in args.later]
        listed = read_table(args.used_spares) if args.used_spares else None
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
    within = True
    if listed is not None:
        path, cells = stages.pop()
        failures, within = used_spares(placed, path, cells, listed, args.most_used)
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
    if listed is None:
        print(f"CHECK spares: {'PASS' if passed else 'FAIL'} {len(placed)} spare cells from placement through "
              f"{len(stages)} later stages, {failures} lost, changed or added")
    else:
        print(f"CHECK spares: {'PASS' if passed else 'FAIL'} {len(placed)} spare cells from placement through "
              f"{len(stages)} later stages and the ECO's layout, {failures} lost, changed, added or listed wrongly")
    return 0 if passed and within else 1


if __name__ == "__main__":
    sys.exit(main())
