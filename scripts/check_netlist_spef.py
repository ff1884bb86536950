#!/usr/bin/env python3
"""Usage: check_netlist_spef.py NETLIST.v PARASITICS.spef EQUIV_DIR

Passes when the netlist is the one whose equivalence to the RTL was proved in EQUIV_DIR, and the SPEF holds
every one of its nets."""
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from strip_ports import strip  # noqa: E402

TOP = "pimc"
SCAN_PORT = "scan_out"


def fail(message):
    print("CHECK netlist_spef: FAIL " + message)
    sys.exit(1)


def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


def connections(statement):
    """An instance with its pin connections in sorted order, or the statement unchanged."""
    found = re.match(r"^(\S+ \S+) \((.*)\)$", statement)
    if not found or not found.group(2).startswith("."):
        return statement
    pins, depth, start = [], 0, 0
    body = found.group(2)
    for at, char in enumerate(body):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == "," and depth == 0:
            pins.append(body[start:at].strip())
            start = at + 1
    pins.append(body[start:].strip())
    return "%s (%s)" % (found.group(1), ", ".join(sorted(pins)))


def canonical(text):
    """The netlist's statements with their white space folded, pins in sorted order and statements in sorted
    order, so that two writers that list the same wires, cells and pins in another order give the same text."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    statements = (connections(" ".join(part.split())) for part in text.split(";"))
    return "\n".join(sorted(s for s in statements if s))


def header_ports(text):
    found = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if not found:
        fail("no module %s" % TOP)
    return [name.strip() for name in found.group(1).split(",")]


def netlist_nets(text):
    body = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail("no module %s in the netlist" % TOP)
    nets = set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
    for _, high, low, name in declaration.findall(body.group(1)):
        name = name.lstrip("\\")
        if high:
            step = 1 if int(high) >= int(low) else -1
            nets.update("%s[%d]" % (name, bit) for bit in range(int(low), int(high) + step, step))
        else:
            nets.add(name)
    return nets


def pin_counts(text, nets):
    """The number of cell pins and ports on each net."""
    counts = dict.fromkeys(nets, 0)
    ports = header_ports(text)
    for name in nets:
        if name.split("[")[0] in ports:
            counts[name] += 1
    token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)")
    for body in re.findall(r"\.\w+\s*\(([^()]*)\)", text):
        for escaped, plain in token.findall(body):
            name = escaped or plain
            if name in counts:
                counts[name] += 1
    return counts


def spef_nets(path):
    names = {}
    nets = set()
    divider = "/"
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    fail("unreadable line in the SPEF: %s" % line.strip())
                name = words[1]
                nets.add(names.get(name, name).replace("\\", ""))
                section = "net"
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) != 2:
                    fail("unreadable name map line in the SPEF: %s" % line.strip())
                names[words[0]] = words[1]
    if not nets:
        fail("%s holds no *D_NET" % path)
    return nets, divider


def main():
    if len(sys.argv) != 4:
        fail("usage: check_netlist_spef.py NETLIST.v PARASITICS.spef EQUIV_DIR")
    netlist_path, spef_path, equiv_dir = sys.argv[1:]
    # The proof reads in/net.v, in which each clock-gate copy stands as a buffer from its original; in/layout.v is
    # the netlist before that step, whose copies were matched to their originals first (merge_gate_copies.py).
    proved_path = os.path.join(equiv_dir, "in", "layout.v")
    status_path = os.path.join(equiv_dir, "status")
    for path in (netlist_path, spef_path, proved_path, status_path):
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    # PROVED NETLIST
    status = open(status_path).read().strip()
    if status != "0":
        fail("the equivalence run in %s ended with exit %s, so nothing was proved" % (equiv_dir, status or "none"))
    text = open(netlist_path).read()
    proved = open(proved_path).read()
    compared = text
    if SCAN_PORT in header_ports(text) and SCAN_PORT not in header_ports(proved):
        compared = strip(text, TOP, [SCAN_PORT])
    ours, theirs = canonical(compared), canonical(proved)
    if ours != theirs:
        a, b = set(ours.split("\n")), set(theirs.split("\n"))
        only_ours = sorted(a - b)
        only_theirs = sorted(b - a)
        for line in only_ours[:3]:
            print("netlist_spef: only in %s: %s" % (netlist_path, line[:160]))
        for line in only_theirs[:3]:
            print("netlist_spef: only in the proved netlist: %s" % line[:160])
        fail("%s is not the netlist proved in %s (%d statements differ)" % (netlist_path, equiv_dir, len(only_ours) + len(only_theirs)))

    # PARASITICS
    # A net on a single cell pin, such as an unused carry output, has no wire and so nothing to extract.
    nets = netlist_nets(text)
    pins = pin_counts(text, nets)
    extracted, _ = spef_nets(spef_path)
    missing = sorted(nets - extracted)
    lone = [name for name in missing if pins.get(name, 0) == 1]
    missing = [name for name in missing if pins.get(name, 0) != 1]
    for name in missing[:10]:
        print("netlist_spef: net %s on %d pins has no parasitics" % (name, pins.get(name, 0)))
    if missing:
        fail("%d of %d nets of %s are not in %s" % (len(missing), len(nets), netlist_path, spef_path))

    print("CHECK netlist_spef: PASS %s (sha256 %s) is the proved netlist %s (sha256 %s) with statements reordered%s; "
          "the SPEF names all %d of its nets but %d on a single pin"
          % (netlist_path, sha256(text)[:16], proved_path, sha256(proved)[:16],
             ", %s stripped as in the proof" % SCAN_PORT if compared is not text else "", len(nets), len(lone)))


if __name__ == "__main__":
    main()
