#!/usr/bin/env python3
"""Usage: m7_bad_copy.py GOOD.def BAD.def -- moves the first M7 strap one track west, onto a reserved track."""
import re
import sys

text = open(sys.argv[1]).read()
found = re.search(r"(M7 32 \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)", text)
if not found:
    sys.exit("m7_bad_copy: no M7 strap in " + sys.argv[1])
moved = int(found.group(2)) - 64
text = text[:found.start()] + found.group(1) + str(moved) + found.group(3) + str(moved) + text[found.end():]
open(sys.argv[2], "w").write(text)
print("m7_bad_copy: M7 strap at x = %s moved to %d" % (found.group(2), moved))
