#!/usr/bin/env python3
"""Netlist copy for an equivalence job."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"ports not found: {' '.join(sorted(missing))}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def drop_cells(text, patterns):
    # Physical cells (taps, fill, decaps) have no function and no Liberty.
    master = "|".join(patterns)
    instance = re.compile(r"^\s*(?:" + master + r")\w*\s+\S+\s*\(.*?\);\s*\n", re.M | re.S)
    text, count = instance.subn("", text)
    print(f"equivalence netlist: dropped {count} physical cells", file=sys.stderr)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.drop_port:
        text = drop_ports(text, args.top, args.drop_port)
    if args.drop_cells:
        text = drop_cells(text, args.drop_cells)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
