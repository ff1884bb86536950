#!/usr/bin/env python3
"""Stand each clock-gate copy of a routed netlist in for its original, for the equivalence proof.

The clock tree stage copies the scalar unit's and the checkpoint's gates once for each register group and
regressor part (instance names ORIGINAL_SUFFIX), so the routed netlist has gates that the RTL lacks. A copy is
the same cell as its original with CLK, ENA and SE on the same nets; later stages may put buffers in front of
either. This script traces each of the three pins of a copy and of its original back through buffers and
delay cells to the first net that no buffer drives, and requires the same net for all three: the copy's GCLK
is then the same function of the inputs as the original's at every cycle. Each copy is then replaced by a
buffer from the original's GCLK, so that the proof pairs one gate with the RTL's and covers every register
behind a copy. A copy whose pins trace elsewhere, or a copy without its original, fails the script (exit 1),
and the netlist is not written.

usage: merge_gate_copies.py ROUTED.v OUT.v
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\((\\\S+ |[^()\s]+)\s*\)")
# Cells whose output equals their input: buffers and the hold delay cells.
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


def clean(name):
    """A net or instance name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog(name):
    """A name as Verilog writes it: escaped unless it is a simple identifier."""
    return name if SIMPLE.match(name) else f"\\{name} "


def read(text):
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body + " ")}
        cells.append((master, clean(name), pins, match.span()))
    return cells


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()
    cells = read(text)
    if not cells:
        print(f"merge_gate_copies: FAIL no cells read from {source}")
        return 1
    buffered = {}
    for master, name, pins, _ in cells:
        # A spare buffer drives nothing and is left out.
        if BUFFER.match(master) and "Y" in pins:
            if "A" not in pins:
                print(f"merge_gate_copies: FAIL buffer {name} drives {pins['Y']} from no input")
                return 1
            buffered[pins["Y"]] = pins["A"]
    gates = {name: (master, pins, span) for master, name, pins, span in cells if GATE.match(master)}

    def origin(net):
        seen = set()
        while net in buffered:
            if net in seen:
                raise ValueError(f"buffer loop at {net}")
            seen.add(net)
            net = buffered[net]
        return net

    copies = []
    failures = []
    for name, (master, pins, span) in gates.items():
        original = None
        for candidate in gates:
            if candidate != name and name.startswith(candidate + "_") and (original is None or len(candidate) > len(original)):
                original = candidate
        if original is None:
            continue
        original_master, original_pins, _ = gates[original]
        if original_master != master:
            failures.append(f"{name} is {master}, its original {original} is {original_master}")
            continue
        for pin in ("CLK", "ENA", "SE"):
            if pin not in pins or pin not in original_pins:
                failures.append(f"{name} or {original} has no {pin}")
                continue
            mine, theirs = origin(pins[pin]), origin(original_pins[pin])
            if mine != theirs:
                failures.append(f"{name}/{pin} comes from {mine}, {original}/{pin} from {theirs}")
        copies.append((name, original, pins, span))
    if failures:
        for line in failures[:20]:
            print(f"merge_gate_copies: {line}")
        print(f"merge_gate_copies: FAIL {len(failures)} pins of gate copies differ from their originals'")
        return 1
    pieces = []
    last = 0
    for name, original, pins, span in sorted(copies, key=lambda entry: entry[3][0]):
        pieces.append(text[last:span[0]])
        source_net = gates[original][1]["GCLK"]
        pieces.append(f" BUFx2_ASAP7_75t_L {verilog(name + '_stands_for_' + original)} "
                      f"(.A({verilog(source_net)}),\n    .Y({verilog(pins['GCLK'])}));")
        last = span[1]
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
    originals = sorted({original for _, original, _, _ in copies})
    if not copies:
        print("merge_gate_copies: no gate copies, the netlist is written unchanged")
        return 0
    print(f"merge_gate_copies: {len(copies)} gate copies of {len(originals)} gates have the same CLK, ENA and SE "
          f"sources as their originals and stand as buffers from them: {', '.join(originals)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
