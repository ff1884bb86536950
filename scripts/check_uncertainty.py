#!/usr/bin/env python3
"""Checks that every set_clock_uncertainty of an SDC which names pins, ports or instances gives setup and hold.

A timer takes an uncertainty set on a pin in place of its clock's for the checks at that pin, so a pin given
hold alone is timed for setup with none. Each object list must be covered for setup and hold, by one command
without -setup or -hold or by a command for each. Uncertainty on whole clocks or between clocks falls back to
the clock's own and is not judged here. A line that starts set_clock_uncertainty and cannot be read fails.
Usage: check_uncertainty.py SDC [SDC ...]
"""
import re
import shlex
import sys


def commands(path):
    """Yields (line number, text) for every command, with continued lines joined."""
    pending, start = "", 0
    for number, line in enumerate(open(path), 1):
        if not pending:
            start = number
        stripped = line.rstrip("\n")
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield start, pending + stripped
        pending = ""
    if pending:
        yield start, pending


def words(text):
    """Splits a Tcl command into words, keeping each bracketed command as one word."""
    out, depth, word = [], 0, ""
    for char in text:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                out.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if word:
        out.append(word)
    return out


CLOCK_OBJECTS = re.compile(r"^\[\s*(all_clocks|get_clocks)\b")


def main(paths):
    failures, read = 0, 0
    for path in paths:
        roles = {}
        for number, text in commands(path):
            text = text.strip()
            if not text.startswith("set_clock_uncertainty"):
                continue
            try:
                parts = words(text)[1:]
            except ValueError as error:
                print(f"check_uncertainty: FAIL {path}:{number}: cannot read the line ({error})")
                failures += 1
                continue
            flags = {part for part in parts if part.startswith("-") and not re.match(r"^-?[\d.]+$", part)}
            if flags & {"-from", "-to", "-rise_from", "-rise_to", "-fall_from", "-fall_to"}:
                continue
            values = [part for part in parts if part not in flags]
            if len(values) != 2 or not re.match(r"^[\d.]+$", values[0]):
                print(f"check_uncertainty: FAIL {path}:{number}: cannot read value and objects: {text}")
                failures += 1
                continue
            read += 1
            objects = values[1]
            if CLOCK_OBJECTS.match(objects):
                continue
            given = {"-setup", "-hold"} & flags or {"-setup", "-hold"}
            roles.setdefault(objects, [number, set()])[1].update(given)
        for objects, (number, given) in roles.items():
            missing = {"-setup", "-hold"} - given
            if missing:
                print(f"check_uncertainty: FAIL {path}:{number}: {objects} has {' and '.join(sorted(given))} alone: "
                      f"give both -setup and -hold")
                failures += 1
            else:
                print(f"check_uncertainty: pass {path}:{number}: {objects} has -setup and -hold")
    if read == 0:
        print("check_uncertainty: FAIL no set_clock_uncertainty was read")
        failures += 1
    if failures:
        print(f"check_uncertainty: FAIL {failures} problems")
        return 1
    print(f"check_uncertainty: PASS {' '.join(paths)}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1:]))
