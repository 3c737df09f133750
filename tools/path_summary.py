#!/usr/bin/env python3
"""Worst paths by register bus."""

import re
import sys


def bus(name):
    # Drop the pin, the cell tag and the bit, so that a word counts once.
    name = re.sub(r"/(D|CLK|QN|Q)$", "", name)
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    report, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 10
    pairs = {}
    endpoint = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r"Endpoint (\S+), slack (\S+)", line)
            if match:
                endpoint = (match.group(1), float(match.group(2)))
                continue
            match = re.match(r"Startpoint (\S+),", line)
            if match and endpoint:
                key = (bus(match.group(1)), bus(endpoint[0]))
                worst, paths = pairs.get(key, (endpoint[1], 0))
                pairs[key] = (min(worst, endpoint[1]), paths + 1)
                endpoint = None
    if not pairs:
        sys.exit(f"no paths in {report}")
    print(f"{'slack ps':>9s} {'paths':>6s}  start -> end")
    for (start, end), (worst, paths) in sorted(pairs.items(), key=lambda item: item[1][0])[:count]:
        print(f"{worst:9.1f} {paths:6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
