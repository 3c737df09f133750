#!/usr/bin/env python3
"""Partition view for the top's clock tree"""

import argparse
import re
import sys

ARC = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;")
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
SETTING = re.compile(r"^\s*set\s+(\S+)\s+(\S+)\s*$")


def say(text):
    print(f"tree view: {text}", flush=True)


def setting(path, name):
    """Give the number that a Tcl settings file sets for name."""
    found = None
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line)
            if match and match.group(1) == name:
                found = float(match.group(2))
    if found is None:
        sys.exit(f"tree view: {path} sets no {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the partition's slow Liberty view")
    parser.add_argument("--settings", required=True, help="the top's layout settings")
    parser.add_argument("--names", nargs="+", default=["partition_clock_insertion", "partition_clock_headroom"],
                        help="the settings whose sum the arcs take")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    figure = sum(setting(args.settings, name) for name in args.names)
    if not 50.0 <= figure <= 1000.0:
        sys.exit(f"tree view: {' + '.join(args.names)} = {figure} ps is outside 50 to 1000 ps")
    say(f"clock-tree arcs of pin {args.pin} set to {figure:.1f} ps, {' + '.join(args.names)} in {args.settings}")

    # Replace the values of the pin's clock-tree arcs, and nothing else.
    with open(args.view) as handle:
        lines = handle.read().split("\n")
    pin_open = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{')
    in_pin = False
    depth = 0
    in_arc = False
    replaced = 0
    arcs = set()
    for index, line in enumerate(lines):
        if not in_pin and pin_open.match(line):
            in_pin = True
            depth = 0
        if in_pin:
            match = ARC.search(line)
            if match:
                in_arc = True
                arcs.add(match.group(1))
            values = VALUES.match(line)
            if in_arc and values:
                count = len(values.group(2).split(","))
                lines[index] = f'{values.group(1)}values("{",".join([f"{figure:.2f}"] * count)}");'
                replaced += 1
            depth += line.count("{") - line.count("}")
            if line.strip() == "}" and in_arc and depth == 1:
                in_arc = False
            if depth <= 0:
                in_pin = False
                in_arc = False

    # Expect rise and fall tables for both arcs.
    if arcs != {"min", "max"} or replaced != 4:
        sys.exit(f"tree view: found arcs {sorted(arcs)} and {replaced} tables at pin {args.pin}, expected min and max with 4 tables")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {args.output}, {replaced} tables replaced")


if __name__ == "__main__":
    main()
