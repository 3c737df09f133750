#!/usr/bin/env python3
"""Power by unit and class"""

import argparse
import collections
import gzip
import json
import math
import pathlib
import re
import statistics
import sys
import tomllib

CLASSES = [
    "clock tree and gates",
    "register clock pins",
    "other sequential",
    "combinational",
    "hold delay cells",
    "leakage",
    "SRAMs",
    "partitions",
]
SHORT = {
    "clock tree and gates": "clock tree",
    "register clock pins": "reg clock",
    "other sequential": "other seq",
    "combinational": "combinational",
    "hold delay cells": "hold cells",
    "leakage": "leakage",
    "SRAMs": "SRAMs",
    "partitions": "partitions",
}

# Unit rules by instance name, first match wins
UNITS = {
    "zpr_group": [
        ("lanes", r"g_lane\["),
        ("coefficient generator", r"u_coef\."),
        ("fit unit", r"u_fit\."),
        ("bank logic", r"u_bank\."),
        ("fetch", r"u_fetch\."),
        ("group control", r"u_ctrl\."),
        ("group control", r"(reset_n|gate_en|state_shift\[\d+\])\$"),
    ],
    "zpr": [
        ("ingest", r"u_ingest\."),
        ("dispatcher", r"u_dispatch\."),
        ("crossbar", r"u_xbar\."),
        ("pairing unit", r"u_pair\."),
        ("registers", r"(u_regs|u_apb|u_rst_sync|u_preset_sync)\."),
    ],
}
UNIT_NOTES = {
    "zpr_group": [
        "group control holds u_ctrl and the group's own input registers (reset_n, gate_en, state_shift)",
    ],
    "zpr": [
        "registers holds u_regs, u_apb and the reset synchronizers u_rst_sync and u_preset_sync",
    ],
}
TREE_UNIT = {"zpr_group": "clock tree", "zpr": "top tree"}
PHYSICAL_UNIT = "physical and spare"
SRAM_UNIT = "SRAMs"
PARTITION_UNIT = "partitions"
FEEDTHROUGH_UNIT = "port feedthroughs"
PHYSICAL_NAME = re.compile(r"(FILLER|TAP|PHY|spare_)")
TREE_NAME = re.compile(r"(clkbuf_|clkload|trim_)")
HOLD_NAME = re.compile(r"hold\d+$")
CLOCK_SLEW_PS = 20.0
QUIET_MINIMUM = 3


def progress(message):
    print(f"power_report: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"power_report: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Liberty reading

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False
        self.clock_energy = {}
        self.energy_unit = None


def liberty_tokens(text):
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*\[\]\']+|[(){}:;,]')
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in pattern.findall(text):
        yield token


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= x)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(v) for v in text.replace('"', " ").replace(",", " ").split()]


def read_liberty(path, wanted, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = energy_unit(text)

    # Walk groups with a stack of (kind, name)
    stack = []
    tokens = list(liberty_tokens(text))
    i = 0
    cell = None
    pin = None
    power = None
    table = None
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            kind = stack.pop()[0] if stack else None
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
            elif kind == "internal_power" and power is not None and cell is not None:
                energies = [power[key] for key in ("rise_power", "fall_power") if key in power]
                if energies:
                    states = cell.clock_energy.setdefault(pin, {})
                    states[power["when"]] = states.get(power["when"], 0.0) + sum(energies) / 2.0
                power = None
            elif kind in ("rise_power", "fall_power"):
                table = None
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            argument = " ".join(t.strip('"') for t in tokens[i + 2:close] if t != ",")
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append((token, argument))
                if token == "cell":
                    cell = None
                    if argument in wanted:
                        cell = cells.setdefault(argument, Cell(argument))
                        cell.energy_unit = unit
                elif cell is not None and token in ("pin", "bus"):
                    pin = argument
                elif cell is not None and token in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.sequential = True
                elif cell is not None and token == "internal_power" and pin in cell.clock_pins:
                    power = {"when": ""}
                elif power is not None and token in ("rise_power", "fall_power"):
                    table = {"kind": token, "index": None}
                i = close + 2
                continue
            if table is not None and token in ("index_1", "values"):
                raw = " ".join(tokens[i + 2:close])
                if token == "index_1":
                    table["index"] = numbers(raw)
                else:
                    values = numbers(raw)
                    index = table["index"] or [CLOCK_SLEW_PS]
                    values = values[:len(index)]
                    power[table["kind"]] = interpolate(index, values, CLOCK_SLEW_PS)
            i = close + 1
            while i < len(tokens) and tokens[i] == ";":
                i += 1
            continue
        if i + 2 < len(tokens) and tokens[i + 1] == ":":
            value = tokens[i + 2].strip('"')
            if cell is not None:
                if token == "direction" and pin is not None:
                    cell.pins[pin] = value
                elif token == "clock" and value == "true" and pin is not None:
                    cell.clock_pins.append(pin)
                elif token == "function" and pin is not None:
                    cell.functions[pin] = value.replace(" ", "")
                elif token == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif token == "when" and power is not None:
                    power["when"] = value
            i += 3
            continue
        i += 1


def energy_unit(text):
    head = text[:20000]
    volts = re.search(r'voltage_unit\s*:\s*"1(m?)V"', head)
    amps = re.search(r'current_unit\s*:\s*"1(u|m)A"', head)
    time = re.search(r'time_unit\s*:\s*"1(p|n)s"', head)
    if not (volts and amps and time):
        return None
    scale = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}
    return scale[volts.group(1)] * scale[amps.group(1)] * scale[time.group(1)]


# Netlist reading

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.;]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = need(path).read_text()
    tokens = NETLIST_TOKEN.findall(text)
    instances = {}
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token in ("module", "wire", "input", "output", "inout"):
            while tokens[i] != ";":
                i += 1
            i += 1
            continue
        if token == "endmodule":
            i += 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not read")
        cell = token
        name = clean(tokens[i + 1])
        if tokens[i + 2] != "(":
            fail(f"{path}: cannot read the statement at {cell} {name}")
        pins = {}
        j = i + 3
        depth = 1
        pin = None
        while depth:
            t = tokens[j]
            if t == "(":
                depth += 1
            elif t == ")":
                depth -= 1
                if depth == 1:
                    pin = None
            elif t == "." and depth == 1:
                pin = tokens[j + 1]
                pins[pin] = []
                j += 1
            elif depth == 2 and pin is not None and t not in ("{", "}", ","):
                if "'" not in t:
                    pins[pin].append(clean(t))
            j += 1
        if tokens[j] != ";":
            fail(f"{path}: no ';' after instance {name}")
        instances[name] = (cell, pins)
        i = j + 1
    return instances


# Sign-off run inputs

def read_table(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [c for c in columns if c not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        where = [header.index(c) for c in columns]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [fields[k] for k in where]
                figures = [float(v) for v in values[2:]]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if not all(math.isfinite(v) for v in figures):
                fail(f"{path}:{number}: not a number in '{line.rstrip()}'")
            if abs(sum(figures[:3]) - figures[3]) > 1e-6 * abs(figures[3]) + 1e-15:
                fail(f"{path}:{number}: total_w is not the sum of the other columns")
            if values[0] in rows:
                fail(f"{path}:{number}: instance {values[0]} is listed twice")
            rows[values[0]] = (values[1], *figures)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    report = json.loads(need(path).read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path}: no power check")
    corner = None
    for item in power.get("items", []):
        found = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            corner = found.group(1)
    if corner is None:
        fail(f"{path}: the power check names no corner")
    return figures["power_mw"], figures["macro_power_mw"], corner


def read_activity(path):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with need(path).open() as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                density[name] = float(match.group(2))
    if not density:
        fail(f"{path}: no activity read")
    return density


def read_config(path, root):
    macros = []
    macro_mw = {}
    pending = [need(path)]
    while pending:
        current = pending.pop()
        data = tomllib.loads(current.read_text())
        included = data.get("include", [])
        if isinstance(included, str):
            included = [included]
        pending += [need(root / name) for name in included]
        macros += [entry["name"] for entry in data.get("macro", [])]
        macro_mw.update(data.get("power", {}).get("macro_mw", {}))
    return macros, macro_mw


def liberty_files(power_tcl, run):
    text = need(power_tcl).read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        fail(f"{power_tcl}: no Liberty list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))

    # The run names its own files by absolute path. Read them in the run
    # folder given, which may be a copy or a moved build.
    here = re.search(r'set ::so::here "([^"]+)"', text)
    if not here:
        return libraries
    recorded = pathlib.PurePath(here.group(1)).parent
    moved = []
    for library in libraries:
        try:
            moved.append(str(run / pathlib.PurePath(library).relative_to(recorded)))
        except ValueError:
            moved.append(library)
    return moved


# Report

def matrix_sum(matrix, name):
    return sum(value for (_, kind), value in matrix.items() if kind == name)


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power table by unit and class.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--table", help="per-instance table, default RUN/power/instances.tsv")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="the hardened block's run whose power_mw each instance counts with here")
    parser.add_argument("--block-counted", action="append", default=[], metavar="CELL=RUN",
                        help="the block's run whose power_mw the sign-off command counted, default the --block run")
    parser.add_argument("--block-other-corner", action="store_true",
                        help="accept a --block run at another corner than the level's")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    root = pathlib.Path(args.config).resolve().parent.parent
    table_path = pathlib.Path(args.table) if args.table else run / "power" / "instances.tsv"

    # Read the run
    progress(f"reading {table_path}")
    table = read_table(table_path)
    power_mw, macro_power_mw, corner = read_report(run / "report.json")
    progress(f"reading {run / 'activity' / 'activity.tcl'}")
    activity = read_activity(run / "activity" / "activity.tcl")
    macros, macro_mw = read_config(pathlib.Path(args.config), root)

    # Each block counts with one run's figure; the command may have counted another
    def block_runs(entries, option):
        runs = {}
        for entry in entries:
            cell, _, folder = entry.partition("=")
            if not cell or not folder:
                fail(f"{option} {entry}: give CELL=RUN")
            if cell in runs:
                fail(f"{option} names block {cell} twice")
            mw, block_macro_mw, block_corner = read_report(pathlib.Path(folder) / "report.json")
            runs[cell] = (mw, block_corner, folder, block_macro_mw)
        return runs

    used = block_runs(args.block, "--block")
    counted = block_runs(args.block_counted, "--block-counted")
    for cell in counted:
        if cell not in used:
            fail(f"--block-counted names {cell}, which no --block names")
    block_notes = []
    blocks = {}
    counted_mw = {}
    for cell, (mw, block_corner, folder, _) in sorted(used.items()):
        if block_corner != corner and not args.block_other_corner:
            fail(f"block {cell} was run at corner {block_corner}, the level at {corner}")
        blocks[cell] = mw
        counted_mw[cell], counted_corner, counted_folder, _ = counted.get(cell, used[cell])
        block_notes.append(f"  {cell} counts with {mw:.4f} mW, power_mw of {folder} (corner {block_corner})")
        if counted_folder != folder:
            block_notes.append(f"    the sign-off command counted it with {counted_mw[cell]:.4f} mW, power_mw of"
                               f" {counted_folder} (corner {counted_corner})")
        progress(f"block {cell} counts with {mw:.4f} mW of {folder}, the command counted"
                 f" {counted_mw[cell]:.4f} mW of {counted_folder}")

    # Read the cells that the table uses
    wanted = {row[0] for row in table.values()}
    cells = {}
    libraries = liberty_files(run / "power" / "power.tcl", run)
    for library in libraries:
        progress(f"reading {pathlib.Path(library).name}")
        read_liberty(need(library), wanted, cells)

    # Allow physical cells without Liberty, fill and taps, when they draw nothing
    for name, row in table.items():
        if row[0] not in cells:
            if not PHYSICAL_NAME.match(name) or any(row[1:]):
                fail(f"no Liberty for cell {row[0]} of instance {name}")
    for cell in wanted - set(cells):
        cells[cell] = Cell(cell)

    progress(f"reading {args.netlist}")
    instances = read_netlist(args.netlist)
    absent = [name for name in table if name not in instances]
    if absent:
        fail(f"{len(absent)} instances of the table are not in the netlist, first {absent[0]}")
    unlisted = [name for name in instances if name not in table]
    if unlisted:
        fail(f"{len(unlisted)} instances of the netlist are not in the table, first {unlisted[0]}")

    # Connect nets
    progress("connecting nets")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        library_cell = cells.get(cell)
        if library_cell is None:
            continue
        for pin, nets in pins.items():
            direction = library_cell.pins.get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} (instance {name})")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_buffer(name):
        library_cell = cells[instances[name][0]]
        outputs = [p for p, d in library_cell.pins.items() if d == "output"]
        inputs = [p for p, d in library_cell.pins.items() if d == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        function = library_cell.functions.get(outputs[0], "")
        return function.strip("()") in (inputs[0], "!" + inputs[0])

    def input_nets(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if cells[cell].pins[pin] == "input" for net in nets]

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if cells[cell].pins[pin] == "output" for net in nets]

    # Find clock nets back from every clock pin
    progress("tracing clock nets")
    clock_nets = set()
    work = []
    for name, (cell, pins) in instances.items():
        library_cell = cells.get(cell)
        if library_cell is None:
            continue
        for pin in library_cell.clock_pins:
            work += pins.get(pin, [])
    while work:
        net = work.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        library_cell = cells[instances[name][0]]
        if is_buffer(name):
            work += input_nets(name)
        elif library_cell.clock_gate:
            for pin in library_cell.clock_pins:
                work += instances[name][1].get(pin, [])

    tree = {name for name in instances if name in table and (TREE_NAME.match(name) or (
        is_buffer(name) and any(net in clock_nets for net in output_nets(name))))}

    # Place by name
    level = args.level
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
    tree_unit = TREE_UNIT[level]

    def unit_by_name(name):
        cell = table[name][0]
        if cell in blocks:
            return PARTITION_UNIT
        if cell in macros:
            return SRAM_UNIT
        if PHYSICAL_NAME.match(name) or cell.startswith("TIE"):
            return PHYSICAL_UNIT
        for unit, pattern in rules:
            if pattern.match(name):
                return unit
        return None

    named = {name: unit_by_name(name) for name in table}

    # Place tree cells by the units of their clock sinks
    sinks_memo = {}

    def sink_units(net, seen):
        if net in sinks_memo:
            return sinks_memo[net]
        found = set()
        for name, pin in loads.get(net, []):
            if name in seen:
                continue
            library_cell = cells[instances[name][0]]
            if name in tree or library_cell.clock_gate:
                seen.add(name)
                for out in output_nets(name):
                    found |= sink_units(out, seen)
            elif pin in library_cell.clock_pins:
                unit = named.get(name)
                found.add(tree_unit if unit in (None, PARTITION_UNIT, SRAM_UNIT) else unit)
        sinks_memo[net] = found
        return found

    units = {}
    for name in tree:
        found = set()
        for net in output_nets(name):
            found |= sink_units(net, {name})
        units[name] = found.pop() if len(found) == 1 else tree_unit
    for name in table:
        if name not in units and named[name] is not None:
            units[name] = named[name]

    # Place the rest by connectivity
    progress("placing repair, hold, port and remap cells")

    def upstream(name, seen):
        for net in input_nets(name):
            driver = drivers.get(net)
            if driver is None:
                continue
            source = driver[0]
            if source in seen:
                continue
            seen.add(source)
            unit = units.get(source) if source not in tree else None
            if unit in (PARTITION_UNIT, SRAM_UNIT, PHYSICAL_UNIT):
                continue
            if unit is not None:
                return unit
            if source not in tree:
                unit = upstream(source, seen)
                if unit is not None:
                    return unit
        return None

    def downstream(name):
        frontier = [name]
        seen = {name}
        while frontier:
            found = collections.Counter()
            following = []
            for current in frontier:
                for net in output_nets(current):
                    for load, _ in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = units.get(load) if load not in tree else None
                        if unit in (PARTITION_UNIT, SRAM_UNIT, PHYSICAL_UNIT, None):
                            if unit is None and load not in tree:
                                following.append(load)
                        else:
                            found[unit] += 1
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        return None

    # Find the ends of a cell's path
    def ends(name, forward):
        found = set()
        frontier = [name]
        seen = {name}
        while frontier:
            current = frontier.pop()
            nets = output_nets(current) if forward else input_nets(current)
            for net in nets:
                if forward:
                    others = [load for load, _ in loads.get(net, [])]
                else:
                    others = [drivers[net][0]] if net in drivers else []
                if not others:
                    found.add(f"port {net}")
                for other in others:
                    if other in seen:
                        continue
                    seen.add(other)
                    if units.get(other) is None:
                        frontier.append(other)
                    else:
                        found.add(other)
        return found

    def listed(found):
        if not found:
            return "nothing"
        return ", ".join(sorted(found)[:3]) + (" ..." if len(found) > 3 else "")

    def feedthrough(found):
        return all(end.startswith("port ") or table.get(end, ("",))[0] in blocks for end in found)


    # Place cells between ports and blocks alone as feedthroughs
    unplaced = []
    for name in sorted(table):
        if name in units:
            continue
        unit = upstream(name, {name}) or downstream(name)
        if unit is None and blocks and feedthrough(ends(name, False) | ends(name, True)):
            unit = FEEDTHROUGH_UNIT
        if unit is None:
            unplaced.append(name)
        else:
            units[name] = unit
    if unplaced:
        for name in unplaced[:20]:
            print(f"power_report: no unit for instance {name} ({table[name][0]}),"
                  f" from {listed(ends(name, False))} to {listed(ends(name, True))}", file=sys.stderr)
        fail(f"{len(unplaced)} instances land in no unit")

    # Take each flip-flop cell's energy per clock toggle from its quiet instances
    def clock_rate(name):
        rate = 0.0
        for pin in cells[instances[name][0]].clock_pins:
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
            rate += activity[f"{name}.{pin}"]
        return rate

    quiet = collections.defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in table.items():
        if cells[cell].sequential and units[name] != PHYSICAL_UNIT and switching == 0.0:
            rate = clock_rate(name)
            if rate > 0.0:
                quiet[cell].append(internal / rate)
    clock_energy = {}
    clock_source = {}
    for cell in sorted({row[0] for row in table.values() if cells[row[0]].sequential}):
        library_cell = cells[cell]
        states = [s for pin in library_cell.clock_pins for s in library_cell.clock_energy.get(pin, {}).values()]
        if states and library_cell.energy_unit is None:
            fail(f"no voltage, current or time unit in the Liberty of {cell}")
        liberty = sum(states) / len(states) * library_cell.energy_unit if states else 0.0
        if len(quiet[cell]) >= QUIET_MINIMUM:
            clock_energy[cell] = statistics.median(quiet[cell])
            ratio = f", {clock_energy[cell] / liberty:.2f} x Liberty" if liberty else ""
            clock_source[cell] = f"median of {len(quiet[cell])} quiet instances{ratio}"
        else:
            clock_energy[cell] = liberty
            clock_source[cell] = f"Liberty ({len(quiet[cell])} quiet instances)"

    # Split each instance into classes
    progress("splitting power into classes")
    matrix = collections.defaultdict(float)
    replaced = collections.Counter()
    capped = 0
    capped_mw = 0.0
    for name, (cell, internal, switching, leakage, total) in table.items():
        unit = units[name]
        library_cell = cells[cell]
        dynamic = (internal + switching) * 1e3
        if unit == PARTITION_UNIT:
            matrix[(unit, "partitions")] += blocks[cell] + total * 1e3
            replaced[cell] += 1
        elif unit == SRAM_UNIT:
            matrix[(unit, "SRAMs")] += total * 1e3 + float(macro_mw.get(cell, 0.0))
        elif cell in macros:
            fail(f"macro instance {name} ({cell}) has neither macro_mw nor a block run")
        elif name in tree or library_cell.clock_gate:
            matrix[(unit, "clock tree and gates")] += dynamic
            matrix[(unit, "leakage")] += leakage * 1e3
        elif library_cell.sequential:
            clock_mw = clock_rate(name) * clock_energy[cell] * 1e3
            if clock_mw > internal * 1e3:
                capped += 1
                capped_mw += clock_mw - internal * 1e3
                clock_mw = internal * 1e3
            matrix[(unit, "register clock pins")] += clock_mw
            matrix[(unit, "other sequential")] += dynamic - clock_mw
            matrix[(unit, "leakage")] += leakage * 1e3
        elif HOLD_NAME.match(name):
            matrix[(unit, "hold delay cells")] += dynamic
            matrix[(unit, "leakage")] += leakage * 1e3
        else:
            matrix[(unit, "combinational")] += dynamic
            matrix[(unit, "leakage")] += leakage * 1e3

    # Check the sums against the command's, with the blocks as it counted them
    total_mw = sum(matrix.values())
    macro_mw_sum = sum(v for (u, c), v in matrix.items() if c in ("SRAMs", "partitions"))
    exchange_mw = sum(replaced[cell] * (blocks[cell] - counted_mw[cell]) for cell in blocks)
    counts = collections.Counter(units.values())
    unit_order = [u for u, _ in UNITS[level]]
    unit_order = list(dict.fromkeys(unit_order + [SRAM_UNIT, tree_unit, FEEDTHROUGH_UNIT, PARTITION_UNIT, PHYSICAL_UNIT]))
    unit_order = [u for u in unit_order if counts[u]]
    class_order = [c for c in CLASSES if any(matrix.get((u, c), 0.0) for u in unit_order)
                   or c not in ("SRAMs", "partitions")]

    lines = []
    lines.append(f"Power of {level} by unit and class, corner {corner}, from {run}")
    lines.append("")
    lines.append("Rules")
    lines.append("  units by instance name: " + "; ".join(f"{u} = {p}" for u, p in UNITS[level]))
    for note in UNIT_NOTES[level]:
        lines.append(f"  {note}")
    lines.append(f"  {PHYSICAL_UNIT}: FILLER*, TAP*, PHY*, spare_* and tie cells; macros of the configuration: {SRAM_UNIT}"
                 + (f"; hardened blocks: {PARTITION_UNIT}" if blocks else ""))
    lines.append(f"  tree cells (clkbuf_*, clkload*, trim_*, and buffers and inverters on nets that reach a clock pin)"
                 f" and flat-named clock gates go to the one unit whose clock pins they reach, else to {tree_unit};"
                 f" clock pins of macros and blocks count as {tree_unit}")
    lines.append("  other flat-named cells follow their inputs upstream through buffers, inverters and other"
                 " unplaced cells to the first driver with a unit; from a port, a macro, a block or a tie cell they follow"
                 " their outputs downstream, breadth first, to the unit with most loads at the first depth that has one;"
                 f" cells whose paths run only between ports and blocks (scan chain port buffers) are {FEEDTHROUGH_UNIT}")
    lines.append("  classes: tree buffers and inverters and clock gates (internal + switching) are clock tree and gates;"
                 " hold delay cells are the instances named hold<N> by the hold repair; every logic cell's leakage is leakage")
    lines.append("  register clock pins: each flip-flop's clock toggle rate from the activity file times its cell's energy"
                 " per clock toggle, capped at the instance's internal power; the rest of a flip-flop is other sequential")
    lines.append("  energy per clock toggle: the median of internal power / clock toggle rate over the cell's quiet"
                 f" instances (output switching 0, so the clock pin is all their internal power) where there are {QUIET_MINIMUM}"
                 " or more, else the clock pin's Liberty internal energy, mean of rise and fall summed over the supply"
                 f" pins at {CLOCK_SLEW_PS:g} ps input slew, averaged over the when states")
    lines.append(f"    {capped} flip-flops capped at their internal power, {capped_mw:.4f} mW taken off the estimate")
    for cell in sorted(clock_energy):
        lines.append(f"    {cell}: {clock_energy[cell] * 1e15:.4f} fJ, {clock_source[cell]}")
    lines.append("  SRAMs: table power plus the configuration's macro_mw each; partitions: each block's power_mw from"
                 " the run named below")
    lines.extend(block_notes)
    lines.append("")

    width = max(len(u) for u in unit_order + ["total"]) + 2
    header = "unit".ljust(width) + "".join(f"{SHORT[c]:>15}" for c in class_order) + f"{'total':>12}{'cells':>9}"
    lines.append("Power in mW (columns: " + ", ".join(f"{SHORT[c]} = {c}" for c in class_order if SHORT[c] != c) + ")")
    lines.append(header)
    for unit in unit_order:
        row = [matrix.get((unit, c), 0.0) for c in class_order]
        lines.append(unit.ljust(width) + "".join(f"{v:15.4f}" for v in row) + f"{sum(row):12.4f}{counts[unit]:9d}")
    column = [sum(matrix.get((u, c), 0.0) for u in unit_order) for c in class_order]
    lines.append("total".ljust(width) + "".join(f"{v:15.4f}" for v in column) + f"{total_mw:12.4f}{len(table):9d}")
    lines.append("")

    logic_mw = power_mw - macro_power_mw
    lines.append(f"power_mw (report.json)          {power_mw:12.4f}")
    lines.append(f"macro_power_mw (report.json)    {macro_power_mw:12.4f}")
    lines.append(f"logic power                     {logic_mw:12.4f}")
    if blocks:
        lines.append(f"blocks' figures less counted    {exchange_mw:12.4f}  ("
                     + ", ".join(f"{replaced[c]} x ({blocks[c]:.4f} - {counted_mw[c]:.4f})" for c in sorted(blocks)) + ")")
        lines.append("  the two differences below are taken against the command's figures plus that line")
    lines.append(f"sum of classes                  {total_mw:12.4f}  (differs by {total_mw - exchange_mw - power_mw:+.6f})")
    lines.append(f"SRAMs and partitions            {macro_mw_sum:12.4f}  (differs by"
                 f" {macro_mw_sum - exchange_mw - macro_power_mw:+.6f})")
    lines.append(f"logic by classes                {total_mw - macro_mw_sum:12.4f}")
    if blocks:
        lines.append(f"total with the blocks above     {total_mw:12.4f}")
    lines.append("")

    # Split by kind, each block by its own table
    def kinds(rows):
        split = [0.0, 0.0, 0.0]
        for cell, internal, switching, leakage, _ in rows.values():
            if cell not in macros and cell not in blocks:
                split[0] += internal * 1e3
                split[1] += switching * 1e3
                split[2] += leakage * 1e3
        return split

    kind_rows = []
    own = kinds(table)
    own_srams = matrix_sum(matrix, "SRAMs")
    kind_rows.append((f"{level} own cells", own, own_srams))
    whole = list(own)
    whole_srams = own_srams
    for cell in sorted(blocks):
        _, _, folder, block_macro_mw = used[cell]
        block_table_path = pathlib.Path(folder) / "power" / "instances.tsv"
        progress(f"reading {block_table_path}")
        block = kinds(read_table(block_table_path))
        if abs(sum(block) + block_macro_mw - blocks[cell]) > 0.001:
            fail(f"{block_table_path}: logic {sum(block):.4f} mW and macros {block_macro_mw:.4f} mW"
                 f" do not add up to the block's power_mw {blocks[cell]:.4f} mW")
        kind_rows.append((f"{cell}, each of {replaced[cell]}", block, block_macro_mw))
        whole = [w + replaced[cell] * b for w, b in zip(whole, block)]
        whole_srams += replaced[cell] * block_macro_mw
    if blocks:
        kind_rows.append(("whole level", whole, whole_srams))
    if abs(sum(whole) + whole_srams - total_mw) > 0.001:
        fail(f"the split by kind adds up to {sum(whole) + whole_srams:.4f} mW against {total_mw:.4f} mW")
    lines.append("By kind in mW (logic cells' internal, switching and leakage power; SRAMs at table power plus"
                 " macro_mw, in a block its run's macro_power_mw)")
    lines.append(f"{'':28}{'internal':>12}{'switching':>12}{'leakage':>12}{'SRAMs':>12}{'total':>12}")
    for name, split, srams in kind_rows:
        lines.append(f"{name:28}" + "".join(f"{v:12.4f}" for v in split) + f"{srams:12.4f}{sum(split) + srams:12.4f}")
    lines.append("")

    lines.append("Largest logic shares")
    shares = sorted(((v, u, c) for (u, c), v in matrix.items() if c not in ("SRAMs", "partitions")), reverse=True)
    for value, unit, name in shares[:10]:
        lines.append(f"  {value:9.4f} mW  {100 * value / logic_mw:5.1f}%  {unit} / {name}")

    verdict = abs(total_mw - exchange_mw - power_mw) <= 0.001 and abs(macro_mw_sum - exchange_mw - macro_power_mw) <= 0.001
    lines.append("")
    lines.append("POWER REPORT " + ("PASS" if verdict else "FAIL"))

    report_path = pathlib.Path(args.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("unit\t" + "\t".join(class_order) + "\ttotal\tcells\n")
        for unit in unit_order:
            row = [matrix.get((unit, c), 0.0) for c in class_order]
            handle.write(unit + "\t" + "\t".join(f"{v:.6f}" for v in row) + f"\t{sum(row):.6f}\t{counts[unit]}\n")
    print("\n".join(lines))
    progress(f"wrote {report_path} and {args.tsv}")
    if not verdict:
        fail(f"the classes sum to {total_mw - exchange_mw:.4f} mW against power_mw {power_mw:.4f} mW"
             f" (macros {macro_mw_sum - exchange_mw:.4f} against {macro_power_mw:.4f}), with the blocks as counted")


if __name__ == "__main__":
    main()
