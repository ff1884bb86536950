#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TRACE = re.compile(r"^trace: (\S+) slack (-?[\d.]+) arrival (-?[\d.]+) crpr (-?[\d.]+) "
                   r"uncertainty (-?[\d.]+) setup (-?[\d.]+)$")
CLOSURE_PS = 0.1    # sign-off's report gives slack to 0.1 ps


def fail(message):
    print(f"CHECK model_gap: FAIL {message}")
    sys.exit(1)


def read_step(folder, name):
    path = folder / f"{name}.log"
    if not path.exists():
        fail(f"no log of step {name}")
    text = path.read_text(errors="replace")
    if re.search(r"^trace: \S+ FAIL", text, re.M):
        fail(re.search(r"^trace: (\S+ FAIL.*)$", text, re.M).group(1))
    lines = [line for line in text.splitlines() if line.startswith("trace:")]
    found = [TRACE.match(line) for line in lines]
    if len(lines) != 1 or not found[0]:
        fail(f"step {name} gave {len(lines)} trace lines, or one that cannot be read")
    label, *values = found[0].groups()
    return dict(zip(("slack", "arrival", "crpr", "uncertainty", "setup"), map(float, values)))


def signoff_slack(report, end):
    """Slack in ps of the path to the end's instance in sign-off's setup report."""
    if not report.exists():
        fail(f"no sign-off setup report at {report}")
    instance = end.rsplit("/", 1)[0]
    for block in report.read_text().split("Startpoint: ")[1:]:
        at = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if at and at.group(1) == instance:
            if not slack:
                fail(f"no slack for {instance} in {report}")
            return float(slack.group(1)) * 1000
    fail(f"{instance} is not in sign-off's setup report {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("signoff", type=pathlib.Path)
    parser.add_argument("end")
    parser.add_argument("steps", nargs="+", help="steps in the order they were taken, the last in OpenSTA")
    parser.add_argument("--aside", nargs=2, action="append", default=[], metavar=("STEP", "AGAINST"),
                        help="a row taken apart from the sequence, with the step it differs from")
    args = parser.parse_args()

    rows = [(name, read_step(args.folder, name)) for name in args.steps]
    asides = [(name, read_step(args.folder, name), against) for name, against in args.aside]
    figures = dict(rows)

    print(f"model gap on {args.end}, ps")
    print(f"{'step':<18} {'slack':>8} {'change':>7} {'arrival':>9} {'crpr':>7} {'uncert':>7} {'setup':>7}")
    previous = None
    for name, row in rows:
        change = "" if previous is None else "%+7.2f" % (row["slack"] - previous)
        print(f"{name:<18} {row['slack']:+8.2f} {change:>7} {row['arrival']:9.1f} {row['crpr']:7.1f} "
              f"{row['uncertainty']:7.1f} {row['setup']:7.1f}")
        previous = row["slack"]
    for name, row, against in asides:
        if against not in figures:
            fail(f"aside {name} is against {against}, which is not a step")
        print(f"{name:<18} {row['slack']:+8.2f} {row['slack'] - figures[against]['slack']:+7.2f} "
              f"{row['arrival']:9.1f} {row['crpr']:7.1f} {row['uncertainty']:7.1f} {row['setup']:7.1f}"
              f"   (against {against})")

    reported = signoff_slack(args.signoff / "timing" / "func" / "SS" / "setup.rpt", args.end)
    last_name, last = rows[-1]
    first_name, first = rows[0]
    if abs(last["slack"] - reported) > CLOSURE_PS:
        fail(f"the last step ({last_name}) gives {last['slack']:+.1f} ps where sign-off reports {reported:+.1f} ps")
    print(f"CHECK model_gap: PASS the steps take {first_name} {first['slack']:+.1f} ps to {last_name} "
          f"{last['slack']:+.1f} ps, sign-off reports {reported:+.1f} ps")


if __name__ == "__main__":
    main()
