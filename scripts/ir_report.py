#!/usr/bin/env python3
"""Usage: ir_report.py SIGNOFF_OUT SUPPLY_V OUT.txt [MAP]

Writes the static drop of each rail from a sign-off run's IR folder, at the run's power and at 1.25 times it."""
import csv
import json
import math
import os
import re
import sys

RAILS = (("VDD", False), ("VSS", True))
SCALE = 1.25
LIMIT_PCT = 3.0


def fail(message):
    print("CHECK ir_report: FAIL " + message)
    sys.exit(1)


def read_rail(path, supply, ground):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    count = 0
    total = 0.0
    worst = None
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail("%s lacks the columns %s" % (path, ", ".join(sorted(needed))))
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail("%s line %d cannot be read: %s" % (path, line, row))
            if not all(math.isfinite(v) for v in (x, y, volts)):
                fail("%s line %d holds a value that is not a number" % (path, line))
            drop = volts if ground else supply - volts
            count += 1
            total += drop
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row.get("Instance", ""))
    if not count:
        fail("%s has no rows" % path)
    return count, total / count, worst


def run_power(folder, rail):
    """The power the IR run was given, in mW, from its own log."""
    path = os.path.join(folder, "ir", rail + ".log")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    found = re.search(r"^Total power\s*:\s*(\S+) W", open(path).read(), re.M)
    if not found:
        fail("%s states no total power" % path)
    return float(found.group(1)) * 1000


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: ir_report.py SIGNOFF_OUT SUPPLY_V OUT.txt [MAP]")
    folder, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    picture = sys.argv[4] if len(sys.argv) == 5 else "pimc_ir.png"
    if not os.path.isdir(os.path.join(folder, "ir")):
        fail("no IR folder in %s" % folder)

    # POWER OF THE RUN
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail("%s is missing" % report_path)
    try:
        report = json.load(open(report_path))
        ir_check = report["checks"]["ir"]
        figures = report.get("figures", {})
    except (ValueError, KeyError, TypeError) as error:
        fail("%s has no IR check (%s)" % (report_path, error))
    power_item = next((item["text"] for item in report["checks"].get("power", {}).get("items", [])
                       if item.get("name") == "total"), "")

    # The IR log states the power to three digits, so the power check's figure is used where the run has one.
    rows = []
    logged = [run_power(folder, rail) for rail, _ in RAILS]
    power_mw = figures.get("power_mw", logged[0])
    for (rail, ground), given in zip(RAILS, logged):
        if abs(given - power_mw) > 0.005 * power_mw + 0.05:
            fail("the %s run was given %.2f mW, the power check found %.2f mW" % (rail, given, power_mw))
        count, mean, worst = read_rail(os.path.join(folder, "ir", rail + ".voltage.csv"), supply, ground)
        rows.append((rail, count, mean, worst))

    # REPORT
    limit_mv = LIMIT_PCT / 100 * supply * 1000
    lines = [
        "Static IR drop of pimc",
        "",
        "Sign-off run: %s (verdict %s), IR check %s" % (os.path.abspath(folder), report.get("verdict", "none"),
                                                       ir_check.get("status", "none")),
        "Power: %.2f mW, %s" % (power_mw, power_item or "as the IR log states it"),
        "Supply: %.3f V" % supply,
    ] + ["IR check note: " + note for note in ir_check.get("notes", [])] + [
        "",
        "%-4s %7s %9s %9s %9s %9s %20s %11s %11s" % ("rail", "nodes", "worst mV", "worst %", "mean mV", "mean %",
                                                     "worst at x, y (um)", "x1.25 mV", "x1.25 %"),
    ]
    misses = []
    for rail, count, mean, (worst, x, y, instance) in rows:
        lines.append("%-4s %7d %9.2f %9.3f %9.2f %9.3f %20s %11.2f %11.3f" % (
            rail, count, worst * 1000, worst / supply * 100, mean * 1000, mean / supply * 100,
            "%.3f, %.3f" % (x, y), worst * SCALE * 1000, worst * SCALE / supply * 100))
        if worst * SCALE * 1000 > limit_mv:
            misses.append("%s %.2f mV at 1.25 times the power" % (rail, worst * SCALE * 1000))
    lines += [
        "",
        "The mean is taken over the supply pins of the cells, as the IR run lists them.",
        "Static drop is linear in current, so the drop at %.2f times the power is the drop above times %.2f." % (SCALE, SCALE),
        "The specification allows %.0f%% per rail (%.1f mV) at %.2f times peak-workload power." % (LIMIT_PCT, limit_mv, SCALE),
        "Worst cells: " + ", ".join("%s %s" % (rail, worst[3]) for rail, _, _, worst in rows),
        "The memories count only their fixed power figures from the specification, so the result is an estimate.",
        "Map of both rails: %s." % picture,
        "",
    ]
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
    summary = ", ".join("%s %.2f%% (%.2f%% at x1.25)" % (rail, worst[0] / supply * 100, worst[0] * SCALE / supply * 100)
                        for rail, _, _, worst in rows)
    if misses:
        fail("over %.0f%% of the supply: %s" % (LIMIT_PCT, "; ".join(misses)))
    print("CHECK ir_report: PASS %s at %.2f mW, limit %.0f%% at x1.25, written to %s" % (summary, power_mw, LIMIT_PCT, out))


if __name__ == "__main__":
    main()
