"""Splice the ECO nets' routing into the edited DEF, and compare the frozen layers with the start.

    splice_def.py EDIT_DEF SCRATCH_DEF NETS START_DEF OUT_DEF --frozen LAYER,... --lef LEF...
    splice_def.py --compare START_DEF LAYOUT_DEF --frozen LAYER,... --lef LEF...

The ECO nets' entries of the routed scratch session replace theirs in the edited DEF. The layout then must
hold exactly the start's wires and vias on the frozen metal and cut layers (a via's metal included), in every
net, regular and special, or the script fails.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        sys.exit(f"splice_def: FAIL no {name} section")
    return start.start(), end.end()


def entries(text, name):
    begin, end = section(text, name)
    body = text[begin:end]
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def via_layers(lefs, def_text):
    layers = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
    begin, end = section(def_text, "VIAS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", def_text[begin:end], re.M | re.S):
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        layers[match.group(1)] = set(named.groups()) if named else set(re.findall(r"\+ RECT (\S+)", match.group(2)))
    return layers


def frozen_shapes(text, vias, frozen):
    shapes = set()
    for name in ("NETS", "SPECIALNETS"):
        for net, entry in entries(text, name).items():
            for statement in STATEMENT.split(entry)[1:]:
                tokens = statement.replace(";", " ").split()
                if not tokens:
                    continue
                touched = {tokens[0]}
                for token in tokens[1:]:
                    touched |= vias.get(token, set())
                if touched & frozen:
                    shapes.add((name, net, " ".join(tokens)))
    return shapes


def compare(start_text, layout_text, lefs, frozen):
    vias = via_layers(lefs, start_text)
    before, after = frozen_shapes(start_text, vias, frozen), frozen_shapes(layout_text, vias, frozen)
    lost, gained = sorted(before - after), sorted(after - before)
    for kind, rows in (("lost", lost), ("gained", gained)):
        for section_name, net, shape in rows[:10]:
            print(f"splice_def: {kind} {section_name} {net} {shape[:120]}")
    if lost or gained:
        print(f"splice_def: FAIL {len(lost)} shapes lost and {len(gained)} gained on {', '.join(sorted(frozen))}")
        return False
    if not before:
        print(f"splice_def: FAIL the start has no shape on {', '.join(sorted(frozen))}")
        return False
    print(f"splice_def: PASS {len(before)} shapes on {', '.join(sorted(frozen))} equal to the start")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="EDIT SCRATCH NETS START OUT, or START LAYOUT with --compare")
    parser.add_argument("--compare", action="store_true", help="only compare the frozen layers of two layouts")
    parser.add_argument("--frozen", required=True, help="metal and cut layers that must stay as in the start")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs, for the via layers")
    args = parser.parse_args()
    frozen = set(args.frozen.replace(",", " ").split())
    if len(args.layouts) != (2 if args.compare else 5) or not frozen:
        parser.error("wrong number of layouts or no frozen layer")
    known = {name for path in args.lef for name in re.findall(r"^LAYER (\S+)\s*$", open(path).read(), re.M)}
    if frozen - known:
        sys.exit(f"splice_def: FAIL {', '.join(sorted(frozen - known))} is no layer of the LEFs")

    if args.compare:
        start, layout = (open(path).read() for path in args.layouts)
        sys.exit(0 if compare(start, layout, args.lef, frozen) else 1)

    edit_path, scratch_path, nets_path, start_path, out_path = args.layouts
    edit, scratch = open(edit_path).read(), open(scratch_path).read()
    names = open(nets_path).read().split()
    routed = entries(scratch, "NETS")
    begin, end = section(edit, "NETS")
    body = edit[begin:end]
    for name in names:
        if name not in routed:
            sys.exit(f"splice_def: FAIL net {name} was not routed in the scratch session")
        pattern = re.compile(rf"^\s*- {re.escape(name)} .*?;\s*$", re.M | re.S)
        body, count = pattern.subn(lambda _: routed[name], body, count=1)
        if count != 1:
            sys.exit(f"splice_def: FAIL net {name} is not in the edited DEF")
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name].split("+")[0])
        if "ROUTED" not in routed[name] and len(pins) > 1:
            sys.exit(f"splice_def: FAIL net {name} has {len(pins)} pins and no wires")
    layout = edit[:begin] + body + edit[end:]
    with open(out_path, "w") as out:
        out.write(layout)
    print(f"splice_def: {len(names)} nets spliced into {out_path}")
    sys.exit(0 if compare(open(start_path).read(), layout, args.lef, frozen) else 1)


main()
