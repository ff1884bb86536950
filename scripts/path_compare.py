#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys

PS = 1e12
UM = 1e6


def load_checks(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"path_compare: no path report in {path}")
    return json.loads(text[start:])["checks"]


def load_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"path_compare: line {number} of {path} is no end and slack: {line.strip()}")
    if not slacks:
        sys.exit(f"path_compare: no endpoint slack in {path}")
    return slacks


def plain(name):
    return name.replace("\\", "")


def routed_lengths(def_path, wanted):
    """Routed length in um by layer of each wanted net, from the NETS section of a DEF."""
    lengths = {}
    units = None
    in_nets = False
    statement = []
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            statement = [stripped] if plain(stripped.split()[1]) in wanted else None
        elif statement is not None:
            statement.append(stripped)
        if statement and stripped.endswith(";"):
            name = plain(statement[0].split()[1])
            lengths[name] = wire_length(" ".join(statement), units)
            statement = None
    if units is None:
        sys.exit(f"path_compare: {def_path} has no DEF units")
    missing = wanted - set(lengths)
    if missing:
        sys.exit(f"path_compare: {len(missing)} nets not found in {def_path}, such as {sorted(missing)[0]}")
    return lengths


def wire_length(statement, units):
    by_layer = {}
    for segment in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
        tokens = segment.split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                # A patch adds no length, and a virtual point breaks the wire.
                index += 6 if token == "RECT" else 4
                if token == "VIRTUAL":
                    points = []
                continue
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0, 0)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if points:
                    by_layer[layer] = by_layer.get(layer, 0.0) + \
                        (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                points.append(point)
                index = tokens.index(")", index) + 1
                continue
            index += 1
    return by_layer


def stages(check):
    """Cell and wire delays along the data path, one row a cell."""
    rows = []
    points = check["source_path"]
    previous_out = None
    for position, point in enumerate(points):
        pin = point["pin"]
        if position > 0 and points[position - 1]["instance"] == point["instance"]:
            row = rows[-1]
            row["cell_ps"] = (point["arrival"] - row["in_arrival"]) * PS
            row["out_pin"] = pin
            row["net"] = point.get("net", "")
            row["fanout"] = point.get("fanout", "")
            row["cap_ff"] = point.get("capacitance", 0.0) * 1e15
            row["slew_ps"] = point["slew"] * PS
            previous_out = point
            continue
        if position == 0:
            rows.append({"instance": point["instance"], "cell": point["cell"], "in_arrival": None,
                         "wire_ps": 0.0, "cell_ps": None, "out_pin": pin, "net": point.get("net", ""),
                         "fanout": point.get("fanout", ""), "cap_ff": point.get("capacitance", 0.0) * 1e15,
                         "slew_ps": point["slew"] * PS, "x": point["x"] * UM, "y": point["y"] * UM})
            previous_out = point
            continue
        wire = (point["arrival"] - previous_out["arrival"]) * PS if previous_out else 0.0
        rows.append({"instance": point["instance"], "cell": point["cell"], "in_arrival": point["arrival"],
                     "wire_ps": wire, "cell_ps": None, "out_pin": "", "net": "", "fanout": "", "cap_ff": 0.0,
                     "slew_ps": 0.0, "x": point["x"] * UM, "y": point["y"] * UM})
    return rows


def summary(check):
    # A path from an input port has no launch clock path: its port arrival stands as the launch.
    clock_path = check.get("source_clock_path") or check["source_path"][:1]
    launch = clock_path[-1]["arrival"] * PS
    capture = check["target_clock_path"][-1]["arrival"] * PS
    first = check["source_path"][0]["arrival"] * PS
    arrival = check["data_arrival_time"] * PS
    rows = stages(check)
    cells = sum(row["cell_ps"] for row in rows[1:] if row["cell_ps"] is not None)
    wires = sum(row["wire_ps"] for row in rows[1:])
    return {
        "slack": check["slack"] * PS,
        "launch latency": launch,
        "capture latency": capture,
        "reconvergence credit": check.get("crpr", 0.0) * PS,
        "setup time": check.get("margin", 0.0) * PS,
        "clock to output": first - launch,
        "data cells": cells,
        "data wires": wires,
        "data path": arrival - launch,
        "cells on path": len(rows),
    }


def clock_cells(check, key):
    return [(point["instance"], point["cell"], point["arrival"] * PS) for point in check.get(key, [])
            if point["pin"].endswith(("/Y", "/GCLK"))]


def fmt(value, digits=1):
    return "" if value is None or value == "" else f"{value:.{digits}f}"


def layer_text(by_layer):
    total = sum(by_layer.values())
    if not total:
        return "0"
    layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(by_layer.items()) if length >= 0.05)
    return f"{total:.1f} ({layers})"


def vt(cell):
    return cell.rsplit("_", 1)[-1]


def drive(cell):
    """Drive strength from an ASAP7 cell name, such as 2 for INVx2 and 0.67 for HB4xp67."""
    match = re.search(r"x(\d+)?(?:p(\d+))?f?$", cell.split("_ASAP7")[0])
    if not match or not (match.group(1) or match.group(2)):
        return None
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


def compare_named(check_a, check_b, name_a, name_b, lengths_a, lengths_b, title):
    print(f"{title} {check_a['startpoint']} -> {check_a['endpoint']}")
    sum_a, sum_b = summary(check_a), summary(check_b)
    print(f"{'figure':24s} {name_a:>10s} {name_b:>10s} {'change':>8s}")
    for key in sum_a:
        digits = 0 if key == "cells on path" else 1
        print(f"{key:24s} {fmt(sum_a[key], digits):>10s} {fmt(sum_b[key], digits):>10s} "
              f"{fmt(sum_b[key] - sum_a[key], digits):>8s}")
    clock = (sum_b["capture latency"] - sum_a["capture latency"]) - (sum_b["launch latency"] - sum_a["launch latency"]) \
        + (sum_b["reconvergence credit"] - sum_a["reconvergence credit"])
    print(f"{'clock, to the slack':24s} {'':>10s} {'':>10s} {clock:+8.1f}")
    print()

    print("STAGES (cell and wire delay in ps, net length in um by layer, moved in um)")
    rows_a = {row["instance"]: row for row in stages(check_a)}
    rows_b = stages(check_b)
    print(f"{'instance':40s} {'cell ' + name_a:>24s} {'cell ' + name_b:>24s} {'cell':>6s} {'cell':>6s} "
          f"{'wire':>5s} {'wire':>5s} {'moved':>6s} {'fo':>3s} {'fo':>3s} net length {name_a} / {name_b}")
    change = {"cells same master": 0.0, "cells resized or swapped": 0.0, "wires": 0.0, "cells on one path only": 0.0}
    for row in rows_b:
        other = rows_a.get(row["instance"])
        net_b = layer_text(lengths_b.get(plain(row["net"]), {})) if row["net"] else ""
        if other is None:
            change["cells on one path only"] += (row["cell_ps"] or 0.0) + row["wire_ps"]
            print(f"{row['instance'][-40:]:40s} {'-':>24s} {row['cell']:>24s} {'':>6s} {fmt(row['cell_ps']):>6s} "
                  f"{'':>5s} {fmt(row['wire_ps']):>5s} {'':>6s} {'':>3s} {row['fanout']!s:>3s} / {net_b}")
            continue
        moved = math.hypot(row["x"] - other["x"], row["y"] - other["y"])
        if row["cell_ps"] is not None and other["cell_ps"] is not None:
            key = "cells same master" if row["cell"] == other["cell"] else "cells resized or swapped"
            change[key] += row["cell_ps"] - other["cell_ps"]
        change["wires"] += row["wire_ps"] - other["wire_ps"]
        net_a = layer_text(lengths_a.get(plain(other["net"]), {})) if other["net"] else ""
        print(f"{row['instance'][-40:]:40s} {other['cell']:>24s} {row['cell']:>24s} {fmt(other['cell_ps']):>6s} "
              f"{fmt(row['cell_ps']):>6s} {fmt(other['wire_ps']):>5s} {fmt(row['wire_ps']):>5s} {moved:6.1f} "
              f"{other['fanout']!s:>3s} {row['fanout']!s:>3s} {net_a} / {net_b}")
    names_b = {row["instance"] for row in rows_b}
    for name, row in rows_a.items():
        if name in names_b:
            continue
        change["cells on one path only"] -= (row["cell_ps"] or 0.0) + row["wire_ps"]
        net_a = layer_text(lengths_a.get(plain(row["net"]), {})) if row["net"] else ""
        print(f"{name[-40:]:40s} {row['cell']:>24s} {'-':>24s} {fmt(row['cell_ps']):>6s} {'':>6s} "
              f"{fmt(row['wire_ps']):>5s} {'':>5s} {'':>6s} {row['fanout']!s:>3s} {'':>3s} {net_a} /")
    print()
    print("DATA PATH CHANGE BY KIND (ps of arrival, later less earlier)")
    for key, value in change.items():
        print(f"  {key:28s} {value:+.1f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report folder of the earlier layout")
    parser.add_argument("--after", required=True, help="report folder of the later layout")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--names", default="before,after")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--through", nargs="*", default=[], help="pins of the named path's reports named_N.json")
    args = parser.parse_args()
    name_a, name_b = args.names.split(",")

    named_a = load_checks(f"{args.before}/named.json")
    named_b = load_checks(f"{args.after}/named.json")
    if len(named_a) != 1 or len(named_b) != 1:
        sys.exit("path_compare: the named path must be reported once in each layout")
    named_a, named_b = named_a[0], named_b[0]
    worst_a = [c for c in load_checks(f"{args.before}/worst.json") if c["path_group"] == "clk_core"][:args.count]
    worst_b = [c for c in load_checks(f"{args.after}/worst.json") if c["path_group"] == "clk_core"][:args.count]
    if len(worst_a) < args.count or len(worst_b) < args.count:
        sys.exit("path_compare: fewer clk_core paths than asked for")
    slacks_a = load_slacks(f"{args.before}/endpoints.tsv")
    slacks_b = load_slacks(f"{args.after}/endpoints.tsv")
    throughs = []
    for index in range(1, len(args.through) + 1):
        for folder in (args.before, args.after):
            checks = load_checks(f"{folder}/named_{index}.json")
            if len(checks) != 1:
                sys.exit(f"path_compare: no path through {args.through[index - 1]} in {folder}")
            throughs.append(checks[0])

    # Each layout's nets are looked up in its own DEF, since repair names its buffers' nets afresh.
    def path_nets(checks):
        return {plain(row["net"]) for check in checks for row in stages(check) if row["net"]}
    lengths_a = routed_lengths(args.before_def, path_nets([named_a] + throughs[0::2] + worst_a))
    lengths_b = routed_lengths(args.after_def, path_nets([named_b] + throughs[1::2] + worst_b))

    compare_named(named_a, named_b, name_a, name_b, lengths_a, lengths_b, "NAMED PATH")
    for index in range(0, len(throughs), 2):
        check_a, check_b = throughs[index], throughs[index + 1]
        compare_named(check_a, check_b, name_a, name_b, lengths_a, lengths_b,
                      f"NAMED PATH THROUGH {args.through[index // 2]}")

    print("CLOCK CELLS (output arrival in ps)")
    for key, title in (("source_clock_path", "launch"), ("target_clock_path", "capture")):
        cells_a, cells_b = clock_cells(named_a, key), clock_cells(named_b, key)
        print(f"  {title}")
        for index in range(max(len(cells_a), len(cells_b))):
            left = cells_a[index] if index < len(cells_a) else ("", "", None)
            right = cells_b[index] if index < len(cells_b) else ("", "", None)
            print(f"    {left[0][:34]:34s} {left[1][:20]:20s} {fmt(left[2]):>7s}   "
                  f"{right[0][:34]:34s} {right[1][:20]:20s} {fmt(right[2]):>7s}")
    print()

    # WORST PATHS
    for title, worst, own, other in ((name_a, worst_a, slacks_a, slacks_b), (name_b, worst_b, slacks_b, slacks_a)):
        print(f"WORST {args.count} IN {title} (slack in ps, in {name_a} and {name_b})")
        for check in worst:
            end = check["endpoint"]
            first, second = (own.get(end), other.get(end)) if title == name_a else (other.get(end), own.get(end))
            print(f"  {fmt(first):>7s} {fmt(second):>7s}  {check['startpoint'][:58]:58s} -> {end}")
        print()

    print(f"DATA PATH OF THE WORST {args.count} (ps, means)")
    for title, worst in ((name_a, worst_a), (name_b, worst_b)):
        figures = [summary(check) for check in worst]
        keys = ("slack", "launch latency", "capture latency", "reconvergence credit", "data cells", "data wires")
        print(f"  {title:10s} " + "  ".join(f"{key} {statistics.mean(f[key] for f in figures):.1f}" for key in keys))
        cells = [row for check in worst for row in stages(check)[1:]]
        share = {}
        for row in cells:
            share[vt(row["cell"])] = share.get(vt(row["cell"]), 0) + 1
        wires = [sum((lengths_a if title == name_a else lengths_b).get(plain(row["net"]), {}).values())
                 for check in worst for row in stages(check) if row["net"]]
        print(f"  {'':10s} cells {len(cells)}, by flavour {share}, net length mean {statistics.mean(wires):.1f} um, "
              f"max {max(wires):.1f} um")
    print()

    # ENDPOINTS
    common = sorted(set(slacks_a) & set(slacks_b))
    print(f"ENDPOINTS ({len(common)} flop data pins timed in both)")
    for bound in (50, 60, 80, 100, 150):
        below_a = sum(1 for pin in common if slacks_a[pin] < bound)
        below_b = sum(1 for pin in common if slacks_b[pin] < bound)
        print(f"  under {bound:3d} ps: {name_a} {below_a:5d}, {name_b} {below_b:5d}")
    near = [pin for pin in common if min(slacks_a[pin], slacks_b[pin]) < 100]
    change = [slacks_b[pin] - slacks_a[pin] for pin in near]
    print(f"  under 100 ps in either ({len(near)}): change mean {statistics.mean(change):+.1f} ps, "
          f"deviation {statistics.pstdev(change):.1f} ps, from {min(change):+.1f} to {max(change):+.1f} ps")
    units = {}
    for pin in near:
        unit = ".".join(pin.split(".")[:-1][:3]) or "top"
        units.setdefault(unit, []).append(pin)
    for unit, pins in sorted(units.items()):
        values = [slacks_b[pin] - slacks_a[pin] for pin in pins]
        print(f"    {unit:36s} {len(pins):5d} ends, change mean {statistics.mean(values):+6.1f} ps, "
              f"worst {name_a} {min(slacks_a[pin] for pin in pins):6.1f}, {name_b} {min(slacks_b[pin] for pin in pins):6.1f}")

    # CLOCK AND DATA BY END
    # Paths from input ports have no launch clock path and are left out.
    ends_a = {check["endpoint"]: check for check in load_checks(f"{args.before}/ends.json")
              if check.get("source_clock_path")}
    ends_b = {check["endpoint"]: check for check in load_checks(f"{args.after}/ends.json")
              if check.get("source_clock_path")}
    both = [end for end in ends_a if end in ends_b and min(ends_a[end]["slack"], ends_b[end]["slack"]) * PS < 100]
    print()
    print(f"CLOCK AND DATA BY END ({len(both)} ends under 100 ps in either, worst path of each in both layouts; "
          "ps to the slack, means)")
    if not both:
        sys.exit("path_compare: no end is reported in both layouts")
    parts = {"slack": [], "clock": [], "launch latency": [], "capture latency": [], "reconvergence credit": [],
             "clock to output": [], "data cells": [], "data wires": [], "setup time": [],
             "cells same master": [], "cells resized or swapped": [], "cells on one path only": []}
    resized = {}
    for end in both:
        first, second = summary(ends_a[end]), summary(ends_b[end])
        for key in ("slack", "capture latency", "reconvergence credit"):
            parts[key].append(second[key] - first[key])
        for key in ("launch latency", "clock to output", "data cells", "data wires", "setup time"):
            parts[key].append(first[key] - second[key])
        parts["clock"].append(parts["capture latency"][-1] + parts["launch latency"][-1]
                              + parts["reconvergence credit"][-1])
        rows_a = {row["instance"]: row for row in stages(ends_a[end])[1:]}
        rows_b = {row["instance"]: row for row in stages(ends_b[end])[1:]}
        split = {"cells same master": 0.0, "cells resized or swapped": 0.0, "cells on one path only": 0.0}
        for name in set(rows_a) | set(rows_b):
            row_a, row_b = rows_a.get(name), rows_b.get(name)
            if row_a is None or row_b is None:
                row = row_a or row_b
                split["cells on one path only"] += (row["cell_ps"] or 0.0) * (1 if row_a else -1)
                continue
            key = "cells same master" if row_a["cell"] == row_b["cell"] else "cells resized or swapped"
            split[key] += (row_a["cell_ps"] or 0.0) - (row_b["cell_ps"] or 0.0)
            if key == "cells resized or swapped":
                resized[name] = (row_a["cell"], row_b["cell"])
        for key, value in split.items():
            parts[key].append(value)
    for key, values in parts.items():
        print(f"  {key:24s} mean {statistics.mean(values):+6.1f}, deviation {statistics.pstdev(values):5.1f}")

    kinds = {"smaller": 0, "larger": 0, "to a slower flavour": 0, "to a faster flavour": 0, "other": 0}
    order = {"SL": 0, "L": 1, "R": 2}
    for cell_a, cell_b in resized.values():
        if drive(cell_a) is not None and drive(cell_b) is not None and drive(cell_a) != drive(cell_b):
            kinds["smaller" if drive(cell_b) < drive(cell_a) else "larger"] += 1
        elif vt(cell_a) != vt(cell_b) and vt(cell_a) in order and vt(cell_b) in order:
            kinds["to a slower flavour" if order[vt(cell_b)] > order[vt(cell_a)] else "to a faster flavour"] += 1
        else:
            kinds["other"] += 1
    print(f"  {len(resized)} cells on these paths have another master in the later layout: "
          + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))


if __name__ == "__main__":
    main()
