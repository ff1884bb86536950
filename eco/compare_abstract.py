"""Compare the ECO's abstract with release 1.2's: size, pins and obstructions must be the same.

    compare_abstract.py ECO.lef RELEASE.lef

Each pin is compared by its properties and its set of shapes by layer, and the obstructions by layer, so the
order in which the two sessions wrote them does not count.
"""
import re
import sys


def canonical(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_abstract: FAIL no MACRO in {path}")
    header, blocks = [], {}
    name, layer, shapes, properties = None, None, None, None
    for raw in macro.group(2).splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        start = re.match(r"(PIN) (\S+)$|(OBS)$", line)
        if name is None and start:
            name = f"PIN {start.group(2)}" if start.group(1) else "OBS"
            layer, shapes, properties = None, set(), []
            continue
        if name is None:
            header.append(line)
            continue
        if line == f"END {name.split()[-1]}" or (name == "OBS" and line == "END"):
            blocks[name] = (tuple(sorted(properties)), frozenset(shapes))
            name = None
            continue
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith(("RECT", "POLYGON", "VIA")):
            shapes.add((layer, " ".join(line.split())))
        elif line not in ("PORT", "END"):
            properties.append(line)
    return tuple(header), blocks


eco_header, eco = canonical(sys.argv[1])
release_header, release = canonical(sys.argv[2])
problems = []
if eco_header != release_header:
    problems.append(f"header {eco_header} against {release_header}")
for name in sorted(set(eco) | set(release)):
    if name not in eco or name not in release:
        problems.append(f"{name} only in {'the ECO' if name in eco else 'release 1.2'}")
    elif eco[name] != release[name]:
        problems.append(f"{name} differs")
pins = sum(1 for name in release if name.startswith("PIN "))
shapes = sum(len(block[1]) for block in release.values())
for problem in problems[:10]:
    print(f"compare_abstract: {problem}")
if problems:
    print(f"CHECK abstract_1_2: FAIL the ECO's abstract differs from release 1.2's in {len(problems)} places")
    sys.exit(1)
print(f"CHECK abstract_1_2: PASS the ECO's abstract equals release 1.2's ({pins} pins, {shapes} shapes)")
