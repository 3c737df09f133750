#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units,
                              (y + max(count_y, 1) * max(step_y, 270)) / self.units))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        self.pins = {}
        section = self._section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.S):
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            self.pins[name] = {
                "net": net,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            name, body = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])

    @staticmethod
    def _section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name, text, re.S | re.M)
        return match.group(1) if match else ""


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(layout, margin):
    x0, y0, x1, y1 = layout.die
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def check_outline(report, settings, layout, figures):
    x0, y0, x1, y1 = layout.die
    frozen = [float(settings[name]) for name in figures]
    measured = [x1 - x0, y1 - y0]
    if len(figures) == 4:
        rows = [min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
                max(row[2] for row in layout.rows), max(row[3] for row in layout.rows)] if layout.rows else [0, 0, 0, 0]
        measured += [rows[2] - rows[0], rows[3] - rows[1]]
    report.check(all(abs(value - target) < 0.0005 for value, target in zip(measured, frozen)),
                 "outline " + ", ".join(f"{name} {value:.3f}" for name, value in zip(figures, measured))
                 + " um, frozen " + ", ".join(f"{target:.3f}" for target in frozen))


def check_partition_floorplan(report, settings, floorplan, placed, sizes):
    check_outline(report, settings, floorplan, ["die_width", "die_height", "core_width", "core_height"])
    margin = float(settings["core_margin"])
    core = core_box(floorplan, margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram = settings["sram_master"]
    used = 0.0
    for master, *_ in floorplan.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    target = float(settings["core_utilization"])
    report.check(abs(utilization - target) <= 0.005,
                 f"floorplan utilization {100 * utilization:.1f}% against {100 * target:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check(abs(aspect - float(settings["core_aspect"])) <= 0.02,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")

    memories = sorted(((name, component) for name, component in placed.components.items() if component[0] == sram),
                      key=lambda item: -item[1][2])
    report.check(len(memories) > 0, f"{len(memories)} memories of {sram}")
    orient = ORIENT_DEF[settings["sram_orientation"]]
    report.check(all(component[4] == orient for _, component in memories),
                 f"every memory in {settings['sram_orientation']}, pins toward the port edge")
    report.check(all(component[1] in ("FIXED", "FIRM") for _, component in memories), "every memory fixed")
    # Allow one M4 track, by which the memories are lifted to put their pins on tracks
    report.check(all(-0.001 < component[3] - core[1] < 0.049 for _, component in memories),
                 "every memory flush with the bottom edge, within one M4 track")
    boxes = [box_of(component, sizes) for _, component in memories]
    if boxes:
        gap = core[2] - boxes[0][2]
        report.check(abs(gap - float(settings["sram_port_gap"])) <= 0.06,
                     f"memory row {gap:.2f} um from the port edge")
        channels = [boxes[index][0] - boxes[index + 1][2] for index in range(len(boxes) - 1)]
        report.check(all(abs(channel - float(settings["sram_channel"])) <= 0.06 for channel in channels),
                     "memory channels " + ", ".join(f"{channel:.2f}" for channel in channels) + " um")

    halo = float(settings["macro_halo"])
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    report.check(not any(overlaps(row, keepout) for row in placed.rows for keepout in keepouts),
                 f"no rows within the {halo} um memory halos")
    intruders = [name for name, component in placed.components.items()
                 if component[0] != sram and component[1] != "UNPLACED"
                 and any(overlaps(box_of(component, sizes), keepout) for keepout in keepouts)]
    report.check(not intruders, f"no cell within the memory halos{': ' + unescape(intruders[0]) if intruders else ''}")


def check_top_floorplan(report, settings, placed, sizes):
    check_outline(report, settings, placed, ["die_width", "die_height"])
    core = core_box(placed, float(settings["core_margin"]))
    master = settings["partition_master"]
    partitions = {int(re.search(r"(\d+)$", name).group(1)): component
                  for name, component in placed.components.items() if component[0] == master}
    report.check(sorted(partitions) == list(range(8)), f"{len(partitions)} partitions of {master}")
    if len(partitions) != 8:
        return (core[0], core[2])
    boxes = {index: box_of(component, sizes) for index, component in partitions.items()}
    west = [index for index in range(4) if partitions[index][4] == "N" and abs(boxes[index][0] - core[0]) < 0.001]
    east = [index for index in range(4, 8) if partitions[index][4] == "FN" and abs(boxes[index][2] - core[2]) < 0.001]
    report.check(len(west) == 4, "groups 0 to 3 in R0 on the west edge")
    report.check(len(east) == 4, "groups 4 to 7 in MY on the east edge")
    report.check(all(abs(boxes[row][1] - boxes[row + 4][1]) < 0.001 for row in range(4)),
                 "groups r and r+4 side by side in row r")
    report.check(all(boxes[row][1] < boxes[row + 1][1] for row in range(3)), "rows from bottom to top")
    gaps = [boxes[row + 1][1] - boxes[row][3] for row in range(3)]
    limit = float(settings["partition_channel"])
    report.check(all(abs(gap - limit) < 0.0005 and gap <= 10.0 for gap in gaps),
                 "channels " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, frozen {limit:.3f}")
    spine = (boxes[0][2], boxes[4][0])
    report.check(abs(spine[1] - spine[0] - float(settings["spine_width"])) < 0.0005,
                 f"spine {spine[1] - spine[0]:.3f} um wide, frozen {float(settings['spine_width']):.3f}")
    columns = [(core[0], core[1], spine[0], core[3]), (spine[1], core[1], core[2], core[3])]
    intruders = [name for name, component in placed.components.items()
                 if component[0] != master and component[1] != "UNPLACED"
                 and any(overlaps(box_of(component, sizes), column) for column in columns)]
    report.check(not intruders, "no cell beside or between partitions"
                 + (f": {unescape(intruders[0])}" if intruders else ""))
    return spine


def check_pins(report, settings, placed, edge, spine=None):
    layers = settings["pin_layers"].strip("{}").split()
    x0, y0, x1, y1 = placed.die
    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(all(pin["x"] is not None for pin in signal.values()), f"{len(signal)} signal pins placed")
    report.check(all(pin["layer"] in layers for pin in signal.values()),
                 f"every signal pin on {' or '.join(layers)}")
    if edge == "right":
        off_edge = [name for name, pin in signal.items() if abs(pin["x"] - x1) > 0.2]
        report.check(not off_edge, f"every signal pin on the east edge{': ' + off_edge[0] if off_edge else ''}")
        clock = signal.get("clk")
        report.check(clock is not None and abs(clock["y"] - (y0 + y1) / 2) < 1.0, "clock pin at the middle of the edge")
    else:
        off_edge = [name for name, pin in signal.items()
                    if min(abs(pin["y"] - y0), abs(pin["y"] - y1)) > 0.2 or not spine[0] <= pin["x"] <= spine[1]]
        report.check(not off_edge, f"every signal pin at an end of the spine{': ' + off_edge[0] if off_edge else ''}")


def check_layers(report, settings, limits, placed):
    top = limits.get("routing", {}).get("top_layer")
    supply_top = limits.get("routing", {}).get("top_supply_layer")
    highest = settings["signal_layers"].split("-")[1]
    report.check(top is not None and LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top),
                 f"signal routing up to {highest}, limit {top}")
    pins = {pin["layer"] for pin in placed.pins.values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    report.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top) for layer in pins),
                 f"signal pins on {' '.join(sorted(pins))}, limit {top}")
    supply = settings.get("supply_pin_layer")
    if supply:
        report.check(LAYER_ORDER.index(supply) <= LAYER_ORDER.index(supply_top),
                     f"supply pins on {supply}, limit {supply_top}")


def behind_buffers(placed, pin_nets, net):
    """Loads and ports of a net, seen through buffers and inverters."""
    loads = []
    ports = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for component, pin in placed.nets.get(current, []):
            if component == "PIN":
                ports.append(pin)
            elif pin == "A" and re.match(r"(BUF|INV|HB)", placed.components.get(component, ("",))[0]):
                if (component, "Y") in pin_nets:
                    pending.append(pin_nets[(component, "Y")])
            else:
                loads.append((component, pin))
    return loads, ports


def check_chains(report, settings, placed):
    pin_nets = {}
    for net, terms in placed.nets.items():
        for component, pin in terms:
            pin_nets[(component, pin)] = net
    port_nets = {name: pin["net"] for name, pin in placed.pins.items()}
    scan_flops = {name for name, component in placed.components.items() if component[0].startswith("SDF")}
    plain_flops = [name for name, component in placed.components.items() if re.match(r"DFF[HL]Q", component[0])]
    report.check(not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    maximum = int(settings["scan_chain_max"])
    synchronizers = settings["sync_first_stages"].strip("{}").split()
    seen = set()
    plans = re.findall(r"\{(\w+)\s+(\d+)\s+(\d+)\}", settings["scan_chain_plan"])
    chains = 0
    for clock, count, first in plans:
        for bit in range(int(first), int(first) + int(count)):
            net = port_nets.get(f"{settings['scan_in_port']}[{bit}]")
            order = []
            reached = False
            while net is not None:
                loads, ports = behind_buffers(placed, pin_nets, net)
                loads = [component for component, pin in loads if pin == "SI" and component in scan_flops]
                if f"{settings['scan_out_port']}[{bit}]" in ports:
                    reached = not loads
                if len(loads) != 1:
                    break
                order.append(loads[0])
                net = pin_nets.get((loads[0], "QN"))
            last = unescape(order[-1]) if order else ""
            on_sync = any(fnmatch.fnmatchcase(last, pattern) for pattern in synchronizers)
            report.check(reached and 0 < len(order) <= maximum and not on_sync,
                         f"chain {bit} on {clock}: {len(order)} flops, ends at scan out: {reached}, last {last}")
            seen.update(order)
            chains += 1
    missing = scan_flops - seen
    report.check(not missing, f"{chains} chains hold every scan flop"
                 + (f", {len(missing)} left such as {unescape(next(iter(missing)))}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    args = parser.parse_args()

    for path in [args.settings, args.limits, args.floorplan, args.placed] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing input {path}")
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef")) + args.lef
    sizes = read_sizes(lefs)
    print(f"check_floorplan: reading {args.floorplan} and {args.placed}")
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    report = Report()
    if settings.get("port_edge") == "right":
        check_partition_floorplan(report, settings, floorplan, placed, sizes)
        check_pins(report, settings, placed, "right")
    else:
        spine = check_top_floorplan(report, settings, placed, sizes)
        check_pins(report, settings, placed, "spine", spine)
    check_layers(report, settings, limits, placed)
    check_chains(report, settings, placed)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
