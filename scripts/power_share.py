#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REPAIR = re.compile(r"^(load_slew|rebuffer|fanout|split|input|output|max_length|wire|test_mode_buffer)\d*$")
PHYSICAL = re.compile(r"^(TAP|PHY_EDGE|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PINS_HEADER = ["instance", "pins", "annotated"]
SIDES = ("before", "after")
READINGS = {
    "whole": "activity by pin name, as the activity file gives it",
    "matched": "activity by matched net, unmatched nets propagated",
}
UNIT = "u_regfile"
PATTERNS = 2048
ALL = (1 << PATTERNS) - 1
SPARSE = 16


class ShareError(Exception):
    pass


# ACTIVITY FILE
# Entries first, one a line, then the code that puts them on the pins.
def read_activity(path):
    lines = path.read_text().splitlines(keepends=True)
    entries = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            break
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        if not match:
            raise ShareError(f"{path}:{number}: cannot read the activity line")
        entries[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    else:
        number = len(lines) + 1
    code = lines[number - 1:]
    if not entries or not any("foreach" in line for line in code):
        raise ShareError(f"{path}: no activity entries, or no code that applies them")
    return entries, code


def write_activity(path, entries, code):
    with path.open("w") as out:
        for key, (density, duty) in entries.items():
            escaped = re.sub(r"([][$])", r"\\\1", key)
            out.write(f'set "::so::activity({escaped})" {{{density:g} {duty:g}}}\n')
        out.writelines(code)


# NAMED CELLS
# Synthesis numbers its own cells (_1234_) and the flow its buffers (rebuffer123) afresh in every netlist, so
# such a name in another netlist is usually another gate. Registers, the RTL's own instances and the spares keep
# their names from one netlist to the next.
def named(key):
    if "." not in key:
        return True
    last = key.rsplit(".", 1)[0].rsplit(".", 1)[-1]
    if "$" in last or last.startswith("spare_"):
        return True
    return bool(re.match(r"^[ug]_", last)) and not re.search(r"\d{3,}$", last)


# LAYOUTS
def lef_pins(paths):
    pins = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        raise ShareError("no cell pins in the LEF files")
    return pins


def def_components(path):
    names = []
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            names.append(line.split()[1].replace("\\", ""))
    if not names:
        raise ShareError(f"{path}: no COMPONENTS section")
    return names


def read_layout(path, pins):
    masters = {}
    nets = {}
    section = current = None
    connecting = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = current = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            # Connections come before the first option of a net, wires and vias after it.
            if words[0] == "-":
                current = words[1].replace("\\", "")
                nets[current] = []
                connecting = True
            if current is None:
                raise ShareError(f"{path}:{number}: a line outside a net")
            if connecting:
                ends = line.split("+", 1)[0]
                connecting = "+" not in line
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", ends):
                    nets[current].append((inst.replace("\\", ""), pin.replace("\\", "")))
            if words[-1] == ";":
                current = None
    if not masters or not nets:
        raise ShareError(f"{path}: no components or no nets")
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst != "PIN" and inst not in masters:
                raise ShareError(f"{path}: net {net} reaches {inst}, which is not a component")
            if inst != "PIN" and masters[inst] not in pins:
                raise ShareError(f"{path}: {inst} is a {masters[inst]}, which no LEF file holds")
    return masters, nets


# CELL FUNCTIONS
# Liberty functions: ! and ' negate, ^ is exclusive or, * & and a space are and, + | are or.
def cell_kind(master):
    return master.split("_ASAP7_")[0]


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&+|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise ShareError(f"unbalanced function {text}")
        elif token == "!":
            inner = primary()
            result = lambda values: inner(values) ^ ALL
        elif token in ("0", "1"):
            result = (lambda values: 0) if token == "0" else (lambda values: ALL)
        elif token and re.match(r"[A-Za-z_]", token):
            result = lambda values: values[token]
        else:
            raise ShareError(f"cannot read the function {text}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: inner(values) ^ ALL)(result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            right = primary()
            result = (lambda left, right: lambda values: left(values) ^ right(values))(result, right)
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            result = (lambda left, right: lambda values: left(values) & right(values))(result, right)
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            right = both()
            result = (lambda left, right: lambda values: left(values) | right(values))(result, right)
        return result

    function = either()
    if position != len(tokens):
        raise ShareError(f"cannot read the function {text}")
    return function


def liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = cell_kind(match.group(2)), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    if not functions:
        raise ShareError("no cell functions in the Liberty files")
    return functions


# MATCHED NETS
# In a simulation without delays the activity of a net depends only on the logic function it computes from the
# registers, memories and ports. Both layouts are simulated on the same patterns at those named sources, half of
# them uniform and half drawn with each source's own share of time high in the workload, and a net whose
# patterns, or their complement, equal those of a net of the before layout takes that net's activity.
# Functions that differ only on a few input states (a wide AND, a state decode) can still share their patterns,
# so a pattern that nets of the before layout share with different activities is not used, nor one that is
# nearly constant. Every other net is left to propagation.
def anchor(key, duty):
    draw = random.Random(key)
    half = PATTERNS // 2
    value = draw.getrandbits(half)
    if duty is None:
        return value | draw.getrandbits(half) << half
    for bit in range(half, PATTERNS):
        if draw.random() < duty:
            value |= 1 << bit
    return value


def simulate(masters, nets, pins, functions, entries):
    driver = {}
    inputs = defaultdict(dict)
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            direction = pins[masters[inst]].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                inputs[inst][pin] = net
    values = {}
    for net in nets:
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            inst, pin = driver.get(top, (None, None))
            kind = cell_kind(masters[inst]) if inst not in (None, "PIN") else None
            key = pin if inst == "PIN" else f"{inst}.{pin}"
            if inst is None:
                values[top] = None
            elif inst == "PIN" and key in entries and entries[key][0] == 0:
                values[top] = ALL if entries[key][1] > 0.5 else 0
            elif inst == "PIN" or SEQUENTIAL.match(kind) or named(key) or pin not in functions.get(kind, {}):
                values[top] = anchor(key, entries[key][1] if key in entries else None)
            else:
                waiting = [other for other in inputs[inst].values() if other not in values]
                if waiting:
                    if len(stack) > len(nets):
                        raise ShareError(f"a loop of logic through {inst}")
                    stack.extend(waiting)
                    continue
                known = {name: values[other] for name, other in inputs[inst].items()}
                if any(value is None for value in known.values()):
                    values[top] = None
                else:
                    try:
                        values[top] = functions[kind][pin](known)
                    except KeyError as missing:
                        raise ShareError(f"{inst} ({masters[inst]}): pin {missing} of its function is unconnected")
            stack.pop()
    return values


def folded(value):
    if value is None or not SPARSE <= bin(value).count("1") <= PATTERNS - SPARSE:
        return None, False
    return (value ^ ALL, True) if value ^ ALL < value else (value, False)


def activity_by_pattern(nets, values, entries):
    seen = defaultdict(list)
    for net, ends in nets.items():
        pattern, flipped = folded(values[net])
        if pattern is None:
            continue
        for inst, pin in ends:
            key = pin if inst == "PIN" else f"{inst}.{pin}"
            if key in entries:
                density, duty = entries[key]
                seen[pattern].append((density, 1.0 - duty if flipped else duty))
                break
    known = {}
    ambiguous = 0
    for pattern, activities in seen.items():
        densities = [density for density, duty in activities]
        duties = [duty for density, duty in activities]
        if max(densities) - min(densities) <= 0.01 * max(max(densities), 1.0) and max(duties) - min(duties) <= 0.01:
            known[pattern] = activities[0]
        else:
            ambiguous += len(activities)
    shared = sum(len(activities) for activities in seen.values() if len(activities) > 1)
    return known, shared, ambiguous


def matched_entries(masters, nets, values, pins, known, entries):
    written = {}
    matched = 0
    for net, ends in nets.items():
        pattern, flipped = folded(values[net])
        if pattern not in known:
            continue
        density, duty = known[pattern]
        matched += 1
        for inst, pin in ends:
            if inst != "PIN" and pin in pins[masters[inst]]:
                written[f"{inst}.{pin}"] = (density, 1.0 - duty if flipped else duty)
    # A pin on a matched net keeps that net's activity. A scan input, say, may be named in the file with its
    # flop's neighbour in the other netlist's chain.
    for key, value in entries.items():
        if named(key) and key not in written:
            written[key] = value
    return written, matched


# POWER TABLES
def read_table(path, header):
    if not path.is_file():
        raise ShareError(f"{path}: missing, the power session did not finish")
    rows = {}
    with path.open() as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise ShareError(f"{path}: header {first}, expected {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ShareError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                if header is POWER_HEADER:
                    rows[fields[0].replace("\\", "")] = float(fields[5])
                else:
                    rows[fields[0].replace("\\", "")] = (int(fields[1]), int(fields[2]))
            except ValueError:
                raise ShareError(f"{path}:{number}: cannot read the figures")
    return rows


def group(name):
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    if REPAIR.match(name):
        return "repair buffers"
    if name.startswith("spare_"):
        return "spares"
    if PHYSICAL.match(name):
        return "taps and end caps"
    if re.fullmatch(r"_\d+_", name):
        return "top logic"
    return "other"


def summarise(out, session, components):
    power = read_table(out / f"{session}.tsv", POWER_HEADER)
    pins = read_table(out / f"{session}_pins.tsv", PINS_HEADER)
    missing = set(components) - set(power)
    if missing or len(power) != len(components):
        raise ShareError(f"{session}.tsv: {len(power):,} instances against {len(components):,} in the DEF, "
                         f"{len(missing):,} missing")
    if set(pins) != set(power):
        raise ShareError(f"{session}_pins.tsv: instances differ from the power table")
    groups = defaultdict(lambda: [0, 0.0, 0, 0])
    for name, total in power.items():
        entry = groups[group(name)]
        entry[0] += 1
        entry[1] += total * 1e3
        entry[2] += pins[name][0]
        entry[3] += pins[name][1]
    if not groups[UNIT][0]:
        raise ShareError(f"{session}.tsv: no {UNIT} cell")
    return groups


def print_reading(title, before, after):
    def annotated(entry):
        return 100.0 * entry[3] / entry[2] if entry[2] else 0.0

    totals = {side: [sum(entry[i] for entry in groups.values()) for i in range(4)]
              for side, groups in (("before", before), ("after", after))}
    print(f"power_share: {title}")
    print(f"  {'group':<18} {'before':>25}   {'after':>25}   {'difference':>15}")
    print(f"  {'':<18} {'cells':>7} {'mW':>8} {'pins':>8}   {'cells':>7} {'mW':>8} {'pins':>8}   "
          f"{'cells':>6} {'mW':>8}")
    empty = [0, 0.0, 0, 0]
    names = sorted(set(before) | set(after), key=lambda name: (name != UNIT, -after.get(name, empty)[1]))
    for name in names + ["total"]:
        first = totals["before"] if name == "total" else before.get(name, empty)
        second = totals["after"] if name == "total" else after.get(name, empty)
        print(f"  {name:<18} {first[0]:>7,} {first[1]:>8.3f} {annotated(first):>7.1f}%   "
              f"{second[0]:>7,} {second[1]:>8.3f} {annotated(second):>7.1f}%   "
              f"{second[0] - first[0]:>+6,} {second[1] - first[1]:>+8.3f}")
    print(f"power_share: {title}: register file {after[UNIT][1] - before[UNIT][1]:+.3f} mW "
          f"({before[UNIT][0]:,} to {after[UNIT][0]:,} cells), block {totals['after'][1] - totals['before'][1]:+.3f} mW "
          f"({totals['before'][0]:,} to {totals['after'][0]:,} cells)")


# STEPS
def inputs(args):
    for path in [args.before, args.after, args.activity] + args.lef + args.lib:
        if not path.is_file():
            raise ShareError(f"{path}: missing")
    pins = lef_pins(args.lef)
    layouts = {side: read_layout(path, pins) for side, path in zip(SIDES, (args.before, args.after))}
    for side, path in zip(SIDES, (args.before, args.after)):
        if not any(name.startswith(UNIT + ".") for name in layouts[side][0]):
            raise ShareError(f"{path}: no {UNIT} cell")
    entries, code = read_activity(args.activity)
    functions = liberty_functions(args.lib)
    args.out.mkdir(parents=True, exist_ok=True)
    values = {side: simulate(*layouts[side], pins, functions, entries) for side in SIDES}
    known, shared, ambiguous = activity_by_pattern(layouts["before"][1], values["before"], entries)
    print(f"power_share: {args.activity}: {len(entries):,} activity entries")
    print(f"power_share: before: {shared:,} nets share their patterns with another net, {ambiguous:,} of them "
          f"with another activity, which is not used")
    for side in SIDES:
        masters, nets = layouts[side]
        written, matched = matched_entries(masters, nets, values[side], pins, known, entries)
        write_activity(args.out / f"activity_{side}.tcl", written, code)
        print(f"power_share: {side}: {matched:,} of {len(nets):,} nets matched")


def table(args):
    print(f"power_share: before {args.before}")
    print(f"power_share: after {args.after}")
    print(f"power_share: activity {args.activity}")
    print("power_share: standard cells at TT with estimated wires; pins is the share of signal pins annotated")
    components = {side: def_components(path) for side, path in zip(SIDES, (args.before, args.after))}
    for reading, title in READINGS.items():
        groups = {side: summarise(args.out, f"{side}_{reading}", components[side]) for side in SIDES}
        print_reading(title, groups["before"], groups["after"])


def main():
    parser = argparse.ArgumentParser(description="Power of the register file and of the block in two layouts.")
    parser.add_argument("step", choices=["inputs", "table"])
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("activity", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", default=[])
    parser.add_argument("--lib", type=Path, nargs="+", default=[])
    args = parser.parse_args()
    if args.step == "inputs" and not (args.lef and args.lib):
        parser.error("inputs needs --lef and --lib")
    try:
        inputs(args) if args.step == "inputs" else table(args)
    except (ShareError, OSError) as error:
        print(f"power_share: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
