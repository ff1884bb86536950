#!/usr/bin/env python3
import argparse
import math
import pathlib
import statistics
import sys

SCENES = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
SIGNOFF_ONLY = (("func", "TT"),)
MARGIN_PS = 6.0    # the ECO stage's hold margin


def fail(message):
    print(f"CHECK extraction_gap: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def keep_worst(ends, key, slack):
    if key not in ends or slack < ends[key]:
        ends[key] = slack


def read_flow(path):
    """Hold slack in ps by (mode, corner) and end from a session of scripts/extraction_gap.tcl."""
    if not path.exists():
        fail(f"no flow slacks at {path}")
    ends = {}
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "end" and len(fields) == 6:
                keep_worst(ends.setdefault((fields[1], fields[2]), {}), plain(fields[4]), float(fields[3]))
                continue
            if fields[0] == "worst" and len(fields) == 4:
                worst[(fields[1], fields[2])] = float(fields[3])
                continue
        except ValueError:
            pass
        fail(f"{path} line {number} cannot be read: {line[:120]}")
    for scene in SCENES:
        if scene not in ends or scene not in worst:
            fail(f"{path} holds no {' '.join(scene)} hold ends")
        if not math.isclose(min(ends[scene].values()), worst[scene], abs_tol=0.01):
            fail(f"{path}: the worst {' '.join(scene)} end ({min(ends[scene].values()):.2f} ps) is not the "
                 f"session's worst hold slack ({worst[scene]:.2f} ps)")
    return ends


def read_signoff(folder, mode, corner):
    """Hold slack in ps by end from sign-off's timing facts of one mode and corner."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.exists():
        fail(f"no sign-off timing facts at {path}")
    ends = {}
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            try:
                side, role, port, slack, end = fields[1], fields[2], fields[3], float(fields[4]), fields[5]
                if len(fields) != 7 or side not in ("min", "max") or port not in ("0", "1") or not end:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {line[:120]}")
            if side == "min":
                keep_worst(ends, plain(end), slack * 1000)
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
            try:
                worst = float(fields[2]) * 1000
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line[:120]}")
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path} has no end line, so sign-off's timing run did not finish")
    if not ends or worst is None:
        fail(f"{path} holds no hold slack")
    if not math.isclose(min(ends.values()), worst, abs_tol=0.001):
        fail(f"{path}: the worst hold end ({min(ends.values()):.3f} ps) is not sign-off's worst ({worst:.3f} ps)")
    return ends


def worst_ends(ends, count):
    return sorted(ends, key=lambda end: (ends[end], end))[:count]


def matched(selection, first, second, limit, label):
    found = [end for end in selection if end in first and end in second]
    missing = len(selection) - len(found)
    if missing > limit * len(selection):
        fail(f"{label}: {missing} of {len(selection)} ends not found on both sides, over the "
             f"{100 * limit:.0f}% allowed")
    return found, missing


def gap_figures(ends, flow, signoff):
    gaps = [flow[end] - signoff[end] for end in ends]
    return (f"{len(ends):5d} {statistics.mean(gaps):+6.2f} {max(gaps):+6.2f} {min(gaps):+6.2f} "
            f"{sum(1 for gap in gaps if gap > 0):5d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=pathlib.Path, help="hold.tsv of the session that extracts as the ECO stage does")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--timer", type=pathlib.Path,
                        help="hold.tsv of the same session on sign-off's parasitics, which splits the gap")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--unmatched", type=float, default=0.01, help="share of ends that may go unmatched")
    parser.add_argument("--listed", type=int, default=5, help="worst end pairs listed per mode and corner")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    timer = read_flow(args.timer) if args.timer else None
    signoff = {scene: read_signoff(args.signoff, *scene) for scene in SCENES + SIGNOFF_ONLY}

    print(f"Hold slack of the ECO stage's extraction against sign-off's, {args.count} worst ends a side, ps")
    print("gap = flow slack less sign-off slack on the same end; positive: the flow is optimistic")
    print()
    print(f"{'mode':<6}{'corner':<7}{'chosen by':<10}{'matched':>7} {'mean':>6} {'max':>6} {'min':>6} {'opt.':>5}"
          f"{'  extraction mean max min':>23}{'  timer mean max min':>22}   worst flow / sign-off")
    listed = []
    margins = []
    for scene in SCENES:
        label = " ".join(scene)
        for chooser, ends in (("flow", flow[scene]), ("sign-off", signoff[scene])):
            found, missing = matched(worst_ends(ends, args.count), flow[scene], signoff[scene], args.unmatched,
                                     f"{label}, {chooser}'s worst")
            split = ""
            if timer:
                found_timer, _ = matched(found, timer[scene], timer[scene], args.unmatched, f"{label}, timer")
                extraction = [flow[scene][end] - timer[scene][end] for end in found_timer]
                rest = [timer[scene][end] - signoff[scene][end] for end in found_timer]
                split = (f"  {statistics.mean(extraction):+6.2f} {max(extraction):+6.2f} {min(extraction):+6.2f}"
                         f"  {statistics.mean(rest):+6.2f} {max(rest):+6.2f} {min(rest):+6.2f}")
            print(f"{scene[0]:<6}{scene[1]:<7}{chooser:<10}{gap_figures(found, flow[scene], signoff[scene])}"
                  f"{split:>45}   {min(flow[scene].values()):+6.2f} / {min(signoff[scene].values()):+6.2f}"
                  f"{f'  ({missing} unmatched)' if missing else ''}")
            if chooser == "sign-off":
                gaps = sorted(found, key=lambda end: signoff[scene][end] - flow[scene][end])
                listed.append((label, gaps[:args.listed], scene))
        under = sorted((end for end in signoff[scene] if signoff[scene][end] < MARGIN_PS), key=signoff[scene].get)
        missed = [end for end in under if flow[scene].get(end, -math.inf) >= MARGIN_PS]
        print(f"{'':<13}{len(under)} ends under {MARGIN_PS:.0f} ps at sign-off, {len(missed)} of them at or above it "
              f"in the flow")
        if under:
            margins.append((label, under, scene))
    for scene in SIGNOFF_ONLY:
        ends = signoff[scene]
        chosen = worst_ends(ends, args.count)
        print(f"{scene[0]:<6}{scene[1]:<7}{'sign-off':<10}{len(chosen):7d}   sign-off alone: worst "
              f"{ends[chosen[0]]:+.2f}, mean of {len(chosen)} {statistics.mean(ends[end] for end in chosen):+.2f}; "
              f"the flow has no TT scene")
    print()
    print("Largest gaps among sign-off's worst ends")
    for label, ends, scene in listed:
        for end in ends:
            line = (f"{label:<9} {flow[scene][end] - signoff[scene][end]:+6.2f}  flow {flow[scene][end]:+7.2f}  "
                    f"sign-off {signoff[scene][end]:+7.2f}")
            if timer:
                line += f"  timer {timer[scene][end]:+7.2f}"
            print(f"{line}  {end}")
    print()
    print(f"Ends under the ECO stage's {MARGIN_PS:.0f} ps margin at sign-off")
    for label, ends, scene in margins:
        for end in ends:
            line = (f"{label:<9} {flow[scene][end] - signoff[scene][end]:+6.2f}  flow {flow[scene][end]:+7.2f}  "
                    f"sign-off {signoff[scene][end]:+7.2f}")
            if timer:
                line += f"  timer {timer[scene][end]:+7.2f}"
            print(f"{line}  {end}")
    print("CHECK extraction_gap: PASS every end matched within the allowed share and every line read")


if __name__ == "__main__":
    main()
