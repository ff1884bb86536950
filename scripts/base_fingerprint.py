#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

STATUS = ("PLACED", "FIXED", "COVER", "UNPLACED")
# Component options that carry one word and do not describe the placement
COMPONENT_WORDS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER")
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Unreadable(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    statements = [entry.strip() for entry in match.group(2).split(";")]
    statements = [entry for entry in statements if entry]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def point(tokens, at, where):
    if tokens[at:at + 4][::3] != ["(", ")"]:
        raise Unreadable(f"no point at '{' '.join(tokens[at:at + 4])}' in {where}")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2]), at + 4
    except ValueError:
        raise Unreadable(f"point '{' '.join(tokens[at:at + 4])}' in {where} is not in whole units")


def placement(tokens, at, where):
    """Status, x, y and orientation of a PLACED, FIXED or COVER clause; UNPLACED has no point."""
    status = tokens[at]
    if status == "UNPLACED":
        return (status, "-", "-", "-"), at + 1
    x, y, at = point(tokens, at + 1, where)
    if at >= len(tokens):
        raise Unreadable(f"{status} without orientation in {where}")
    return (status, x, y, tokens[at]), at + 1


def components(statements):
    lines = []
    masters = Counter()
    for entry in statements:
        tokens = TOKEN.findall(entry)
        if len(tokens) < 3 or tokens[0] != "-":
            raise Unreadable(f"unreadable component '{entry[:80]}'")
        name, master = tokens[1], tokens[2]
        where = f"component {name}"
        place = None
        at = 3
        while at < len(tokens):
            if tokens[at] != "+" or at + 1 >= len(tokens):
                raise Unreadable(f"unreadable '{' '.join(tokens[at:at + 3])}' in {where}")
            keyword = tokens[at + 1]
            if keyword in STATUS:
                place, at = placement(tokens, at + 1, where)
            elif keyword in COMPONENT_WORDS and at + 2 < len(tokens):
                at += 3
            else:
                raise Unreadable(f"unknown option {keyword} in {where}")
        if place is None:
            raise Unreadable(f"{where} has no placement")
        lines.append(" ".join(str(item) for item in (name, master) + place))
        masters[master] += 1
    return lines, masters


def pin_shapes(statements):
    """One line for each shape of each port: pin, layer, rectangle and the port's placement."""
    lines = []
    for entry in statements:
        tokens = TOKEN.findall(entry)
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"unreadable pin '{entry[:80]}'")
        name = tokens[1]
        where = f"pin {name}"
        ports = [[[], None]]
        at = 2
        while at < len(tokens):
            if tokens[at] != "+" or at + 1 >= len(tokens):
                raise Unreadable(f"unreadable '{' '.join(tokens[at:at + 3])}' in {where}")
            keyword = tokens[at + 1]
            at += 2
            if keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("NET", "DIRECTION", "USE"):
                at += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "LAYER":
                layer = tokens[at]
                at += 1
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    layer += f" {tokens[at]} {tokens[at + 1]}"
                    at += 2
                x1, y1, at = point(tokens, at, where)
                x2, y2, at = point(tokens, at, where)
                ports[-1][0].append(f"{layer} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}")
            elif keyword in STATUS:
                ports[-1][1], at = placement(tokens, at - 1, where)
            else:
                raise Unreadable(f"unknown option {keyword} in {where}")
        for shapes, place in ports:
            if shapes and place is None:
                raise Unreadable(f"{where} has a port with shapes and no placement")
            for shape in shapes:
                lines.append(f"{name} {shape} " + " ".join(str(item) for item in place))
    return lines


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def fingerprint(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA line")
    die_tokens = TOKEN.findall(die.group(1))
    corners = []
    at = 0
    while at < len(die_tokens):
        x, y, at = point(die_tokens, at, "DIEAREA")
        corners.append(f"{x} {y}")
    component_lines, masters = components(section(text, "COMPONENTS"))
    shape_lines = pin_shapes(section(text, "PINS"))
    lines = [f"units {units.group(1)}", "die " + " ".join(corners),
             f"components {len(component_lines)} {digest(component_lines)}",
             f"pin_shapes {len(shape_lines)} {digest(shape_lines)}"]
    lines += [f"master {master} {count}" for master, count in sorted(masters.items())]
    return lines


def read_fingerprint(path):
    entries = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        key = " ".join(words[:2]) if words[0] == "master" else words[0]
        entries[key] = line
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", help="fingerprint to write")
    parser.add_argument("--source", help="what the DEF is, for the first line of the written fingerprint")
    parser.add_argument("--compare", help="fingerprint that the DEF must match")
    args = parser.parse_args()

    try:
        lines = fingerprint(args.def_file)
    except (OSError, IndexError, Unreadable) as error:
        print(f"CHECK base-compare: FAIL {args.def_file} cannot be read: {error or 'it ends inside an entry'}")
        return 1
    if args.output:
        source = args.source or Path(args.def_file).name
        Path(args.output).write_text(f"# Written by scripts/base_fingerprint.py from {source}\n" + "\n".join(lines) + "\n")
        print(f"base_fingerprint: {len(lines)} lines written to {args.output}")
    if not args.compare:
        return 0

    try:
        wanted = read_fingerprint(args.compare)
    except OSError as error:
        print(f"CHECK base-compare: FAIL {error}")
        return 1
    found = {(" ".join(line.split()[:2]) if line.startswith("master ") else line.split()[0]): line for line in lines}
    differences = 0
    for key in sorted(set(wanted) | set(found)):
        if wanted.get(key) != found.get(key):
            differences += 1
            if differences <= 10:
                print(f"base-compare: {key}: {found.get(key, 'none')} where the base has {wanted.get(key, 'none')}")
    summary = ", ".join(line.rsplit(" ", 1)[0] for line in lines if line.split()[0] in ("components", "pin_shapes"))
    if differences:
        print(f"CHECK base-compare: FAIL {args.def_file} differs from the base {args.compare} in {differences} line{'s' if differences > 1 else ''}")
        return 1
    print(f"CHECK base-compare: PASS {args.def_file} matches the base {args.compare} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
