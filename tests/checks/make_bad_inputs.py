#!/usr/bin/env python3
import argparse
import csv
import io
import pathlib
import random
import re
import shutil
import sys

SITE_WIDTH = 54      # nm, asap7sc7p5t
ROW_HEIGHT = 270


# NETLIST DOCTORS

def reset_never_asserts(netlist: str) -> str:
    """Tie the set pin of the core reset synchroniser high, so the core domain is never reset."""
    # Placement buffers the reset pin, so the set pin is matched on whatever net drives it.
    pattern = re.compile(r"(\\u_core_reset\.chain\[\d\]\S*\s*\((?:[^;]*?))\.SETN\([^)]*\)", re.S)
    result, count = pattern.subn(r"\1.SETN(1'b1)", netlist)
    if count == 0:
        sys.exit("make_bad_inputs: no core reset synchroniser flop found")
    return result


def closed_clock_gate(netlist: str) -> str:
    """Tie the enable of lane 1's clock gate low, as its enable would be in reset without the reset term."""
    pattern = re.compile(r"(\\u_engine\.g_lane_gate\[1\]\.u_gate\.u_icg\s*\((?:[^;]*?))\.ENA\([^)]*\)", re.S)
    result, count = pattern.subn(r"\1.ENA(1'b0)", netlist)
    if count != 1:
        sys.exit("make_bad_inputs: no single clock gate of lane 1 found")
    return result


def flipped_gate(netlist: str) -> str:
    """Turn the first two-input AND into an OR, a one-gate logic change."""
    result, count = re.subn(r"\bAND2x2_ASAP7_75t_(L|SL)\b", r"OR2x2_ASAP7_75t_\1", netlist, count=1)
    if count == 0:
        sys.exit("make_bad_inputs: no AND2x2 cell to change")
    return result


def mask_reset_set(rtl: str) -> str:
    """Give the interrupt mask a reset value of 1, a one-register change of the register file."""
    pattern = re.compile(r"(if \(rst\) begin\s*\n\s*irq_mask <= )1'b0;")
    result, count = pattern.subn(r"\g<1>1'b1;", rtl)
    if count != 1:
        sys.exit("make_bad_inputs: no single reset of irq_mask found")
    return result


def broken_chain(netlist: str) -> str:
    """Cut chain 3 at its head by tying the first scan input low."""
    result, count = re.subn(r"\.SI\(scan_in\[3\]\)", ".SI(1'b0)", netlist)
    # A routed netlist has input and hold buffers behind the port, which are followed to the head flop.
    net = "scan_in[3]"
    for _ in range(16):
        if count:
            break
        buffer = re.search(r"^\s*(?:BUF|HB)\w+\s+\S+\s*\(\.A\(" + re.escape(net) + r"\s*\),\s*\.Y\((\\\S+ |[^()\s]+)\s*\)\);",
                           netlist, re.M)
        if not buffer:
            break
        net = buffer.group(1).strip()
        result, count = re.subn(r"\.SI\(" + re.escape(net) + r"\s*\)", ".SI(1'b0)", netlist)
    if count != 1:
        sys.exit("make_bad_inputs: chain 3 has no single head flop")
    return result


def copy_gate_enable(netlist: str) -> str:
    """Put the enable of the first checkpoint gate copy on its scan enable's net, so it gates by another term."""
    pattern = re.compile(r"(\\u_engine\.u_ckpt_gate\.u_icg_\S+\s*\((?:[^;]*?)\.ENA\()([^)]*)(\)(?:[^;]*?)\.SE\()([^)]*)\)", re.S)
    result, count = pattern.subn(r"\1\4\3\4)", netlist, count=1)
    if count != 1:
        sys.exit("make_bad_inputs: no copy of the checkpoint gate found")
    return result


# LAYOUT DOCTORS

def unscanned_flop(layout: str) -> str:
    """Rename the first spare flop, so that it stands as a flop of the logic without scan."""
    match = re.search(r"^\s*- (spare_\w+_flop) (?:SDFH|DFFHQN)", layout, re.M)
    if not match:
        sys.exit("make_bad_inputs: no spare flop in the layout")
    return re.sub(rf"\b{match.group(1)}\b", "u_stray_flop", layout)


def lost_spare(spares: str) -> str:
    """Drop the first spare cell of a stage's spare list and put a larger master on the second."""
    lines = spares.splitlines(keepends=True)
    if len(lines) < 2:
        sys.exit("make_bad_inputs: fewer than two spare cells in the list")
    second = re.sub(r"x1_ASAP7|x2_ASAP7", "x3_ASAP7", lines[1], count=1)
    if second == lines[1]:
        second = lines[1].replace("_ASAP7_75t_L", "_ASAP7_75t_SL", 1)
    return second + "".join(lines[2:])


def moved_filler(layout: str) -> str:
    """Move the first filler cell one site east."""
    pattern = re.compile(r"^(\s*- FILLER_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.M)
    result, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + SITE_WIDTH}{m.group(3)}", layout, count=1)
    if count != 1:
        sys.exit("make_bad_inputs: no placed filler cell found")
    return result


def moved_pin_shape(layout: str) -> str:
    """Move the shape of the first signal pin 48 nm east, one M5 track, keeping its placement."""
    pins = re.search(r"^PINS \d+ ;\n", layout, re.M)
    pattern = re.compile(r"^(\s*- (?!VDD |VSS )\S+ \+ NET .*?\+ LAYER \S+ \( )(-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    match = pattern.search(layout, pins.end()) if pins else None
    if not match:
        sys.exit("make_bad_inputs: no signal pin shape found")
    x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
    moved = f"{match.group(1)}{x1 + 48} {y1} ) ( {x2 + 48} {y2} )"
    return layout[:match.start()] + moved + layout[match.end():]


def moved_signal_pin(layout: str) -> str:
    """Move the south pin clk_core one M5 track (48 nm) east along the edge."""
    pattern = re.compile(r"^(\s*- clk_core \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.M | re.S)
    result, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 48}{m.group(3)}", layout, count=1)
    if count != 1:
        sys.exit("make_bad_inputs: no placed pin clk_core found")
    return result


def renamed_register_file(layout: str) -> str:
    """Rename every cell of the register file, so that the layout holds no u_regfile cell."""
    result, count = re.subn(r"\bu_regfile\.", "x_regfile.", layout)
    if count == 0:
        sys.exit("make_bad_inputs: no cell of the register file found")
    return result


# HAND-OFF VIEW DOCTORS

# LAYOUT DOCTORS

def unit_outside_region(layout: str) -> str:
    """Move the first cell of the scalar unit to the south-west corner of the die, outside its fence."""
    pattern = re.compile(r"^(\s*- u_engine\.u_scalar\.\S+ \S+ .*?\+ PLACED \( )-?\d+ -?\d+( \))", re.M)
    result, count = pattern.subn(r"\g<1>2160 1620\2", layout, count=1)
    if count != 1:
        sys.exit("make_bad_inputs: no placed cell of the scalar unit found")
    return result


def blocked_m7_track(lef: str) -> str:
    """Cover one reserved M7 track in the middle of the block with an obstruction."""
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    obs = re.search(r"^  OBS\n.*?^    LAYER M7 ;\n", lef, re.S | re.M)
    if not size or not obs:
        sys.exit("make_bad_inputs: no SIZE or M7 obstruction in the abstract")
    width, height = float(size.group(1)), float(size.group(2))
    track = 0.016 + 0.192 * round(width / 2 / 0.192)
    rect = "     RECT  %.3f 0 %.3f %.3f ;\n" % (track - 0.05, track + 0.05, height)
    return lef[:obs.end()] + rect + lef[obs.end():]


def moved_pin(lef: str) -> str:
    """Mirror the first pin on the west edge onto the east edge."""
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    pin = re.search(r"^  PIN \S+\n.*?RECT\s+0 ([\d.]+) ([\d.]+) ([\d.]+) ;", lef, re.S | re.M)
    if not size or not pin:
        sys.exit("make_bad_inputs: no pin on the west edge of the abstract")
    width = float(size.group(1))
    depth = float(pin.group(2))
    moved = "RECT  %.3f %s %.3f %s ;" % (width - depth, pin.group(1), width, pin.group(3))
    start = pin.group(0).rindex("RECT") + pin.start()
    return lef[:start] + moved + lef[pin.end():]


def dropped_spef_net(spef: str) -> str:
    """Remove the parasitics of the port net dl0_tvalid."""
    mapped = re.search(r"^(\*\d+) dl0_tvalid$", spef, re.M)
    name = mapped.group(1) if mapped else "dl0_tvalid"
    net = re.search(r"^\*D_NET " + re.escape(name) + r" .*?^\*END\n", spef, re.S | re.M)
    if not net:
        sys.exit("make_bad_inputs: no parasitics of dl0_tvalid")
    return spef[:net.start()] + spef[net.end():]


def skewed_model(lib: str) -> str:
    """Make the setup constraint of dl0_tvalid 20 ps looser than characterised."""
    pin = re.search(r'pin\("dl0_tvalid"\) \{.*?timing_type : setup_rising;(.*?)\n      \}', lib, re.S)
    if not pin:
        sys.exit("make_bad_inputs: no setup arc on dl0_tvalid")

    def looser(values):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda n: "%.2f" % (float(n.group(0)) - 20), values.group(1))
        return 'values("' + numbers + '")'

    body = re.sub(r'values\("(.*?)"\)', looser, pin.group(1), flags=re.S)
    return lib[:pin.start(1)] + body + lib[pin.end(1):]


def early_output_model(lib: str) -> str:
    """Make every clock-to-output arc of ul_out_tvalid 10 ps faster than characterised, both transitions."""
    pin = re.search(r'pin\("ul_out_tvalid"\) \{(.*?)\n    \}', lib, re.S)
    if not pin or "cell_rise" not in pin.group(1):
        sys.exit("make_bad_inputs: no clock-to-output arc on ul_out_tvalid")

    def earlier(table):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda n: "%.2f" % (float(n.group(0)) - 10), table.group(2))
        return table.group(1) + 'values("' + numbers + '")'

    body = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*)values\("(.*?)"\)', earlier, pin.group(1), flags=re.S)
    return lib[:pin.start(1)] + body + lib[pin.end(1):]


def violated_session(checks: str) -> str:
    """Give the worst core setup end of a model session's report a slack of -10 ps, whatever it had."""
    line = re.search(r"^max_delay/setup group clk_core\n(?:.*\n)*?(.*) (-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$",
                     checks, re.M)
    if not line:
        sys.exit("make_bad_inputs: no core setup end in the report")
    slack = -10.0
    actual = float(line.group(2)) + float(line.group(3)) - slack
    changed = "%s %7.2f %7.2f (VIOLATED)" % (line.group(1), actual, slack)
    return checks[:line.start(1)] + changed + checks[line.end():]


# SIGN-OFF OUTPUT DOCTORS
# Each writes a folder with the parts of a sign-off output that one report reads, changed in one place.

def copy_parts(source: pathlib.Path, output: pathlib.Path, patterns: list) -> None:
    for pattern in patterns:
        found = sorted(source.glob(pattern))
        if not found:
            sys.exit(f"make_bad_inputs: nothing matches {pattern} in {source}")
        for path in found:
            target = output / path.relative_to(source)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, target)


def ir_unreadable(source: pathlib.Path, output: pathlib.Path) -> None:
    """Spoil the voltage of the tenth VDD node, so the line cannot be read."""
    copy_parts(source, output, ["report.json", "ir/*.log", "ir/*.voltage.csv"])
    path = output / "ir" / "VDD.voltage.csv"
    lines = path.read_text().split("\n")
    lines[10] = lines[10].rsplit(",", 1)[0] + ",0.69x"
    path.write_text("\n".join(lines))


def ir_deep_drop(source: pathlib.Path, output: pathlib.Path) -> None:
    """Lower one VDD node by 20 mV, past the limit once scaled to 1.25 times the power."""
    copy_parts(source, output, ["report.json", "ir/*.log", "ir/*.voltage.csv"])
    path = output / "ir" / "VDD.voltage.csv"
    lines = path.read_text().split("\n")
    head, volts = lines[10].rsplit(",", 1)
    lines[10] = "%s,%.6f" % (head, float(volts) - 0.020)
    path.write_text("\n".join(lines))


def mbist_silent_fault(source: pathlib.Path, output: pathlib.Path) -> None:
    """A fault-injected BIST run whose BIST_FAIL stayed at zero."""
    copy_parts(source, output, ["report.json", "gatesim/final/flatten.log.cmd", "gatesim/final/run.test=bist,*"])
    logs = sorted((output / "gatesim" / "final").glob("run.test=bist,*bist_fault=*.log"))
    if not logs:
        sys.exit("make_bad_inputs: no fault-injected BIST run")
    text = logs[0].read_text()
    text, count = re.subn(r"^BIST: STATUS \w+, BIST_FAIL \w+$", "BIST: STATUS 0060, BIST_FAIL 000", text, flags=re.M)
    if count == 0:
        sys.exit("make_bad_inputs: no BIST line in " + str(logs[0]))
    logs[0].write_text(text)


def moved_signoff_slack(source: pathlib.Path, output: pathlib.Path) -> None:
    """Give the worst core setup end of sign-off's SS functional report 5 ps more slack."""
    copy_parts(source, output, ["timing/func/SS/setup.rpt"])
    path = output / "timing" / "func" / "SS" / "setup.rpt"
    text = path.read_text()
    block = re.search(r"^Path Group: clk_core\n(?:.*\n)*?\s*(-?\d+\.\d+)(\s+slack \((?:MET|VIOLATED)\))$", text, re.M)
    if not block:
        sys.exit("make_bad_inputs: no core setup slack in sign-off's report")
    moved = "%.4f" % (float(block.group(1)) + 0.005)
    path.write_text(text[:block.start(1)] + moved + text[block.end(1):])


def worst_hold_line(lines: list) -> int:
    holds = [at for at, line in enumerate(lines) if line.startswith("slack\tmin\t")]
    if not holds:
        sys.exit("make_bad_inputs: no hold slack in sign-off's FF functional facts")
    return min(holds, key=lambda at: float(lines[at].split("\t")[4]))


def unreadable_signoff_hold(source: pathlib.Path, output: pathlib.Path) -> None:
    """Spoil the slack of the worst hold end in sign-off's FF functional facts, so the line cannot be read."""
    copy_parts(source, output, ["timing/*/*/sta.tsv"])
    path = output / "timing" / "func" / "FF" / "sta.tsv"
    lines = path.read_text().split("\n")
    at = worst_hold_line(lines)
    fields = lines[at].split("\t")
    fields[4] += "x"
    lines[at] = "\t".join(fields)
    path.write_text("\n".join(lines))


def renamed_signoff_ends(source: pathlib.Path, output: pathlib.Path) -> None:
    """Give every hold end of sign-off's FF functional facts a name that the layout does not hold."""
    copy_parts(source, output, ["timing/*/*/sta.tsv"])
    path = output / "timing" / "func" / "FF" / "sta.tsv"
    lines = path.read_text().split("\n")
    worst_hold_line(lines)
    for at, line in enumerate(lines):
        if line.startswith("slack\tmin\t"):
            fields = line.split("\t")
            fields[5] = "renamed_" + fields[5]
            lines[at] = "\t".join(fields)
    path.write_text("\n".join(lines))


# PATH REPORT DOCTORS
# Each copies a folder of scripts/path_report.tcl with one report spoilt.

def unreported_named_path(source: pathlib.Path, output: pathlib.Path) -> None:
    """Take the named path out of its report, as when the path no longer exists in a layout."""
    copy_parts(source, output, ["*.json", "endpoints.tsv"])
    (output / "named.json").write_text('{"checks": [\n]}\n')


def unread_end_slack(source: pathlib.Path, output: pathlib.Path) -> None:
    """Spoil the slack of the first end in the list of end slacks, so the line cannot be read."""
    copy_parts(source, output, ["*.json", "endpoints.tsv"])
    path = output / "endpoints.tsv"
    lines = path.read_text().split("\n")
    lines[0] = lines[0].split("\t")[0] + "\t1.2.3"
    path.write_text("\n".join(lines))


# ECO LAYOUT DOCTORS
# The folder of an ECO's layout holds final.def, spares_used.csv and scan_chains.txt. A doctored copy has one
# connection of the DEF moved to the tie-low net of a listed spare's group, or one row more in the table.

def used_spares(source: pathlib.Path) -> list:
    return table_rows((source / "spares_used.csv").read_text())[1]


def nets_section(layout: str) -> tuple:
    start = re.search(r"^NETS \d+ ;$", layout, re.M)
    end = re.search(r"^END NETS$", layout, re.M)
    if not start or not end:
        sys.exit("make_bad_inputs: no NETS section in the layout")
    return start.end(), end.start()


def net_holding(layout: str, inst: str, pin: str) -> str:
    start, end = nets_section(layout)
    at = layout.find(f" ( {inst} {pin} )", start, end)
    if at < 0:
        return ""
    return re.match(r"\s*- (\S+)", layout[layout.rfind("\n    - ", start, at):]).group(1)


def move_pin(layout: str, inst: str, pin: str, net: str) -> str:
    start, end = nets_section(layout)
    connection = f" ( {inst} {pin} )"
    at = layout.find(connection, start, end)
    target = re.compile(r"^    - " + re.escape(net) + r" ", re.M).search(layout, start, end)
    if at < 0 or not target:
        sys.exit(f"make_bad_inputs: no pin {inst}/{pin} or no net {net} in the layout")
    layout = layout[:at] + layout[at + len(connection):]
    insert = target.end() - 1 if target.end() < at else target.end() - 1 - len(connection)
    return layout[:insert] + connection + layout[insert:]


def copy_eco_layout(source: pathlib.Path, output: pathlib.Path, layout: str) -> None:
    output.mkdir(parents=True)
    (output / "final.def").write_text(layout)
    for name in ("spares_used.csv", "scan_chains.txt"):
        shutil.copyfile(source / name, output / name)


def tie_net(spare: str) -> str:
    return re.match(r"^(spare_\d+_\d+)_", spare).group(1) + "_low"


def used_flop_off_chain(source: pathlib.Path, output: pathlib.Path) -> None:
    """Move the scan input of the first listed flop to its group's tie-low net, so that the flop leaves the chain."""
    layout = (source / "final.def").read_text()
    flops = [row[0] for row in used_spares(source) if row[3] != "-" and net_holding(layout, row[0], "SI")]
    if not flops:
        sys.exit("make_bad_inputs: no listed flop with its SI connected")
    copy_eco_layout(source, output, move_pin(layout, flops[0], "SI", tie_net(flops[0])))


def unused_spare_listed(source: pathlib.Path, output: pathlib.Path) -> None:
    """List the first spare flop that the table leaves out as a used flop of phase true, though it is still tied."""
    header, rows = table_rows((source / "spares_used.csv").read_text())
    listed = {row[0] for row in rows}
    flops = re.findall(r"^\s*- (spare_\d+_\d+_\w+) ((?:SDFH|DFFHQN)\w+) ", (source / "final.def").read_text(), re.M)
    unused = [(name, master) for name, master in flops if name not in listed]
    if not unused:
        sys.exit("make_bad_inputs: no unused spare flop in the layout")
    rows.append([unused[0][0], unused[0][1], "u_unused.register", "true"])
    output.mkdir(parents=True)
    (output / "spares_used.csv").write_text(write_table(header, rows))


# TABLE OF USED SPARES DOCTORS

def table_rows(table: str) -> tuple:
    rows = list(csv.reader(table.splitlines()))
    if len(rows) < 2 or rows[0] != ["name", "master", "implements", "phase"]:
        sys.exit("make_bad_inputs: no table of used spares")
    return rows[0], [row for row in rows[1:] if row]


def write_table(header: list, rows: list) -> str:
    text = io.StringIO()
    csv.writer(text, lineterminator="\n").writerows([header] + rows)
    return text.getvalue()


def unlisted_used_spare(table: str) -> str:
    """Drop the first gate from the table, so that a used spare is not listed."""
    header, rows = table_rows(table)
    gates = [row for row in rows if row[3] == "-"]
    if not gates:
        sys.exit("make_bad_inputs: no gate in the table")
    return write_table(header, [row for row in rows if row is not gates[0]])


def absent_used_spare(table: str) -> str:
    """List the first spare under the name of a group that the layout does not have."""
    header, rows = table_rows(table)
    rows[0][0] = re.sub(r"^spare_\d+_\d+_", "spare_99_99_", rows[0][0])
    return write_table(header, rows)


def wrong_master_used_spare(table: str) -> str:
    """Give the first spare of the table a larger master than it has."""
    header, rows = table_rows(table)
    rows[0][1] = re.sub(r"x1_ASAP7|x2_ASAP7", "x3_ASAP7", rows[0][1], count=1)
    return write_table(header, rows)


def phase_flipped(table: str) -> str:
    """Give the first flop of phase inverted the phase true, or the first flop of phase true the phase inverted."""
    header, rows = table_rows(table)
    flops = [row for row in rows if row[3] == "inverted"] or [row for row in rows if row[3] == "true"]
    if not flops:
        sys.exit("make_bad_inputs: no flop in the table")
    flops[0][3] = "true" if flops[0][3] == "inverted" else "inverted"
    return write_table(header, rows)


def overused_spares(source: pathlib.Path, output: pathlib.Path) -> None:
    """Connect unlisted spares in the ECO's spare list and list them, until 41 spares are used."""
    header, rows = table_rows((source / "spares_used.csv").read_text())
    listed = {row[0] for row in rows}
    lines = (source / "final.txt").read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(listed) >= 41:
            break
        if words[0] in listed or words[1].startswith("TIE"):
            continue
        pins = [pin.split(":")[0] for pin in words[4].split(",")]
        lines[index] = " ".join(words[:4] + [",".join(f"{pin}:{words[0]}_{pin}" for pin in pins)])
        flop = words[1].startswith(("SDFH", "DFFHQN"))
        rows.append([words[0], words[1], f"u_extra.{words[0]}" if flop else "extra gate", "true" if flop else "-"])
        listed.add(words[0])
    if len(listed) < 41:
        sys.exit("make_bad_inputs: fewer than 41 spares to use")
    output.mkdir(parents=True)
    (output / "final.txt").write_text("\n".join(lines) + "\n")
    (output / "spares_used.csv").write_text(write_table(header, rows))


# SYNTHETIC LAYOUTS

def def_header(width_nm: int, height_nm: int, rows: int, sites: int) -> list:
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN pimc ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width_nm + 2 * 2160} {height_nm + 2 * 2160} ) ;",
    ]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + row * ROW_HEIGHT} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    return lines


def inverter_def(cells: int, slvt_share: float, width_um: float, height_um: float) -> str:
    rows = int(height_um * 1000) // ROW_HEIGHT
    sites = int(width_um * 1000) // SITE_WIDTH
    lines = def_header(sites * SITE_WIDTH, rows * ROW_HEIGHT, rows, sites)
    lines.append(f"COMPONENTS {cells} ;")
    slvt_cells = round(cells * slvt_share)
    for index in range(cells):
        vt = "SL" if index < slvt_cells else "L"
        x = 2160 + (index % sites) * SITE_WIDTH
        y = 2160 + ((index // sites) % rows) * ROW_HEIGHT
        lines.append(f"    - cell_{index} INVx1_ASAP7_75t_{vt} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def weak_clock_tree(flops: int = 400) -> str:
    """One BUFx2 drives the clock pin of every flop, spread over a 100 um square."""
    rows = 370
    sites = 1850
    lines = def_header(sites * SITE_WIDTH, rows * ROW_HEIGHT, rows, sites)
    generator = random.Random(7)
    lines.append(f"COMPONENTS {flops + 1} ;")
    lines.append("    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;")
    for index in range(flops):
        x = 2160 + generator.randrange(sites - 20) * SITE_WIDTH
        y = 2160 + generator.randrange(rows) * ROW_HEIGHT
        lines.append(f"    - flop_{index} DFFHQNx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append("PINS 1 ;")
    lines.append("    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL")
    lines.append("      + LAYER M5 ( -16 0 ) ( 16 32 ) + PLACED ( 50000 0 ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {flops + 2} ;")
    lines.append("    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;")
    loads = " ".join(f"( flop_{index} CLK )" for index in range(flops))
    lines.append(f"    - clock_tree ( clock_buffer Y ) {loads} + USE CLOCK ;")
    for index in range(flops):
        lines.append(f"    - flop_{index}_q ( flop_{index} QN ) ( flop_{index} D ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


TEXT_DOCTORS = {
    "reset_never_asserts": reset_never_asserts,
    "closed_clock_gate": closed_clock_gate,
    "flipped_gate": flipped_gate,
    "mask_reset_set": mask_reset_set,
    "broken_chain": broken_chain,
    "copy_gate_enable": copy_gate_enable,
    "unit_outside_region": unit_outside_region,
    "unscanned_flop": unscanned_flop,
    "lost_spare": lost_spare,
    "moved_filler": moved_filler,
    "moved_pin_shape": moved_pin_shape,
    "moved_signal_pin": moved_signal_pin,
    "renamed_register_file": renamed_register_file,
    "unlisted_used_spare": unlisted_used_spare,
    "absent_used_spare": absent_used_spare,
    "wrong_master_used_spare": wrong_master_used_spare,
    "phase_flipped": phase_flipped,
    "blocked_m7_track": blocked_m7_track,
    "moved_pin": moved_pin,
    "dropped_spef_net": dropped_spef_net,
    "skewed_model": skewed_model,
    "early_output_model": early_output_model,
    "violated_session": violated_session,
}

FOLDER_DOCTORS = {
    "ir_unreadable": ir_unreadable,
    "ir_deep_drop": ir_deep_drop,
    "mbist_silent_fault": mbist_silent_fault,
    "moved_signoff_slack": moved_signoff_slack,
    "unreadable_signoff_hold": unreadable_signoff_hold,
    "renamed_signoff_ends": renamed_signoff_ends,
    "used_flop_off_chain": used_flop_off_chain,
    "unused_spare_listed": unused_spare_listed,
    "overused_spares": overused_spares,
    "unreported_named_path": unreported_named_path,
    "unread_end_slack": unread_end_slack,
}

LAYOUTS = {
    "crowded_core": lambda: inverter_def(2000, 0.0, 10.8, 10.1),       # about 80% utilisation
    "slvt_heavy": lambda: inverter_def(2000, 0.40, 20.0, 20.0),        # 40% SLVT
    "oversized": lambda: inverter_def(100001, 0.0, 150.0, 107.0),      # one cell over the ceiling
    "weak_clock_tree": weak_clock_tree,
}


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(TEXT_DOCTORS) + sorted(FOLDER_DOCTORS) + sorted(LAYOUTS))
    parser.add_argument("output")
    parser.add_argument("--source", help="netlist, view or sign-off output folder to doctor")
    args = parser.parse_args()

    if args.kind in FOLDER_DOCTORS:
        if not args.source:
            sys.exit(f"make_bad_inputs: {args.kind} needs --source")
        output = pathlib.Path(args.output)
        if output.exists():
            shutil.rmtree(output)
        FOLDER_DOCTORS[args.kind](pathlib.Path(args.source), output)
        print(f"make_bad_inputs: {args.kind} written to {output}")
        return
    if args.kind in TEXT_DOCTORS:
        if not args.source:
            sys.exit(f"make_bad_inputs: {args.kind} needs --source")
        text = TEXT_DOCTORS[args.kind](pathlib.Path(args.source).read_text())
    else:
        text = LAYOUTS[args.kind]()
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"make_bad_inputs: {args.kind} written to {output}")


if __name__ == "__main__":
    main()
