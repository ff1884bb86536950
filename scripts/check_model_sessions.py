#!/usr/bin/env python3
import pathlib
import re
import sys

SECTION = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
FRAME = re.compile(r"^(\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def read(path):
    """Worst slack of each side in one session's end report, with every line accounted for."""
    worst = {}
    side = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or FRAME.match(line):
            continue
        section = SECTION.match(line)
        if section:
            side = "setup" if section.group(1).startswith("max") else "hold"
            continue
        endpoint = ENDPOINT.match(line)
        if not endpoint or side is None:
            raise ValueError(f"{path.name}:{number}: unparsed line: {line}")
        slack = float(endpoint.group(4))
        if (slack < 0) != (endpoint.group(5) == "VIOLATED"):
            raise ValueError(f"{path.name}:{number}: slack and verdict disagree: {line}")
        if side not in worst or slack < worst[side][0]:
            worst[side] = (slack, endpoint.group(1))
    for side in ("setup", "hold"):
        if side not in worst:
            raise ValueError(f"{path.name}: no {side} section")
    return worst


def main():
    if len(sys.argv) < 2:
        print("CHECK model_sessions: FAIL no report given")
        return 1
    failures = []
    lines = []
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        try:
            worst = read(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for side, (slack, endpoint) in worst.items():
            lines.append(f"model_sessions: {path.name} {side} {slack:+.2f} ps ({endpoint})")
            if slack < 0:
                failures.append(f"{path.name} {side} {slack:+.2f} ps at {endpoint}")
    for line in lines:
        print(line)
    if failures:
        print(f"CHECK model_sessions: FAIL {'; '.join(failures)}")
        return 1
    print(f"CHECK model_sessions: PASS {len(sys.argv) - 1} reports, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
