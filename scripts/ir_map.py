#!/usr/bin/env python3
"""Usage: ir_map.py VDD.voltage.csv VSS.voltage.csv SUPPLY_V OUT.png

Draws the static drop of both rails side by side in 1 um squares, on one colour scale, with the scale
as a bar below them."""
import csv
import struct
import sys
import zlib

SCALE = 3      # pixels per um
GAP = 12       # pixels between the two maps
BAR = 10       # height of the scale bar


def read_drop(path, supply, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit("ir_map: no rows in " + path)
    return points


def colour(value):
    # Blue at no drop, through green and yellow, to red at the worst drop of either rail.
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if value <= b:
            t = (value - a) / (b - a)
            return tuple(round(x + (y - x) * t) for x, y in zip(ca, cb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    supply = float(sys.argv[3])
    rails = [read_drop(sys.argv[1], supply, False), read_drop(sys.argv[2], supply, True)]
    worst = max(d for rail in rails for _, _, d in rail)
    x_max = max(x for rail in rails for x, _, _ in rail)
    y_max = max(y for rail in rails for _, y, _ in rail)
    width = (int(x_max) + 1) * SCALE
    height = (int(y_max) + 1) * SCALE
    total = 2 * width + GAP
    pixels = [[(255, 255, 255)] * total for _ in range(height + GAP + BAR)]
    for index, rail in enumerate(rails):
        cells = {}
        for x, y, drop in rail:
            key = (int(x), int(y))
            cells[key] = max(cells.get(key, 0.0), drop)
        for (bx, by), drop in cells.items():
            shade = colour(drop / worst if worst > 0 else 0.0)
            for dy in range(SCALE):
                row = pixels[height - 1 - (by * SCALE + dy)]
                for dx in range(SCALE):
                    row[index * (width + GAP) + bx * SCALE + dx] = shade
    for px in range(total):
        shade = colour(px / (total - 1))
        for py in range(height + GAP, height + GAP + BAR):
            pixels[py][px] = shade
    write_png(sys.argv[4], total, height + GAP + BAR, pixels)
    for name, rail in zip(("VDD", "VSS"), rails):
        print("ir_map: %s worst drop %.2f mV (%.2f%%)" % (name, 1000 * max(d for _, _, d in rail), 100 * max(d for _, _, d in rail) / supply))
    print("ir_map: colour scale 0 (left of the bar) to %.2f mV (right), VDD left, VSS right" % (1000 * worst))


if __name__ == "__main__":
    main()
