#!/usr/bin/env python3
"""Give the spare flops that an ECO used the names of the registers they implement, for the equivalence proof.

The proof pairs registers by the names that synthesis of the RTL gave them (REGISTER$_KIND), so each flop of the
ECO's table of used spares is renamed to the one register of the names netlist whose name begins with the
register of its row. A flop of phase inverted holds the register's complement: it gets an inverter on its D, so
that it holds the register's value, and one on its QN, so that its loads see what they saw before. Every row must
match a cell of the netlist with its master, and every flop exactly one register; otherwise nothing is written.

usage: name_used_spares.py NETLIST.v OUT.v --used-spares TABLE.csv --names SYNTHESISED.v
"""
import argparse
import csv
import re
import sys

from merge_gate_copies import INSTANCE, PIN, clean, read, verilog

HEADER = ["name", "master", "implements", "phase"]
FLOP = re.compile(r"^(SDFH|DFFHQN)\w+$")
INVERTER = "INVx1_ASAP7_75t_L"


def read_table(path):
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path} does not begin with the header {','.join(HEADER)}")
    entries = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4 or not re.match(r"^spare_\d+_\d+_\w+$", row[0]) or not row[2]:
            raise ValueError(f"{path}:{number}: unreadable row {','.join(row)}")
        if row[3] not in (("true", "inverted") if FLOP.match(row[1]) else ("-",)):
            raise ValueError(f"{path}:{number}: phase {row[3]} for a {row[1]}")
        entries.append(dict(zip(HEADER, row)))
    return entries


def registers(path):
    """Register names of a synthesised netlist, by the RTL register each begins with."""
    found = {}
    for master, name, _, _ in read(open(path).read()):
        if "$_" in name and re.match(r"^(DFF|SDF)", master):
            found.setdefault(name.rsplit("$_", 1)[0], []).append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--used-spares", required=True, help="the ECO's table of used spares")
    parser.add_argument("--names", required=True, help="netlist synthesised from the reference RTL")
    args = parser.parse_args()

    try:
        table = read_table(args.used_spares)
        names = registers(args.names)
        text = open(args.netlist).read()
    except (OSError, ValueError) as error:
        print(f"name_used_spares: FAIL {error}")
        return 1
    cells = {name: (master, pins, span) for master, name, pins, span in read(text)}
    failures = []
    edits = []
    for row in table:
        cell = cells.get(row["name"])
        if cell is None or cell[0] != row["master"]:
            failures.append(f"{row['name']} is {cell[0] if cell else 'not in the netlist'}, the table says {row['master']}")
            continue
        if row["phase"] == "-":
            continue
        candidates = names.get(row["implements"], [])
        if len(candidates) != 1:
            failures.append(f"{row['implements']} names {len(candidates)} registers in {args.names}")
            continue
        if candidates[0] in cells:
            failures.append(f"{candidates[0]} is already a cell of the netlist")
            continue
        if not {"D", "QN"} <= set(cell[1]):
            failures.append(f"{row['name']} has no D or QN connection")
            continue
        edits.append((row, candidates[0], cell))
    if not table or failures:
        for line in failures[:20]:
            print(f"name_used_spares: {line}")
        print(f"name_used_spares: FAIL {len(failures)} rows of {args.used_spares} do not match the netlist"
              if table else f"name_used_spares: FAIL no row in {args.used_spares}")
        return 1

    pieces = []
    last = 0
    for row, register, (master, pins, span) in sorted(edits, key=lambda edit: edit[2][2][0]):
        body = text[span[0]:span[1]]
        body = body.replace(INSTANCE.match(body).group(2), verilog(register), 1)
        if row["phase"] == "inverted":
            d_wire, qn_wire = f"{row['name']}_true_d", f"{row['name']}_true_qn"
            body = re.sub(r"\.D\((\\\S+ |[^()\s]+)\s*\)", f".D({d_wire})", body, count=1)
            body = re.sub(r"\.QN\((\\\S+ |[^()\s]+)\s*\)", f".QN({qn_wire})", body, count=1)
            body = (f" wire {d_wire};\n wire {qn_wire};\n"
                    f" {INVERTER} {d_wire}_inverter (.A({verilog(pins['D'])}),\n    .Y({d_wire}));\n"
                    f" {INVERTER} {qn_wire}_inverter (.A({qn_wire}),\n    .Y({verilog(pins['QN'])}));\n" + body)
        pieces.append(text[last:span[0]])
        pieces.append(body)
        last = span[1]
        print(f"name_used_spares: {row['name']} stands as {register} ({row['phase']})")
    pieces.append(text[last:])
    open(args.output, "w").write("".join(pieces))
    print(f"name_used_spares: {len(edits)} spare flops named after their registers, "
          f"{sum(1 for row, _, _ in edits if row['phase'] == 'inverted')} of them inverted, "
          f"{len(table) - len(edits)} listed gates found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
