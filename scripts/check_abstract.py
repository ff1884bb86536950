#!/usr/bin/env python3
"""Usage: check_abstract.py ABSTRACT.lef ROUTED.def BUMPS.csv"""
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_m7 import FIRST_TRACK_UM, LAYER as M7, SPACING_UM, TRACK_PITCH_UM, WIDTH_UM  # noqa: E402

TOLERANCE_UM = 0.0005
SUPPLY_NETS = ("VDD", "VSS")
BUMP_LAYER = "M9"


def fail(message):
    print("CHECK abstract: FAIL " + message)
    sys.exit(1)


def same(a, b):
    return abs(a - b) <= TOLERANCE_UM


def read_lef(path):
    text = open(path).read()
    found = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not found:
        fail("no MACRO in %s" % path)
    body = found.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail("no SIZE in %s" % path)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        pins[name] = {"direction": direction.group(1) if direction else None, "rects": layer_rects(pin)}
    obs = re.search(r"^  OBS\n(.*?)^  END\b", body, re.S | re.M)
    return found.group(1), float(size.group(1)), float(size.group(2)), pins, layer_rects(obs.group(1) if obs else "")


def layer_rects(body):
    rects, layer = [], None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if found:
            if layer is None:
                fail("a RECT before any LAYER in the abstract")
            rects.append((layer,) + tuple(float(v) for v in found.groups()))
    return rects


def orient(box, orientation):
    x0, y0, x1, y1 = box
    moved = []
    for x, y in ((x0, y0), (x1, y1)):
        moved.append({"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
                      "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orientation])
    xs, ys = [p[0] for p in moved], [p[1] for p in moved]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail("no UNITS, DIEAREA or PINS in %s" % path)
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = {}
    entries = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        fail("%s declares %s pins and lists %d" % (path, section.group(1), len(entries)))
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pin = pins.setdefault(name, {"direction": direction.group(1) if direction else None, "rects": []})
        for port in re.split(r"\+ PORT\b", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if shapes and not place:
                fail("pin %s has a shape without a placement in %s" % (name, path))
            for layer, a, b, c, d in shapes:
                ax, ay, bx, by = orient((int(a), int(b), int(c), int(d)), place.group(3))
                px, py = int(place.group(1)) - x0, int(place.group(2)) - y0
                pin["rects"].append((layer, (px + ax) / dbu, (py + ay) / dbu, (px + bx) / dbu, (py + by) / dbu))
    return (x1 - x0) / dbu, (y1 - y0) / dbu, pins


def side(rects, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in rects:
        if same(x0, 0):
            sides.add("west")
        if same(x1, width):
            sides.add("east")
        if same(y0, 0):
            sides.add("south")
        if same(y1, height):
            sides.add("north")
    return "+".join(sorted(sides)) or "inside"


def rounded(rects):
    return sorted((layer,) + tuple(round(v, 3) for v in box) for layer, *box in rects)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_abstract.py ABSTRACT.lef ROUTED.def BUMPS.csv")
    lef_path, def_path, bumps_path = sys.argv[1:]
    for path in (lef_path, def_path, bumps_path):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    misses = []

    # SIZE
    macro, lef_width, lef_height, lef_pins, obstructions = read_lef(lef_path)
    die_width, die_height, def_pins = read_def(def_path)
    if not (same(lef_width, die_width) and same(lef_height, die_height)):
        misses.append("abstract %s is %.3f x %.3f um, the die %.3f x %.3f um"
                      % (macro, lef_width, lef_height, die_width, die_height))

    # SIGNAL PINS
    signal = [name for name in def_pins if name not in SUPPLY_NETS]
    for name in sorted(signal):
        ours = def_pins[name]
        theirs = lef_pins.get(name)
        if theirs is None:
            misses.append("pin %s of the DEF is not in the abstract" % name)
            continue
        def_layers = sorted({r[0] for r in ours["rects"]})
        lef_layers = sorted({r[0] for r in theirs["rects"]})
        if def_layers != lef_layers:
            misses.append("pin %s is on %s in the DEF and on %s in the abstract" % (name, def_layers, lef_layers))
        def_side, lef_side = side(ours["rects"], die_width, die_height), side(theirs["rects"], lef_width, lef_height)
        if def_side != lef_side or def_side == "inside":
            misses.append("pin %s is on the %s side in the DEF and on the %s side in the abstract" % (name, def_side, lef_side))
        elif rounded(ours["rects"]) != rounded(theirs["rects"]):
            misses.append("pin %s has other shapes in the abstract than in the DEF" % name)
        if (ours["direction"] or "").upper() != (theirs["direction"] or "").upper():
            misses.append("pin %s is %s in the DEF and %s in the abstract" % (name, ours["direction"], theirs["direction"]))
    extra = sorted(set(lef_pins) - set(def_pins))
    if extra:
        misses.append("the abstract has %d pins that the DEF lacks: %s" % (len(extra), " ".join(extra[:8])))

    # BUMP PINS
    bumps = []
    with open(bumps_path) as stream:
        for row in csv.DictReader(stream):
            try:
                bumps.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"]), float(row["size_um"]), row["layer"]))
            except (KeyError, TypeError, ValueError):
                fail("unreadable row in %s: %s" % (bumps_path, row))
    if not bumps:
        fail("%s lists no bumps" % bumps_path)
    for net in SUPPLY_NETS:
        if net not in lef_pins:
            misses.append("supply pin %s is not in the abstract" % net)
            continue
        if net not in def_pins:
            misses.append("supply pin %s is not in the DEF" % net)
        elif rounded(def_pins[net]["rects"]) != rounded(lef_pins[net]["rects"]):
            misses.append("supply pin %s has other shapes in the abstract than in the DEF" % net)
        shapes = lef_pins[net]["rects"]
        used = set()
        for name, bump_net, x, y, size, layer in bumps:
            if bump_net != net:
                continue
            half = size / 2
            inside = [i for i, (lay, a, b, c, d) in enumerate(shapes) if lay == layer and a >= x - half - TOLERANCE_UM
                      and c <= x + half + TOLERANCE_UM and b >= y - half - TOLERANCE_UM and d <= y + half + TOLERANCE_UM]
            if not inside:
                misses.append("bump %s (%s at %.3f, %.3f) has no %s shape in the abstract" % (name, net, x, y, layer))
                continue
            used.update(inside)
            left = min(shapes[i][1] for i in inside)
            right = max(shapes[i][3] for i in inside)
            bottom = min(shapes[i][2] for i in inside)
            top = max(shapes[i][4] for i in inside)
            # The M9 stripes of a bump stop one stripe gap short of its square on one side, so the width has a
            # margin of a tenth of the bump.
            if right - left < 0.9 * size or top - bottom < 0.9 * size:
                misses.append("bump %s covers only %.2f x %.2f um of its %.0f um square" % (name, right - left, top - bottom, size))
        stray = [shapes[i] for i in range(len(shapes)) if i not in used and shapes[i][0] == BUMP_LAYER]
        if stray:
            misses.append("%d %s shapes of %s lie on no bump of the map, the first at (%.3f, %.3f)"
                          % (len(stray), BUMP_LAYER, net, stray[0][1], stray[0][2]))
        other = {r[0] for r in shapes} - {BUMP_LAYER}
        if other:
            misses.append("supply pin %s has shapes on %s" % (net, " ".join(sorted(other))))

    # RESERVED M7 TRACKS
    keep = WIDTH_UM / 2 + SPACING_UM
    group = 3 * TRACK_PITCH_UM
    m7_shapes = [r for r in obstructions if r[0] == M7]
    m7_shapes += [r for pin in lef_pins.values() for r in pin["rects"] if r[0] == M7]
    if not any(r[0] == M7 for r in obstructions):
        misses.append("the abstract has no %s obstruction, so the block's own tracks are not blocked" % M7)
    tracks = 0
    blocked = []
    track = FIRST_TRACK_UM
    while track <= lef_width:
        tracks += 1
        for _, x0, y0, x1, y1 in m7_shapes:
            if x0 < track + keep - TOLERANCE_UM and x1 > track - keep + TOLERANCE_UM:
                blocked.append((track, x0, x1))
                break
        track = round(track + group, 6)
    for track, x0, x1 in blocked[:5]:
        misses.append("reserved %s track at x = %.3f um is covered by a shape from %.3f to %.3f um" % (M7, track, x0, x1))
    if len(blocked) > 5:
        misses.append("%d reserved %s tracks covered in all" % (len(blocked), M7))

    summary = ("%s %.3f x %.3f um, %d signal pins, %d bumps, %d reserved %s tracks"
               % (macro, lef_width, lef_height, len(signal), len(bumps), tracks, M7))
    for miss in misses:
        print("abstract: " + miss)
    if misses:
        fail("%d misses, %s" % (len(misses), summary))
    print("CHECK abstract: PASS " + summary + " open")


if __name__ == "__main__":
    main()
