#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            if entry.split()[1].startswith("spare_"):
                raise ValueError(f"spare cell not placed: {entry[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


def read_wiring(path):
    """Signal nets on the pins of every spare cell, from the NETS section."""
    text = Path(path).read_text()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    wiring = defaultdict(set)
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", entry.group(2)):
            continue
        for inst in re.findall(r"\(\s*(spare_\d+_\d+_\w+)\s+\S+\s*\)", entry.group(2).split("+")[0]):
            wiring[inst].add(entry.group(1))
    return wiring


def tied(name, nets):
    """An unused spare has its pins on its group's tie nets alone, or open."""
    group = SPARE.match(name)
    return nets <= {f"spare_{group.group(1)}_{group.group(2)}_high", f"spare_{group.group(1)}_{group.group(2)}_low"}


def read_used(path, components):
    """Names of the spares that an ECO's table lists, each of which must stand in the layout with its master."""
    masters = {name: master for name, master, _, _, _ in components}
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != ["name", "master", "implements", "phase"]:
        raise ValueError(f"{path} does not begin with the header name,master,implements,phase")
    used = set()
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4 or not SPARE.match(row[0]) or row[0] in used:
            raise ValueError(f"{path}:{number}: unreadable row {','.join(row)}")
        if masters.get(row[0]) != row[1]:
            raise ValueError(f"{path}:{number}: {row[0]} is {masters.get(row[0], 'not placed')} in the layout, "
                             f"the table says {row[1]}")
        used.add(row[0])
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("output", help="spare list to write (CSV)")
    parser.add_argument("--rst", help="also write the group table in reStructuredText")
    parser.add_argument("--used-spares", help="an ECO's table of used spares, which are left out as logic")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
        wiring = read_wiring(args.def_file)
        used = read_used(args.used_spares, components) if args.used_spares else set()
    except (OSError, ValueError) as error:
        print(f"spare_list: FAIL {error}")
        return 1
    spares = [item for item in components if SPARE.match(item[0].replace("\\", "")) and item[0] not in used]
    if not spares:
        print(f"spare_list: FAIL no spare cell in {args.def_file}")
        return 1

    # A spare on the list must still be tied, and a listed one must not be.
    rewired = sorted(name for name, *_ in spares if not tied(name, wiring[name]))
    still_tied = sorted(name for name in used if tied(name, wiring[name]))
    for name in rewired[:5]:
        print(f"spare_list:   used and not listed: {name} on {' '.join(sorted(wiring[name]))}")
    for name in still_tied[:5]:
        print(f"spare_list:   listed and still tied: {name}")
    if rewired or still_tied:
        print(f"spare_list: FAIL {len(rewired)} spares wired into the logic would stand on the list, "
              f"{len(still_tied)} listed spares are still tied")
        return 1

    groups = defaultdict(list)
    for name, master, x, y, orient in spares:
        column, row, kind = SPARE.match(name).groups()
        groups[(int(column), int(row))].append((kind, name, master, x, y, orient))
    with open(args.output, "w") as out:
        out.write(f"# spare cells of pimc, written by scripts/spare_list.py from {Path(args.def_file).name}\n")
        out.write("# place is the lower left corner of the cell in um from the die origin\n")
        out.write("group,kind,name,master,x_um,y_um,orientation\n")
        for key in sorted(groups):
            for kind, name, master, x, y, orient in sorted(groups[key], key=lambda item: (item[3], item[4])):
                out.write(f"{key[0]}_{key[1]},{kind},{name},{master},{x:.3f},{y:.3f},{orient}\n")

    # Distance from each logic cell to the nearest group centre
    centres = {key: (sum(c[3] for c in cells) / len(cells), sum(c[4] for c in cells) / len(cells))
               for key, cells in groups.items()}
    worst = (0.0, None)
    for name, master, x, y, orient in components:
        if (SPARE.match(name) and name not in used) or SKIPPED.match(master):
            continue
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distance > worst[0]:
            worst = (distance, name)
    print(f"spare_list: {len(spares)} spare cells in {len(groups)} groups written to {args.output}"
          + (f", {len(used)} used spares of {Path(args.used_spares).name} left out" if used else ""))
    print(f"spare_list: every logic cell within {worst[0]:.1f} um of a group centre, farthest {worst[1]}")

    # Group centres as a grid, north row first
    if args.rst:
        columns = sorted({key[0] for key in groups})
        rows = sorted({key[1] for key in groups}, reverse=True)
        with open(args.rst, "w") as out:
            out.write(f".. Written by scripts/spare_list.py from {Path(args.def_file).name}.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n   :stub-columns: 1\n\n")
            out.write("   * - row\n" + "".join(f"     - column {column}\n" for column in columns))
            for row in rows:
                out.write(f"   * - {row}\n")
                for column in columns:
                    centre = centres.get((column, row))
                    out.write(f"     - {centre[0]:.1f}, {centre[1]:.1f}\n" if centre else "     - none\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
