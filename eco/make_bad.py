"""Doctored inputs for the ECO's own checks, each with one fault planted.

    make_bad.py KIND OUT --source IN
      m7_wire      the ECO layout with an M7 segment added to an ECO net
      moved_pin    an abstract with one pin rectangle moved by 0.1 um
      far_shape    a shape list with one shape far outside every window
      new_violation a routing report with a violation between two nets outside the ECO
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("kind")
parser.add_argument("out")
parser.add_argument("--source", required=True)
args = parser.parse_args()
text = open(args.source).read()

if args.kind == "m7_wire":
    entry = re.search(r"^(\s*- eco_irq_mask_qn .*?)(\s*;\s*)$", text, re.M | re.S)
    point = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)", entry.group(1).split("+ ROUTED")[1])
    x, y = int(point.group(1)), int(point.group(2))
    text = text[:entry.end(1)] + f"\n      NEW M7 ( {x} {y} ) ( {x + 2000} * )" + text[entry.end(1):]
elif args.kind == "moved_pin":
    match = re.search(r"(PIN \S+.*?RECT\s+)(-?[\d.]+)", text, re.S)
    text = text[:match.start(2)] + f"{float(match.group(2)) + 0.1:.4f}" + text[match.end(2):]
elif args.kind == "far_shape":
    text += "far_net M4 500.0 500.0 501.0 501.0\n"
elif args.kind == "new_violation":
    text += ("violation type: Metal Spacing\n\tsrcs: net:held_a net:held_b\n"
             "\tbbox = (10.0000, 10.0000) - (10.0100, 10.0100) on Layer M2\n")
else:
    raise SystemExit(f"make_bad: unknown kind {args.kind}")
open(args.out, "w").write(text)
print(f"make_bad: {args.kind} written to {args.out}")
