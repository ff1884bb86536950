#!/usr/bin/env python3
"""Usage: mbist_result.py SIGNOFF_OUT PROJECT_ROOT OUT.txt

Reduces the gate-level BIST runs of a sign-off to one result per run and macro."""
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

LANES = 3
MACROS = ["alignment line 0", "alignment line 1"]
for lane in range(LANES):
    MACROS += ["lane %d live memory" % lane, "lane %d checkpoint memory" % lane]
STATUS_DONE = 1 << 5
STATUS_PASS = 1 << 6


def fail(message):
    print("CHECK mbist_result: FAIL " + message)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    return subprocess.run(["git", "-C", root] + list(args), capture_output=True, check=True).stdout


def read_run(path):
    text = open(path, errors="replace").read()
    found = re.findall(r"^BIST: STATUS ([0-9a-fA-F]{4}), BIST_FAIL ([0-9a-fA-F]{3})$", text, re.M)
    if not found:
        fail("%s has no BIST line" % path)
    status, fails = (int(v, 16) for v in found[-1])
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    faults = re.findall(r"^fault: (\S+) data bit (\d+) stuck at (\d)$", text, re.M)
    timing = re.findall(r"^BIST: done seen (\d+) core cycles after the start write, at status read (\d+)$", text, re.M)
    if not timing:
        fail("%s has no BIST cycle line" % path)
    cycles = tuple(int(v) for v in timing[-1])
    return status, fails, passed, faults, len(found), cycles


def main():
    if len(sys.argv) != 4:
        fail("usage: mbist_result.py SIGNOFF_OUT PROJECT_ROOT OUT.txt")
    folder, root, out = sys.argv[1:]
    runs_dir = os.path.join(folder, "gatesim", "final")
    if not os.path.isdir(runs_dir):
        fail("no gate-level run of the final netlist in %s" % folder)

    # NETLIST AND COMMIT
    flatten = os.path.join(runs_dir, "flatten.log.cmd")
    if not os.path.isfile(flatten):
        fail("%s is missing, so the simulated netlist is unknown" % flatten)
    found = re.search(r'read_verilog\s+"?([^";\s]+)', open(flatten).read())
    if not found or not os.path.isfile(found.group(1)):
        fail("%s names no readable netlist" % flatten)
    netlist = found.group(1)
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(report_path))
        inputs = report["inputs"]
        gatesim = report["checks"]["gatesim"]
    except (OSError, ValueError, KeyError) as error:
        fail("%s has no inputs or gatesim check (%s)" % (report_path, error))
    commit = git(root, "rev-parse", "HEAD").decode().strip()
    tracked = set(git(root, "ls-files").decode().split("\n"))
    differ = []
    for path, digest in sorted(inputs.items()):
        if path in tracked:
            content = git(root, "show", "%s:%s" % (commit, path))
            if hashlib.sha256(content).hexdigest() != digest:
                differ.append(path)
    if differ:
        fail("the run's inputs differ from commit %s: %s" % (commit[:12], " ".join(differ[:6])))
    layout = {path: digest for path, digest in inputs.items() if path.endswith("final.def")}

    # RUNS
    logs = sorted(glob.glob(os.path.join(runs_dir, "run.test=bist,*.log")))
    if not logs:
        fail("no BIST run in %s" % runs_dir)
    clean, faulted = [], []
    for path in logs:
        name = os.path.basename(path)[len("run."):-len(".log")]
        config, start = name.rsplit(".", 1)
        expected = re.search(r"bist_expect=([0-9a-fA-F]+)", config)
        fault = re.search(r"bist_fault=([^,]+)", config)
        status, fails, passed, faults, lines, cycles = read_run(path)
        command = open(path + ".cmd").read() if os.path.isfile(path + ".cmd") else ""
        if "+test=bist" not in command.split():
            fail("%s.cmd does not show a BIST run" % path)
        row = (config, start, status, fails, passed, faults, lines, cycles)
        (faulted if fault else clean).append((row, int(expected.group(1), 16) if expected else None))
    if not clean or not faulted:
        fail("the runs hold %d clean and %d fault-injected BIST runs, and both kinds are needed" % (len(clean), len(faulted)))

    misses = []
    lines = [
        "Memory BIST on the final netlist",
        "",
        "Gate-level simulation of the bench's bist case (March C-, at speed on clk_core) from the sign-off run in",
        os.path.abspath(folder) + ", check gatesim " + gatesim.get("status", "none") + ".",
        "Commit: %s, checked out when this result was written. Every tracked input of the run" % commit,
        "has the content it has at this commit.",
        "Netlist: %s" % os.path.abspath(netlist),
        "Netlist sha256: %s" % sha256(netlist),
    ]
    for path, digest in layout.items():
        lines.append("Written from: %s, sha256 %s" % (path, digest))
    lines += ["", "Clean runs, one column per start state (pass flag of each macro, 1 = passed):", ""]

    starts = sorted({row[1] for row, _ in clean})
    lines.append("%-3s %-26s %s" % ("bit", "macro", " ".join("%-6s" % s for s in starts)))
    for bit, macro in enumerate(MACROS):
        flags = []
        for start in starts:
            row = next(r for r, _ in clean if r[1] == start)
            flags.append("%-6d" % (0 if row[3] >> bit & 1 else 1))
        lines.append("%-3d %-26s %s" % (bit, macro, " ".join(flags)))
    lines.append("%-3s %-26s %s" % ("", "cycles to done (at most)", " ".join(
        "%-6d" % next(r for r, _ in clean if r[1] == start)[7][0] for start in starts)))
    for (config, start, status, fails, passed, _, _, _), _ in clean:
        if fails or not status & STATUS_DONE or not status & STATUS_PASS or not passed:
            misses.append("%s from %s: STATUS %04x, BIST_FAIL %03x, bench %s" % (config, start, status, fails,
                                                                               "passed" if passed else "failed"))
    lines += ["", "Runs with an injected stuck data bit:", ""]
    lines.append("%-60s %-6s %-7s %-10s %s" % ("run", "start", "STATUS", "BIST_FAIL", "bits that rose"))
    for (config, start, status, fails, passed, faults, _, _), expected in faulted:
        risen = [b for b in range(16) if fails >> b & 1]
        names = ", ".join("%d (%s)" % (b, MACROS[b] if b < len(MACROS) else "no macro") for b in risen) or "none"
        lines.append("%-60s %-6s %-7s %-10s %s" % (config, start, "%04x" % status, "%03x" % fails, names))
        if not faults:
            misses.append("%s from %s: the log reports no injected fault" % (config, start))
        if expected is None or fails != expected or status & STATUS_PASS or not status & STATUS_DONE or not passed:
            misses.append("%s from %s: BIST_FAIL %03x, expected %s" % (config, start, fails,
                                                                       "%03x" % expected if expected is not None else "none"))
    lines += [
        "",
        "The bench polls STATUS over the register ring, so the cycles to done are those from the write that",
        "starts BIST to the status read that first saw it done, an upper bound. The reads come about %d core"
        % max(row[7][0] // max(row[7][1], 1) for row, _ in clean),
        "cycles apart, so BIST ends at most that much earlier.",
        "",
    ]
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
    for miss in misses:
        print("mbist_result: " + miss)
    if misses:
        fail("%d BIST runs differ from their expectation, see %s" % (len(misses), out))
    print("CHECK mbist_result: PASS %d clean runs with every macro passing, %d fault runs with the expected bits, written to %s"
          % (len(clean), len(faulted), out))


if __name__ == "__main__":
    main()
