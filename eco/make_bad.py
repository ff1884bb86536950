"""Doctored inputs for the checks of an ECO's routing, each with one fault planted.

    make_bad.py KIND OUT --source IN [--layer LAYER]
      frozen_wire    a layout with a 2 um segment on LAYER added to the first routed net
      new_violation  a routing report with a violation between two nets outside the ECO
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("kind")
parser.add_argument("out")
parser.add_argument("--source", required=True)
parser.add_argument("--layer", help="the frozen layer that the added segment lies on")
args = parser.parse_args()
text = open(args.source).read()

if args.kind == "frozen_wire":
    if not args.layer:
        raise SystemExit("make_bad: frozen_wire needs --layer")
    begin = re.search(r"^NETS \d+ ;", text, re.M)
    entry = re.compile(r"^(\s*- \S+ [^;]*?\+ ROUTED [^;]*?)(\s*;\s*)$", re.M | re.S).search(text, begin.end()) if begin else None
    if not entry:
        raise SystemExit("make_bad: no routed net in the layout")
    point = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)", entry.group(1).split("+ ROUTED")[1])
    x, y = int(point.group(1)), int(point.group(2))
    text = text[:entry.end(1)] + f"\n      NEW {args.layer} ( {x} {y} ) ( {x + 2000} * )" + text[entry.end(1):]
elif args.kind == "new_violation":
    text += ("violation type: Metal Spacing\n\tsrcs: net:held_a net:held_b\n"
             "\tbbox = (10.0000, 10.0000) - (10.0100, 10.0100) on Layer M2\n")
else:
    raise SystemExit(f"make_bad: unknown kind {args.kind}")
open(args.out, "w").write(text)
print(f"make_bad: {args.kind} written to {args.out}")
