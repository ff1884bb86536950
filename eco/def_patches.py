"""List the metal patches (RECT) of every regular net in a DEF: net, layer and box, one a line."""
import re
import sys

PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")

text = open(sys.argv[1]).read()
begin = re.search(r"^NETS \d+ ;", text, re.M)
end = re.search(r"^END NETS", text, re.M)
if not begin or not end:
    sys.exit("def_patches: no NETS section")
count = 0
with open(sys.argv[2], "w") as out:
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[begin.end():end.start()], re.M | re.S):
        for layer, x, y, x1, y1, x2, y2 in PATCH.findall(entry.group(2)):
            x, y = int(x), int(y)
            out.write(f"{entry.group(1)} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}\n")
            count += 1
print(f"def_patches: {count} patches")
