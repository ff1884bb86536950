#!/usr/bin/env python3
"""Usage: abstract_m7.py BLOCKED.lef ABSTRACT.lef

Opens the reserved M7 tracks in an abstract whose M7 obstruction covers the whole block."""
import re
import sys

from check_m7 import FIRST_TRACK_UM, LAYER, SPACING_UM, TRACK_PITCH_UM, WIDTH_UM


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_m7.py BLOCKED.lef ABSTRACT.lef")
    text = open(sys.argv[1]).read()
    found = re.search(r"^(\s*LAYER %s ;\n)\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n" % LAYER, text, re.M)
    if not found:
        sys.exit("abstract_m7: no single %s obstruction in %s" % (LAYER, sys.argv[1]))
    x0, y0, x1, y1 = (float(v) for v in found.groups()[1:])

    # One obstruction between each pair of reserved tracks, each clear of a track by a wire's half width
    # and its spacing.
    keep = WIDTH_UM / 2 + SPACING_UM
    group = 3 * TRACK_PITCH_UM
    rects = []
    tracks = 0
    left = x0
    track = FIRST_TRACK_UM
    while track - keep < x1:
        if track - keep > left:
            rects.append((left, track - keep))
        if x0 <= track <= x1:
            tracks += 1
        left = track + keep
        track += group
    if left < x1:
        rects.append((left, x1))
    lines = "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % (a, y0, b, y1) for a, b in rects)
    text = text[:found.start()] + found.group(1) + lines + text[found.end():]
    open(sys.argv[2], "w").write(text)
    print("abstract_m7: %d %s obstructions leave %d reserved tracks open" % (len(rects), LAYER, tracks))


if __name__ == "__main__":
    main()
