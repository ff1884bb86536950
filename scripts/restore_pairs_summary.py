#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import statistics
import sys

PARTINGS = ("above_copies", "at_copies", "below_copies", "leaf")
NUMBERS = ("launch_arrival_ps", "capture_arrival_ps", "skew_ps", "copy_skew_ps", "subtree_skew_ps", "flop_distance_um",
           "leaf_distance_um", "launch_leaf_distance_um", "capture_leaf_distance_um", "hold_slack_ps")
FAR_UM = 30.0    # a flop this far from its leaf driver is not among its leaf's neighbours


def fail(message):
    print(f"restore_pairs: FAIL {message}")
    sys.exit(1)


def read_table(path, numbers, integers=()):
    if not path.exists():
        fail(f"no table at {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        try:
            for key in numbers:
                row[key] = float(row[key])
            for key in integers:
                row[key] = int(row[key])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {number} cannot be read")
    return rows


def spread(values):
    if not values:
        return "-"
    return f"{min(values):+6.1f} {statistics.mean(values):+6.1f} {max(values):+6.1f}"


def mean(values):
    return f"{statistics.mean(values):6.1f}" if values else "     -"


def correlation(first, second):
    if len(first) < 3 or statistics.pstdev(first) == 0 or statistics.pstdev(second) == 0:
        return "    -"
    return f"{statistics.correlation(first, second):+5.2f}"


def class_lines(rows):
    lines = [f"{'parting':<13} {'pairs':>5} {'hold':>5} {'cells':>5}  {'skew min mean max':>20}  "
             f"{'copy part':>20}  {'subtree part':>20}  {'pair um':>7} {'leaves um':>9} {'to leaf um':>10}"]
    for parting in PARTINGS:
        group = [row for row in rows if row["parting"] == parting]
        held = [row for row in group if row["hold_cells"]]
        lines.append(
            f"{parting:<13} {len(group):5d} {len(held):5d} {sum(row['hold_cells'] for row in group):5d}  "
            f"{spread([row['skew_ps'] for row in group]):>20}  {spread([row['copy_skew_ps'] for row in group]):>20}  "
            f"{spread([row['subtree_skew_ps'] for row in group]):>20}  {mean([row['flop_distance_um'] for row in group]):>7} "
            f"{mean([row['leaf_distance_um'] for row in group]):>9} "
            f"{mean([(row['launch_leaf_distance_um'] + row['capture_leaf_distance_um']) / 2 for row in group]):>10}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="output folder of scripts/restore_pairs.tcl")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    pairs = read_table(args.folder / "pairs.csv", NUMBERS, ("hold_cells",))
    groups = read_table(args.folder / "groups.csv",
                        ("live_x0_um", "live_y0_um", "live_x1_um", "live_y1_um", "live_arrival_min_ps",
                         "live_arrival_max_ps", "copy_x0_um", "copy_y0_um", "copy_x1_um", "copy_y1_um",
                         "copy_arrival_min_ps", "copy_arrival_max_ps", "copies_distance_um"),
                        ("live_flops", "live_leaves", "copy_flops", "copy_leaves"))
    ends = read_table(args.folder / "hold_ends.csv", (), ("hold_cells_at_data_inputs", "on_pair_paths"))
    unknown = {row["parting"] for row in pairs} - set(PARTINGS)
    if unknown:
        fail(f"unknown parting {sorted(unknown)}")

    held = [row for row in pairs if row["hold_cells"]]
    lines = [f"restore and checkpoint pairs at FF, func mode{', ' + args.title if args.title else ''}",
             f"{len(pairs)} pairs, {len(held)} with hold cells on their data path, "
             f"{sum(row['hold_cells'] for row in pairs)} hold cells on these paths",
             ""]
    for row in ends:
        lines.append(f"{row['unit']}: {row['hold_cells_at_data_inputs']} hold cells end at the data inputs of the "
                     f"unit's register and copy flops, {row['on_pair_paths']} of them on a restore or checkpoint path")
    lines.append("")

    lines.append("Where the two clock paths part, all pairs (skew and its parts in ps, capture less launch, early "
                 "arrivals; distances in um, Manhattan between cell centres)")
    lines += class_lines(pairs)
    lines.append("")
    lines.append("The same, pairs with hold cells")
    lines += class_lines(held)
    lines.append("")

    lines.append("By unit and path: skew, the spread of skew and of its parts (standard deviation), and the "
                 "correlation of skew with the distances")
    lines.append(f"{'unit':<9} {'path':<10} {'pairs':>5} {'hold':>4} {'cells':>5}  {'skew min mean max':>20}  "
                 f"{'sd skew':>7} {'sd copy':>7} {'sd subtree':>10} {'sd means':>8} {'sd within':>9}  {'r pair':>6} {'r leaves':>8} {'r launch':>8} "
                 f"{'r capture':>9}  {'far':>4} {'far hold':>8}")
    for unit in ("scalar", "regressor"):
        for path in ("restore", "checkpoint"):
            group = [row for row in pairs if row["unit"] == unit and row["path"] == path]
            if not group:
                fail(f"no {unit} {path} pairs")
            skews = [row["skew_ps"] for row in group]
            far = [row for row in group
                   if max(row["launch_leaf_distance_um"], row["capture_leaf_distance_um"]) > FAR_UM]
            by_group = {}
            for row in group:
                by_group.setdefault(row["capture_group"], []).append(row["skew_ps"])
            means = statistics.pstdev([statistics.mean(values) for values in by_group.values()])
            within = math.sqrt(statistics.mean([statistics.pvariance(values) for values in by_group.values()]))
            lines.append(
                f"{unit:<9} {path:<10} {len(group):5d} {sum(1 for row in group if row['hold_cells']):4d} "
                f"{sum(row['hold_cells'] for row in group):5d}  {spread(skews):>20}  "
                f"{statistics.pstdev(skews):7.1f} {statistics.pstdev([row['copy_skew_ps'] for row in group]):7.1f} "
                f"{statistics.pstdev([row['subtree_skew_ps'] for row in group]):10.1f} {means:8.1f} {within:9.1f}  "
                f"{correlation(skews, [row['flop_distance_um'] for row in group]):>6} "
                f"{correlation(skews, [row['leaf_distance_um'] for row in group]):>8} "
                f"{correlation(skews, [row['launch_leaf_distance_um'] for row in group]):>8} "
                f"{correlation(skews, [row['capture_leaf_distance_um'] for row in group]):>9}  "
                f"{len(far):4d} {sum(row['hold_cells'] for row in far):8d}")
    lines.append(f"(sd means: of the group means, by the capture's group; sd within: inside the groups; far: pairs "
                 f"with a flop over {FAR_UM:.0f} um from its leaf driver)")
    lines.append("")

    lines.append("By group: flops below each copy, their box (um), leaves, early arrival range at FF (ps), and the "
                 "checkpoint pairs within the group")
    lines.append(f"{'group':<10} {'live':>4} {'box':>11} {'leaves':>6} {'arrivals':>13}   {'copies':>6} {'box':>11} "
                 f"{'leaves':>6} {'arrivals':>13}   {'apart':>5}  {'skew min mean max':>20} {'hold':>4} {'cells':>5}"
                 f"  {'all pairs: hold':>15} {'cells':>5}")
    for group in groups:
        mine = [row for row in pairs if row["launch_group"] == group["group"] and row["capture_group"] == group["group"]]
        checkpoints = [row for row in mine if row["path"] == "checkpoint"]
        live_box = f"{group['live_x1_um'] - group['live_x0_um']:.0f} x {group['live_y1_um'] - group['live_y0_um']:.0f}"
        copy_box = f"{group['copy_x1_um'] - group['copy_x0_um']:.0f} x {group['copy_y1_um'] - group['copy_y0_um']:.0f}"
        lines.append(
            f"{group['group']:<10} {group['live_flops']:4d} {live_box:>11} {group['live_leaves']:6d} "
            f"{group['live_arrival_min_ps']:6.1f}-{group['live_arrival_max_ps']:6.1f}   {group['copy_flops']:6d} "
            f"{copy_box:>11} {group['copy_leaves']:6d} {group['copy_arrival_min_ps']:6.1f}-{group['copy_arrival_max_ps']:6.1f}"
            f"   {group['copies_distance_um']:5.1f}  {spread([row['skew_ps'] for row in checkpoints]):>20} "
            f"{sum(1 for row in checkpoints if row['hold_cells']):4d} {sum(row['hold_cells'] for row in checkpoints):5d}"
            f"  {sum(1 for row in mine if row['hold_cells']):15d} {sum(row['hold_cells'] for row in mine):5d}")
    across = [row for row in pairs if row["launch_group"] != row["capture_group"]]
    lines.append(f"pairs across groups: {len(across)}, {sum(row['hold_cells'] for row in across)} hold cells")

    text = "\n".join(lines) + "\n"
    (args.folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
