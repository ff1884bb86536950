#!/usr/bin/env python3
"""Usage: units_picture.py PLACED.def OUT.png TITLE CELLS.lef [CELLS.lef ...]"""
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

WIDTH = 1300         # pixels across the die and the legend
SUBPIXELS = 4        # samples per pixel edge, averaged into the pixel colour
MARGIN = 20
TEXT = 22            # legend text height in pixels
ROW = 38             # legend row pitch

# UNITS
# Instance names carry the RTL path with '.' between levels. The first unit whose prefix starts the name
# takes the cell, so the engine's own logic must come after the units inside the engine.
UNITS = [
    ("lane 0", (31, 119, 180), ["u_engine.g_lane[0]."]),
    ("lane 1", (23, 190, 207), ["u_engine.g_lane[1]."]),
    ("lane 2", (148, 103, 189), ["u_engine.g_lane[2]."]),
    ("scalar unit", (214, 39, 40), ["u_engine.u_scalar.", "u_engine.u_scalar_gate."]),
    ("regressor", (255, 127, 14), ["u_engine.u_regressor."]),
    ("basis generator", (44, 160, 44), ["u_basis."]),
    ("alignment lines", (188, 189, 34), ["u_line0.", "u_line1."]),
    ("control", (227, 119, 194), ["u_engine.u_sequencer.", "u_sample_ctrl.", "u_monitor.", "u_rescue.",
                                  "u_output.", "u_dl0_in.", "u_dl1_in."]),
    ("ring", (140, 86, 75), ["u_ring_node.", "u_ring_cdc.", "u_regfile.", "u_mbist.", "u_core_reset.",
                             "u_ring_reset."]),
    ("spare cells", (255, 230, 0), ["spare_"]),
    ("engine top level", (255, 187, 120), ["u_engine."]),
    ("block top level", (152, 223, 138), []),
    ("clock tree and repair", (70, 70, 70), []),
    ("taps, end caps, fill", (205, 205, 205), []),
]
BLOCK_TOP, REPAIR, PHYSICAL = 11, 12, 13
PHYSICAL_MASTERS = ("TAPCELL", "FILLER", "DECAP")

MACRO_LABELS = [
    (r"g_lane\[(\d)\]\.u_lane\.u_live\.", "l{} live"),
    (r"g_lane\[(\d)\]\.u_lane\.u_ckpt\.", "l{} ckpt"),
    (r"u_line(\d)\.", "line {} sram"),
]


def fail(message):
    sys.exit("units_picture: FAIL " + message)


def read_sizes(paths):
    sizes, macros = {}, set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                macros.add(name)
    if not sizes:
        fail("no cell sizes in " + " ".join(paths))
    return sizes, macros


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        fail(path + " has no units, die area or components")
    scale = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = [min(p[0] for p in points) / scale, min(p[1] for p in points) / scale,
               max(p[0] for p in points) / scale, max(p[1] for p in points) / scale]

    components = []
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        name, master = fields[1].replace("\\", ""), fields[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            fail(name + " is not placed")
        components.append((name, master, int(place.group(1)) / scale, int(place.group(2)) / scale,
                           place.group(3)))
    if len(components) != int(section.group(1)):
        fail("{} components read against {} declared".format(len(components), section.group(1)))
    return die_box, components


def classify(name, master):
    if master.startswith(PHYSICAL_MASTERS):
        return PHYSICAL
    for index, (_, _, prefixes) in enumerate(UNITS):
        if prefixes and name.startswith(tuple(prefixes)):
            return index
    if "." in name:
        fail("no unit for " + name)

    # Synthesis names the block's own cells _N_ or after a register, while the tree, hold and repair
    # buffers of the layout tools get plain names such as rebuffer12 or clkbuf_3_1_0_clk.
    if re.fullmatch(r"_\d+_", name) or "$" in name:
        return BLOCK_TOP
    return REPAIR


# TEXT
FONT = db.TextGenerator.default_generator()


def text_mask(string, height, vertical=False):
    # The raster takes an integer pitch, so the glyphs are scaled to a pitch of 100 database units.
    region = FONT.text(string.upper(), 0.001, 1.0)
    region.transform(db.ICplxTrans(100.0 * height / region.bbox().height()))
    box = region.bbox()
    columns, rows = box.width() // 100 + 3, height + 3
    area = region.rasterize(db.Point(box.left - 100, box.bottom - 100), db.Vector(100, 100), columns, rows)
    mask = numpy.array(area)[::-1] / 10000.0
    return numpy.rot90(mask) if vertical else mask


def put_text(image, string, x, y, height, colour, vertical=False, centre=False):
    mask = text_mask(string, height, vertical)
    rows, columns = mask.shape
    if centre:
        x, y = x - columns // 2, y - rows // 2
    patch = image[y:y + rows, x:x + columns]
    alpha = mask[:patch.shape[0], :patch.shape[1], None]
    patch[:] = patch * (1 - alpha) + numpy.array(colour) * alpha


def write_png(path, image):
    height, width, _ = image.shape
    raw = numpy.zeros((height, width * 3 + 1), numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png_path, title = sys.argv[1:4]
    sizes, macro_masters = read_sizes(sys.argv[4:])
    die, components = read_def(def_path)

    # CELL MAP
    pixels_per_um = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    samples_per_um = pixels_per_um * SUBPIXELS
    die_columns = int(round((die[2] - die[0]) * pixels_per_um))
    die_rows = int(round((die[3] - die[1]) * pixels_per_um))
    labels = numpy.full((die_rows * SUBPIXELS, die_columns * SUBPIXELS), len(UNITS), numpy.uint8)
    counts = [0] * len(UNITS)
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail("no size for master " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = classify(name, master)
        counts[unit] += 1
        if master in macro_masters:
            macros.append((name, unit, x, y, width, height))
            continue
        left = int(round((x - die[0]) * samples_per_um))
        right = max(left + 1, int(round((x + width - die[0]) * samples_per_um)))
        bottom = int(round((y - die[1]) * samples_per_um))
        top = max(bottom + 1, int(round((y + height - die[1]) * samples_per_um)))
        labels[bottom:top, left:right] = unit

    # Each pixel takes the mean colour of its samples, with empty samples white, so the shade also
    # shows how densely the cells sit.
    palette = numpy.array([colour for _, colour, _ in UNITS] + [(255, 255, 255)], float)
    labels = labels[::-1]
    die_image = numpy.zeros((die_rows, die_columns, 3))
    for row in range(SUBPIXELS):
        for column in range(SUBPIXELS):
            die_image += palette[labels[row::SUBPIXELS, column::SUBPIXELS]]
    die_image /= SUBPIXELS * SUBPIXELS

    # MACROS
    for name, unit, x, y, width, height in macros:
        left = int(round((x - die[0]) * pixels_per_um))
        right = int(round((x + width - die[0]) * pixels_per_um))
        top = die_rows - int(round((y + height - die[1]) * pixels_per_um))
        bottom = die_rows - int(round((y - die[1]) * pixels_per_um))
        colour = numpy.array(UNITS[unit][1], float)
        die_image[top:bottom, left:right] = colour * 0.55
        die_image[top + 3:bottom - 3, left + 3:right - 3] = colour * 0.8 + 255 * 0.2
        label = next((text.format(match.group(1)) for pattern, text in MACRO_LABELS
                      for match in [re.search(pattern, name)] if match), name)
        put_text(die_image, label, (left + right) // 2, (top + bottom) // 2, 20, (0, 0, 0), vertical=True,
                 centre=True)

    # PAGE
    legend_rows = (len(UNITS) + 2) // 2
    title_top = MARGIN + die_rows + 14
    legend_top = title_top + TEXT + 22
    height = legend_top + legend_rows * ROW + MARGIN
    image = numpy.full((height, WIDTH, 3), 255.0)
    image[MARGIN:MARGIN + die_rows, MARGIN:MARGIN + die_columns] = die_image
    image[MARGIN - 2:MARGIN, MARGIN - 2:MARGIN + die_columns + 2] = 0
    image[MARGIN + die_rows:MARGIN + die_rows + 2, MARGIN - 2:MARGIN + die_columns + 2] = 0
    image[MARGIN - 2:MARGIN + die_rows + 2, MARGIN - 2:MARGIN] = 0
    image[MARGIN - 2:MARGIN + die_rows + 2, MARGIN + die_columns:MARGIN + die_columns + 2] = 0

    # LEGEND
    put_text(image, "{}, die {:.1f} x {:.1f} um".format(title, die[2] - die[0], die[3] - die[1]), MARGIN,
             title_top, TEXT, (0, 0, 0))
    column_width = (WIDTH - 2 * MARGIN) // 2
    entries = [(label, colour, count) for (label, colour, _), count in zip(UNITS, counts)]
    entries.append(("total", None, len(components)))
    for index, (label, colour, count) in enumerate(entries):
        x = MARGIN + (index // legend_rows) * column_width
        y = legend_top + (index % legend_rows) * ROW
        if colour:
            image[y - 2:y + TEXT + 2, x:x + TEXT + 4] = 0
            image[y:y + TEXT, x + 2:x + TEXT + 2] = colour
        put_text(image, label, x + TEXT + 16, y, TEXT, (0, 0, 0))
        number = "{:,}".format(count)
        put_text(image, number, x + column_width - 50 - text_mask(number, TEXT).shape[1], y, TEXT, (0, 0, 0))
        print("{:<24} {:>8}".format(label, count))

    write_png(png_path, numpy.clip(image, 0, 255).astype(numpy.uint8))


if __name__ == "__main__":
    main()
