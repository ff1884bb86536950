#!/usr/bin/env python3
"""Usage: check_m7.py LAYOUT.def TECH.lef [CELLS.lef ...]"""
import re
import sys

LAYER = "M7"
TRACK_PITCH_UM = 0.064
FIRST_TRACK_UM = 0.016
WIDTH_UM = 0.032
SPACING_UM = 0.032


def fail(message):
    print("check_m7: FAIL " + message)
    sys.exit(1)


def lef_geometry(paths):
    """Tech vias and cell masters that hold M7 shapes, as {name: [boxes in um]}."""
    vias, masters = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            vias[name] = layer_rects(body)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            rects = layer_rects(body)
            if rects:
                masters[name] = (rects, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    return vias, masters


def layer_rects(body):
    rects, layer = [], None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if found and layer == LAYER:
            rects.append(tuple(float(v) for v in found.groups()))
    return rects


def transform(box, orient, width, height):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    xs, ys = [p[0] for p in moved], [p[1] for p in moved]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    if len(sys.argv) < 3:
        fail("usage: check_m7.py LAYOUT.def TECH.lef [CELLS.lef ...]")
    text = open(sys.argv[1]).read()
    tech_vias, masters = lef_geometry(sys.argv[2:])

    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail("no UNITS in the DEF")
    dbu = int(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_x0, die_x1 = int(found.group(1)), int(found.group(3))
    pitch = round(TRACK_PITCH_UM * dbu)
    first = round(FIRST_TRACK_UM * dbu)
    half_keep = round((WIDTH_UM / 2 + SPACING_UM) * dbu)
    group = 3 * pitch
    default_half = round(WIDTH_UM / 2 * dbu)

    shapes = []

    # ROUTING TRACKS
    for start, count, step in re.findall(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER " + LAYER + r"\b", text):
        start, count, step = int(start), int(count), int(step)
        for k in range(count):
            if (start + k * step - first) % group == 0:
                fail("an %s routing track lies on the reserved track at x = %.3f um" % (LAYER, (start + k * step) / dbu))
    if not re.search(r"TRACKS X \S+ DO \S+ STEP \S+ LAYER " + LAYER + r"\b", text):
        fail("the DEF has no %s tracks, so the reservation cannot be judged" % LAYER)

    # VIAS OF THE DESIGN
    vias = {name: [tuple(round(v * dbu) for v in r) for r in rects] for name, rects in tech_vias.items()}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        name, rects = found.group(1), []
        for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if layer == LAYER:
                rects.append((int(a), int(b), int(c), int(d)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+).*?"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry, re.S)
        if rule:
            cx, cy, bottom, _, top, sx, sy, ebx, eby, etx, ety = rule.groups()
            rows, cols = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if rowcol:
                rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
            width = cols * int(cx) + (cols - 1) * int(sx)
            height = rows * int(cy) + (rows - 1) * int(sy)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", entry)
            ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
            offs = [int(v) for v in offset.groups()] if offset else [0, 0, 0, 0]
            for layer, ex, ey, dx, dy in ((bottom, ebx, eby, offs[0], offs[1]), (top, etx, ety, offs[2], offs[3])):
                if layer == LAYER:
                    rects.append((ox + dx - width // 2 - int(ex), oy + dy - height // 2 - int(ey),
                                  ox + dx + width // 2 + int(ex), oy + dy + height // 2 + int(ey)))
        vias[name] = rects

    # WIRES OF SIGNAL AND SUPPLY NETS
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (section_name, section_name), text, re.S | re.M)
        if not section:
            continue
        special = section_name == "SPECIALNETS"
        for net in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
            net_name = net.split()[0]
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", net)[1:]:
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                half = default_half
                if special and len(words) > 1 and words[1].isdigit():
                    half = int(words[1]) // 2
                points, at, last = [], 1, None
                while at < len(words):
                    word = words[at]
                    if word == "(":
                        x, y = words[at + 1], words[at + 2]
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        points.append(last)
                        at = words.index(")", at) + 1
                        continue
                    if word == "RECT" and last:
                        a, b, c, d = (int(v) for v in words[at + 2:at + 6])
                        if layer == LAYER:
                            shapes.append((net_name, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
                        at += 7
                        continue
                    if word in vias and last:
                        for a, b, c, d in vias[word]:
                            shapes.append((net_name, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
                        at += 1
                        continue
                    if word == "+" and at + 1 < len(words) and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
                        at += 3
                        continue
                    if word in (";", "+") or word.startswith("+"):
                        break
                    at += 1
                if layer == LAYER:
                    for (xa, ya), (xb, yb) in zip(points, points[1:]):
                        shapes.append((net_name, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))

    # PINS
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for pin in (re.split(r"\n\s*- ", "\n" + section.group(1))[1:] if section else []):
        name = pin.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin):
            if layer != LAYER or not place:
                continue
            px, py = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = transform((int(a), int(b), int(c), int(d)), place.group(3), 0, 0)
            shapes.append(("pin " + name, px + x0, py + y0, px + x1, py + y1))

    # CELLS WITH M7 GEOMETRY
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for comp in (re.split(r"\n\s*- ", "\n" + section.group(1))[1:] if section else []):
        words = comp.split()
        if len(words) < 2 or words[1] not in masters:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", comp)
        if not place:
            continue
        rects, (width, height) = masters[words[1]]
        for rect in rects:
            x0, y0, x1, y1 = transform(rect, place.group(3), float(width), float(height))
            shapes.append(("cell " + words[0], int(place.group(1)) + round(x0 * dbu), int(place.group(2)) + round(y0 * dbu),
                           int(place.group(1)) + round(x1 * dbu), int(place.group(2)) + round(y1 * dbu)))

    # FILL
    section = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.S | re.M)
    for layer, a, b, c, d in (re.findall(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S) if section else []):
        if layer == LAYER:
            shapes.append(("fill", int(a), int(b), int(c), int(d)))

    # RESERVED TRACKS
    bad = []
    for owner, x0, y0, x1, y1 in shapes:
        k_low = -(-(x0 - half_keep - first) // group)
        k = max(k_low, 0)
        centre = first + k * group
        if centre - half_keep < x1 and centre + half_keep > x0 and centre <= die_x1:
            bad.append((owner, x0, y0, x1, y1, centre))
    reserved = (die_x1 - first) // group + 1
    print("check_m7: %d %s shapes checked against %d reserved tracks (x = %.3f + k * %.3f um, keep-out %.3f um each side)"
          % (len(shapes), LAYER, reserved, first / dbu, group / dbu, half_keep / dbu))
    for owner, x0, y0, x1, y1, centre in bad[:20]:
        print("check_m7:   %s: (%.3f %.3f) (%.3f %.3f) meets the reserved track at x = %.3f um"
              % (owner, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, centre / dbu))
    if bad:
        fail("%d %s shapes on reserved tracks" % (len(bad), LAYER))
    print("check_m7: PASS")


if __name__ == "__main__":
    main()
