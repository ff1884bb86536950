#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def strip(text, module, ports):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {module} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    # The declaration stays as a wire, so the cells that drove the port keep a net.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count == 0:
            sys.exit(f"strip_ports: no output declaration for {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    Path(args.output).write_text(strip(Path(args.source).read_text(), args.top, args.port))


if __name__ == "__main__":
    main()
