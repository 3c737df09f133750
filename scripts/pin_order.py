#!/usr/bin/env python3
"""Pin placement commands"""

import argparse
import re
import sys

TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

# Partition edge from top to bottom, clock at the middle
GROUP_UPPER = [
    "res_valid", "res_ready", "res_data",
    "job_valid", "job_ready", "job_data",
    "grp_rd_valid", "grp_rd_last", "grp_rd_bank", "grp_rd_sel", "grp_rd_addr",
    "grp_word_valid", "grp_word",
]
GROUP_MIDDLE_ABOVE = ["cfg_gate_en", "cfg_state_shift", "scan_mode", "scan_en", "scan_in"]
GROUP_MIDDLE_BELOW = ["rst_n", "scan_out"]
GROUP_LOWER = [
    "bank_rd_valid", "bank_rd_sel", "bank_rd_addr", "bank_rd_data",
    "bank_wr_valid", "bank_wr_sel", "bank_wr_addr", "bank_wr_data",
]

# Spine ends from west to east
TOP_HEAD = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
            "apb_prdata", "apb_pready", "apb_pslverr", "presetn", "pclk",
            "cpk_valid", "cpk_ready", "cpk_data"]
TOP_HEAD_EAST = ["rst_n", "pts_valid", "pts_ready", "pts_data",
                 "scan_mode", "scan_en", "scan_in", "scan_out"]


def read_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"pin_order: module {module} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1)):
        for name in names.split(","):
            name = name.strip()
            if msb:
                high, low = int(msb), int(lsb)
                step = -1 if high >= low else 1
                ports[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                ports[name] = [name]
    return ports


def expand(ports, names, used):
    bits = []
    for name in names:
        if name not in ports:
            sys.exit(f"pin_order: port {name} is not in the netlist")
        bits.extend(ports[name])
        used.add(name)
    return bits


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(bits, start, end, layers):
    """Spread bits evenly from start to end, alternating layers."""
    placed = []
    if not bits:
        return placed
    step = (end - start) / max(len(bits), 1)
    for index, bit in enumerate(bits):
        layer = layers[index % len(layers)]
        placed.append((bit, layer, snap(start + (index + 0.5) * step, layer)))
    return placed


def partition_pins(ports, die, layers, pitch):
    used = set()
    x0, y0, x1, y1 = die
    middle = (y0 + y1) / 2
    above = expand(ports, GROUP_MIDDLE_ABOVE, used)
    below = expand(ports, GROUP_MIDDLE_BELOW, used)
    upper = expand(ports, GROUP_UPPER, used)
    lower = expand(ports, GROUP_LOWER, used)
    expand(ports, ["clk"], used)
    check_all_used(ports, used)
    margin = 2.0
    placed = [("clk", layers[-1], snap(middle, layers[-1]))]
    # Keep the middle group to a fixed pitch around the clock
    top_of_middle = middle + pitch * (len(above) + 1)
    bottom_of_middle = middle - pitch * (len(below) + 1)
    placed += spread(list(reversed(above)), middle + pitch, top_of_middle, layers)
    placed += spread(below, bottom_of_middle, middle - pitch, layers)
    placed += spread(list(reversed(upper)), top_of_middle + pitch, y1 - margin, layers)
    placed += spread(list(reversed(lower)), y0 + margin, bottom_of_middle - pitch, layers)
    return placed


def top_pins(ports, die, layers, spine):
    used = set()
    left, right = spine
    middle = (left + right) / 2
    tail = []
    for channel in range(8):
        tail.append(f"smp_valid[{channel}]")
        tail += [f"smp_pixel[{8 * channel + bit}]" for bit in range(7, -1, -1)]
        tail += [f"smp_data[{16 * channel + bit}]" for bit in range(15, -1, -1)]
    for name in ("smp_valid", "smp_pixel", "smp_data"):
        if name not in ports:
            sys.exit(f"pin_order: port {name} is not in the netlist")
        used.add(name)
    head_west = expand(ports, TOP_HEAD, used)
    head_east = expand(ports, TOP_HEAD_EAST, used)
    expand(ports, ["clk"], used)
    check_all_used(ports, used)
    placed = [("clk", layers[-1], snap(middle, layers[-1]))]
    placed += spread(head_west, left + 1.0, middle - 0.5, layers)
    placed += spread(head_east, middle + 0.5, right - 1.0, layers)
    head = [(bit, layer, position, "top") for bit, layer, position in placed]
    bottom = [(bit, layer, position, "bottom") for bit, layer, position in spread(tail, left + 1.0, right - 1.0, layers)]
    return head + bottom


def in_band(value, start, pitch, width):
    return (value - start) % pitch < width


def check_all_used(ports, used):
    left = sorted(set(ports) - used)
    if left:
        sys.exit(f"pin_order: ports without a place in the order: {' '.join(left)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--edge", choices=["right", "spine"], required=True)
    parser.add_argument("--die", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--spine", default="", help="x0 x1 of the spine in um")
    parser.add_argument("--pitch", type=float, default=0.384)
    parser.add_argument("--blocked", nargs=4, metavar=("LAYER", "START", "PITCH", "WIDTH"),
                        help="bands of a layer that supply straps shut in, in um; a pin there moves to the other layer")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    die = [float(value) for value in args.die.split()]
    layers = args.layers.split()
    lines = []
    if args.edge == "right":
        moved = 0
        for bit, layer, y in partition_pins(ports, die, layers, args.pitch):
            if args.blocked and layer == args.blocked[0] and in_band(y, *[float(value) for value in args.blocked[1:]]):
                layer = next(other for other in layers if other != layer)
                y = snap(y, layer)
                moved += 1
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{die[2]:.3f} {y:.3f}}} -force_to_die_boundary")
    else:
        spine = [float(value) for value in args.spine.split()]
        for bit, layer, x, side in top_pins(ports, die, layers, spine):
            y = die[3] if side == "top" else die[1]
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    if args.edge == "right" and args.blocked:
        print(f"pin_order: {moved} pins moved off the {args.blocked[0]} straps to the other layer, in place")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(lines)} pins of {args.module} written to {args.output}")


if __name__ == "__main__":
    main()
