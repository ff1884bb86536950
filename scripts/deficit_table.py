#!/usr/bin/env python3
"""Usage: deficit_table.py SIGNOFF_OUT PATHS_OUT LEF...

Sorts the failing setup ends of a sign-off run's func mode at SS by unit and kind, and splits the worst path of
each kind into clock, cell and wire delay. PATHS_OUT is a path report of the same layout on the same parasitics
(scripts/path_report.tcl), whose near-critical ends give the cells on every failing path."""
import collections
import os
import re
import sys

from path_compare import load_checks, stages, summary

PS = 1e12

# KINDS
# The first kind whose rule matches an end and its start holds it.
KINDS = [
    ("crossing bound", lambda end, start: start.startswith("u_ring_node.") or end.startswith("u_ring_node.")),
    ("port path", lambda end, start: "/" not in start or "/" not in end),
    ("memory output", lambda end, start: ".u_macro/" in start),
    ("memory input", lambda end, start: ".u_macro/" in end),
    ("lane accumulator loop", lambda end, start: ".u_lane.accumulator_" in end),
    ("buses between units", lambda end, start: unit(end) != unit(start) or "transport" in start),
    ("lane products", lambda end, start: ".u_lane." in end),
    ("reciprocal", lambda end, start: ".u_recip." in end),
    ("scalar datapath", lambda end, start: end.startswith(("u_engine.u_scalar.", "u_engine.u_sequencer."))),
    ("basis generator", lambda end, start: end.startswith("u_basis.")),
    ("other", lambda end, start: True),
]


def unit(name):
    lane = re.match(r"u_engine\.g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return "lane " + lane.group(1)
    parts = name.split(".")
    if len(parts) == 1:
        return "port"
    if parts[0] == "u_engine" and len(parts) > 2:
        return parts[1]
    return parts[0]


def kind_of(end, start):
    return next(name for name, rule in KINDS if rule(end, start))


def fail(message):
    print("deficit_table: FAIL " + message)
    sys.exit(1)


def setup_ends(signoff_out):
    """Every setup end of func at SS with its start and slack in ps."""
    path = os.path.join(signoff_out, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ends = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        try:
            slack = float(fields[4]) * 1000
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unread slack line: {line.strip()}")
        ends.append((fields[5], fields[6], slack))
    if not ends:
        fail(f"{path} holds no setup slack")
    return ends


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
    return areas


def main():
    if len(sys.argv) < 4:
        fail("usage: deficit_table.py SIGNOFF_OUT PATHS_OUT LEF...")
    every = setup_ends(sys.argv[1])

    # WORST END OF EACH KIND
    print(f"deficit: {len(every)} setup ends in func at SS")
    print("\t".join(("kind", "ends", "worst ps", "under 0", "under 15 ps")))
    worst_of = {}
    for kind, _ in KINDS:
        members = sorted((e for e in every if kind_of(e[0], e[1]) == kind), key=lambda e: e[2])
        if members:
            worst_of[kind] = members[0]
            slacks = [slack for _, _, slack in members]
            print("\t".join((kind, str(len(slacks)), f"{slacks[0]:+.1f}", str(sum(s < 0 for s in slacks)),
                             str(sum(s < 15 for s in slacks)))))
    print()

    # WORST PATH OF EACH KIND, SPLIT
    # Kinds whose worst end is among the path report's near-critical ends.
    paths = {check["endpoint"]: check for check in load_checks(os.path.join(sys.argv[2], "ends.json"))}
    print("\t".join(("kind", "worst ps", "launch", "capture", "credit", "setup", "clk-to-q", "cells", "wires",
                     "depth")))
    for kind, (end, start, slack) in worst_of.items():
        check = paths.get(end)
        if check is None:
            continue
        split = summary(check)
        print("\t".join([kind, f"{slack:+.1f}", f"{split['launch latency']:.1f}", f"{split['capture latency']:.1f}",
                         f"{split['reconvergence credit']:.1f}", f"{split['setup time']:.1f}",
                         f"{split['clock to output']:.1f}", f"{split['data cells']:.1f}",
                         f"{split['data wires']:.1f}", str(split["cells on path"])]))
    print()
    for kind, (end, start, slack) in worst_of.items():
        print(f"deficit: worst {kind}: {start} to {end} {slack:+.1f} ps")
    print()

    # FAILING ENDS BY KIND AND UNIT
    ends = [end for end in every if end[2] < 0]
    if not ends:
        print("deficit: no failing setup end in func at SS")
        return 0
    areas = cell_areas(sys.argv[3:])
    by_kind = collections.defaultdict(list)
    for end, start, slack in ends:
        by_kind[kind_of(end, start)].append((end, start, slack))
    print(f"deficit: {len(ends)} failing ends, worst {min(e[2] for e in ends):+.1f} ps, "
          f"total {sum(e[2] for e in ends):+.1f} ps")
    print("\t".join(("kind", "ends", "total ps", "units", "cells on paths", "LVT", "area um2")))
    for kind, _ in KINDS:
        members = by_kind.get(kind, [])
        if not members:
            continue
        units = collections.Counter(unit(end) for end, _, _ in members)

        # Every cell on a failing path of the kind: swapping an LVT cell to SLVT costs no area, and sizing
        # one step up costs at most about the cell's own area again.
        cells = {}
        for end, _, _ in members:
            member = paths.get(end)
            if member is None:
                fail(f"the path report has no path to {end}; give path_report.tcl a larger count")
            for row in stages(member)[1:]:
                cells[row["instance"]] = row["cell"]
        lvt = [cell for cell in cells.values() if cell.endswith("_L")]
        area = sum(areas.get(cell, 0.0) for cell in cells.values())
        print("\t".join([kind, str(len(members)), f"{sum(m[2] for m in members):+.1f}",
                         " ".join(f"{name}:{count}" for name, count in units.most_common()),
                         str(len(cells)), str(len(lvt)), f"{area:.1f}"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
