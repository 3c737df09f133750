#!/usr/bin/env python3
"""Unit activity on the power workload"""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_report import UNITS, read_activity, read_table  # noqa: E402

ROOT_CLOCK = "clk"
GATE_CELL = re.compile(r"ICG")
SRAM_CELL = "fakeram_256x64"
INDEX = re.compile(r"\[\d+\]")


def progress(message):
    print(f"unit_activity: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"unit_activity: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_workload(path):
    if not path.is_file():
        fail(f"missing file {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    if not isinstance(figures.get("workload_ns"), (int, float)):
        fail(f"{path}: no figure workload_ns")
    run = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and found:
            run = found.group(1)
    if run is None:
        fail(f"{path}: the power check names no bench run")
    return figures["workload_ns"], run


def main():
    parser = argparse.ArgumentParser(description="Share of the workload's cycles in which each unit is clocked.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--run", required=True, help="the level's power run folder")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    workload_ns, bench_run = read_workload(run / "report.json")
    progress(f"reading {run / 'power' / 'instances.tsv'}")
    table = read_table(run / "power" / "instances.tsv")
    progress(f"reading {run / 'activity' / 'activity.tcl'}")
    activity = read_activity(run / "activity" / "activity.tcl")
    duty = {}
    with open(run / "activity" / "activity.tcl") as handle:
        for line in handle:
            found = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.rstrip("\n"))
            if found:
                duty[found.group(1).replace("\\", "")] = float(found.group(3))

    # Root clock toggles twice a cycle
    if ROOT_CLOCK not in activity:
        fail(f"no activity for the clock port {ROOT_CLOCK}")
    clock_rate = activity[ROOT_CLOCK]
    cycles = clock_rate * workload_ns * 1e-9 / 2.0
    period_ns = workload_ns / cycles

    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[args.level]]

    def unit_of(name):
        for unit, pattern in rules:
            if pattern.match(name):
                return unit
        return "outside the units"

    def pin_rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    # Registers, clock gates and SRAMs
    registers = collections.defaultdict(list)
    gates = collections.defaultdict(list)
    memories = []
    for name, (cell, *_) in sorted(table.items()):
        if cell == SRAM_CELL:
            memories.append((name, duty.get(f"{name}.ce_in"), duty.get(f"{name}.we_in")))
            if memories[-1][1] is None or memories[-1][2] is None:
                fail(f"no activity for the enables of {name}")
        elif GATE_CELL.match(cell):
            gates[(unit_of(name), INDEX.sub("[N]", name))].append(pin_rate(name, "GCLK") / clock_rate)
        elif f"{name}.CLK" in activity and not name.startswith("spare_"):
            registers[unit_of(name)].append(pin_rate(name, "CLK") / clock_rate)
    if not registers:
        fail("no registers found")

    lines = []
    lines.append(f"Unit activity of {args.level} on the bench run {bench_run}, from {run}")
    lines.append("")
    lines.append(f"workload {workload_ns:.3f} ns, {cycles:.0f} cycles of {ROOT_CLOCK} at {period_ns:.3f} ns")
    lines.append("clocked share: clock pin toggles over the clock port's, so the share of cycles in which a register"
                 " or a gate's output is clocked")
    lines.append("units by instance name as in the power report; spare flip-flops left out")
    lines.append("")

    # Units
    order = list(dict.fromkeys([unit for unit, _ in UNITS[args.level]] + ["outside the units"]))
    lines.append(f"{'unit':24}{'registers':>10}{'clocked share':>15}{'gates':>7}")
    for unit in order:
        if unit not in registers and not any(key[0] == unit for key in gates):
            continue
        shares = registers.get(unit, [])
        mean = sum(shares) / len(shares) if shares else 0.0
        count = sum(len(values) for key, values in gates.items() if key[0] == unit)
        lines.append(f"{unit:24}{len(shares):10d}{100 * mean:14.1f}%{count:7d}")
    lines.append("")

    # Gates
    lines.append(f"{'clock gate':64}{'count':>6}{'open share, mean':>18}{'min':>9}{'max':>9}")
    for (unit, name), values in sorted(gates.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        mean = sum(values) / len(values)
        lines.append(f"{name:64}{len(values):6d}{100 * mean:17.3f}%{100 * min(values):8.3f}%{100 * max(values):8.3f}%")
    lines.append("")

    # SRAMs
    if memories:
        lines.append(f"{'SRAM':40}{'selected share':>16}{'write share':>14}")
        for name, selected, written in memories:
            lines.append(f"{name:40}{100 * selected:15.2f}%{100 * written:13.2f}%")
        lines.append("")

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"wrote {report}")


if __name__ == "__main__":
    main()
