"""Cell count of two synthesised netlists, by master, and the difference."""
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w+|fakeregfile\w+)\s+\S+\s*\(", re.M)


def count(path):
    return collections.Counter(CELL.findall(open(path).read()))


before, after = count(sys.argv[1]), count(sys.argv[2])
if not before or not after:
    sys.exit("cell_delta: no cells read")
for master in sorted(set(before) | set(after)):
    if before[master] != after[master]:
        print(f"cell_delta: {master:28s} {before[master]:6d} {after[master]:6d} {after[master] - before[master]:+5d}")
total_before, total_after = sum(before.values()), sum(after.values())
print(f"cell_delta: total {total_before} release 1.2, {total_after} patched, {total_after - total_before:+d}")
