#!/usr/bin/env python3
"""Bump feed points into the sign-off configuration"""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    # read the grid stage's feed points and check them
    text = open(args.sources).read()
    points = tomllib.loads(text)["sources"]
    for net in ("VDD", "VSS"):
        if not points.get(net):
            print(f"sources: no feed points for {net} in {args.sources}", file=sys.stderr)
            return 1

    # replace the power table, which stays the last table of the file
    config = open(args.config).read()
    head = re.split(r"^\[power\]\n", config, flags=re.M)[0].rstrip("\n")
    table = "[power]\n# Bump feed points on M9, written by flow/top_sources.py from the power grid stage.\n"
    table += "".join(line + "\n" for line in text.splitlines() if line.startswith("sources."))
    open(args.config, "w").write(head + "\n\n" + table)
    tomllib.loads(open(args.config).read())
    print(f"sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points in {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
