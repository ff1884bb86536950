#!/usr/bin/env python3
"""Usage: area_classes.py FINAL_DEF SYNTH_NETLIST LEF...

Splits the standard-cell area of a layout by what put each cell there: synthesis, the scan swap, the clock gates
and tree, sizing and threshold changes, repair buffers, hold cells and spares. Then counts the placed cells by
kind and threshold. Fill and tap cells are left out."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_S?L)\s+(\\\S+|\S+)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print("area_classes: FAIL " + message)
    sys.exit(1)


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


def synthesised(path):
    cells = {}
    for line in open(path):
        found = INSTANCE.match(line)
        if found:
            cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        fail(f"no kit cell in {path}")
    return cells


def placed(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = COMPONENT.match(line)
            if found:
                cells[found.group(1).replace("\\", "")] = found.group(2)
    if not cells:
        fail(f"no component in {path}")
    return cells


def added_class(name, master):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith(("clkbuf", "clock_", "gate_", "clk_")) or "_far" in name:
        return "clock tree"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "repair buffers"


def cell_kind(name, master):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if name.startswith(("clkbuf", "clock_", "gate_")) or "_far" in name:
        return "clock buffers"
    return "logic and repair"


def main():
    if len(sys.argv) < 4:
        fail("usage: area_classes.py FINAL_DEF SYNTH_NETLIST LEF...")
    areas = cell_areas(sys.argv[3:])
    netlist = synthesised(sys.argv[2])
    layout = placed(sys.argv[1])
    area = collections.Counter()
    count = collections.Counter()

    def add(kind, value, cells=1):
        area[kind] += value
        count[kind] += cells

    for name, master in netlist.items():
        if master not in areas:
            fail(f"no size for {master}")
        add("synthesis", areas[master])
    for name, master in layout.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master.startswith("fake"):
            continue
        if master not in areas:
            fail(f"no size for {master} ({name})")
        before = netlist.get(name)
        if before is None:
            add(added_class(name, master), areas[master])
        elif before != master:
            change = areas[master] - areas[before]
            if before.startswith("DFF") and master.startswith("SDF"):
                add("scan swap", change)
            elif before.startswith("ICG"):
                add("clock tree", change)
            else:
                add("sizing and threshold", change)
    missing = [name for name in netlist if name not in layout]
    if missing:
        add("removed by repair", -sum(areas[netlist[name]] for name in missing), len(missing))

    print("area_classes: class\tcells\tarea um2")
    for kind in ("synthesis", "scan swap", "sizing and threshold", "repair buffers", "removed by repair", "tie cells",
                 "clock tree", "hold cells", "spares"):
        print(f"area_classes: {kind}\t{count[kind]}\t{area[kind]:.1f}")
    print(f"area_classes: total\t\t{sum(area.values()):.1f}")

    # CELLS BY KIND AND THRESHOLD
    kinds = collections.Counter()
    slvt = collections.Counter()
    for name, master in layout.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master.startswith("fake"):
            continue
        kind = cell_kind(name, master)
        kinds[kind] += 1
        slvt[kind] += master.endswith("_SL")
    print("area_classes: kind\tcells\tSLVT")
    for kind in ("logic and repair", "flops", "clock gates", "clock buffers", "hold cells", "spares"):
        print(f"area_classes: {kind}\t{kinds[kind]}\t{slvt[kind]}")
    print(f"area_classes: placed\t{sum(kinds.values())}\t{sum(slvt.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
