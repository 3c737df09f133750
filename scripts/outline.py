#!/usr/bin/env python3
"""Partition and top outlines from the synthesized area"""

import argparse
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054
TRACK = 0.192


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        sys.exit(f"outline: no setting {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-log", required=True, help="the partition floorplan stage's log")
    parser.add_argument("--group-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--channel", type=float, default=5.0, help="plain channel between partitions, um, before rounding")
    parser.add_argument("--spine", type=float, default=50.0, help="spine width, um, before rounding")
    args = parser.parse_args()

    # read the synthesized areas and the targets
    log = Path(args.floorplan_log).read_text()
    match = re.search(r"floorplan: cells ([\d.]+) um2, memories ([\d.]+) um2", log)
    if not match:
        sys.exit(f"outline: no cell and memory area in {args.floorplan_log}")
    cells, memories = float(match.group(1)), float(match.group(2))
    group = Path(args.group_settings).read_text()
    top = Path(args.top_settings).read_text()
    utilization = setting(group, "core_utilization")
    aspect = setting(group, "core_aspect")
    margin = setting(group, "core_margin")
    top_margin = setting(top, "core_margin")

    # size a 2:1 partition core at the target, rounded to rows and sites
    target = (cells + memories) / utilization
    core_height = round(math.sqrt(target / aspect) / ROW) * ROW
    core_width = round(target / core_height / SITE) * SITE
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    print(f"outline: cells {cells:.1f} um2, memories {memories:.1f} um2, target core {target:.1f} um2")
    print(f"partition: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"utilization {100 * (cells + memories) / (core_width * core_height):.2f}%")

    # Step the partition rows on the M4 and M6 track pitch, and round the top
    # core up to rows and sites.
    row_step = math.ceil((die_height + args.channel) / TRACK - 1e-9) * TRACK
    row_base = math.ceil(top_margin / TRACK - 1e-9) * TRACK
    top_width = math.ceil((2 * die_width + args.spine) / SITE - 1e-9) * SITE
    top_height = math.ceil((row_base - top_margin + 3 * row_step + die_height) / ROW - 1e-9) * ROW
    print(f"top: channel {row_step - die_height:.3f} um, spine {top_width - 2 * die_width:.3f} um, "
          f"die {top_width + 2 * top_margin:.3f} x {top_height + 2 * top_margin:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
