"""List the wires and vias of the ECO's nets in a DEF: net, layer and box in um, one a line."""
import re
import sys

def_path, nets_path, out_path = sys.argv[1:4]
names = set(open(nets_path).read().split())
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
begin, end = re.search(r"^NETS \d+ ;", text, re.M), re.search(r"^END NETS", text, re.M)
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
count = 0
with open(out_path, "w") as out:
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[begin.end():end.start()], re.M | re.S):
        if entry.group(1) not in names:
            continue
        for statement in re.split(r"\+\s*ROUTED|\bNEW\b", entry.group(2))[1:]:
            layer = statement.split()[0]
            points = re.findall(POINT, statement)
            if not points:
                continue
            x, y = int(points[0][0]), int(points[0][1])
            xs, ys = [x], [y]
            for px, py in points[1:]:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                xs.append(x)
                ys.append(y)
            # A via or a patch is a point here; the window must hold a small box round it.
            margin = 50
            box = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
            out.write(f"{entry.group(1)} {layer} " + " ".join(f"{value / units:.3f}" for value in box) + "\n")
            count += 1
print(f"eco_shapes: {count} shapes of {len(names)} nets")
