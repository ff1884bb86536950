"""Compare the ECO's abstract with release 1.2's: size, pins and obstructions must be the same.

    compare_abstract.py ECO.lef RELEASE.lef
"""
import re
import sys


def body(path):
    text = open(path).read()
    start = re.search(r"^MACRO \S+", text, re.M)
    end = re.search(r"^END LIBRARY", text, re.M)
    if not start:
        sys.exit(f"compare_abstract: FAIL no MACRO in {path}")
    lines = [line.strip() for line in text[start.start():end.start() if end else len(text)].splitlines()]
    return [line for line in lines if line and not line.startswith("#")]


eco, release = body(sys.argv[1]), body(sys.argv[2])
pins = sum(1 for line in release if line.startswith("PIN "))
if eco == release:
    print(f"CHECK abstract_1_2: PASS the ECO's abstract equals release 1.2's ({pins} pins, {len(release)} lines)")
    sys.exit(0)
for number, (left, right) in enumerate(zip(eco, release)):
    if left != right:
        print(f"compare_abstract: line {number}: {left!r} against {right!r}")
        break
print(f"CHECK abstract_1_2: FAIL the ECO's abstract differs from release 1.2's ({len(eco)} lines against {len(release)})")
sys.exit(1)
