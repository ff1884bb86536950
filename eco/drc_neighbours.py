"""Read the routing check of the spliced layout and list the neighbours of the ECO's violations.

    drc_neighbours.py REPORT NETS START_REPORT NEIGHBOURS

Every violation must involve an ECO net, or stand in the start's own check as well. The held nets in a
violation with an ECO net join NEIGHBOURS, to be left regular in the next round. Exit 0 when no violation
involves an ECO net, 1 when another round is needed, 2 on a violation that neither explains.
"""
import re
import sys

VIOLATION = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n")


def read(path):
    return [(kind, [token[4:] for token in sources.split() if token.startswith("net:")], box)
            for kind, sources, box in VIOLATION.findall(open(path).read())]


report, nets_path, start_path, neighbours_path = sys.argv[1:5]
eco = set(open(nets_path).read().split())
start = {(kind, tuple(sorted(nets)), box) for kind, nets, box in read(start_path)}
try:
    neighbours = set(open(neighbours_path).read().split())
except FileNotFoundError:
    neighbours = set()

ours, foreign = [], []
for kind, nets, box in read(report):
    if eco & set(nets):
        ours.append((kind, nets, box))
    elif (kind, tuple(sorted(nets)), box) not in start:
        foreign.append((kind, nets, box))
for kind, nets, box in ours[:20]:
    print(f"drc_neighbours: {kind} {' '.join(nets)} {box}")
for kind, nets, box in foreign[:20]:
    print(f"drc_neighbours: not in the start {kind} {' '.join(nets)} {box}")
added = {net for _, nets, _ in ours for net in nets if net not in eco} - neighbours
with open(neighbours_path, "w") as out:
    out.write("".join(f"{net}\n" for net in sorted(neighbours | added)))
print(f"drc_neighbours: {len(ours)} violations with ECO nets, {len(foreign)} others not in the start, "
      f"{len(added)} neighbours added, {len(neighbours | added)} in all")
if foreign:
    sys.exit(2)
sys.exit(1 if ours else 0)
