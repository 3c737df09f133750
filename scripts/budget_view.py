#!/usr/bin/env python3
"""Partition timing view held to the port budgets"""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Read the partition's constraints with the port delay commands recorded and
# every other command passed by, as the functional mode gives them.
RECORDER = r"""
set ::SIGNOFF_MODE func
proc unknown {args} { return "" }
proc get_ports {patterns} { return $patterns }
proc get_full_name {name} { return $name }
proc record {kind arguments} {
  set side ""
  set value ""
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -- $word {
      -max - -min { set side [string range $word 1 end] }
      -clock - -reference_pin { incr index }
      -setup - -hold { set side [string range $word 1 end] }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          set target $word
        }
      }
    }
    incr index
  }
  puts "record $kind $side $value [join $target { }]"
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }
proc set_clock_uncertainty {args} { record uncertainty $args }
proc create_clock {args} {
  set index [lsearch $args -period]
  puts "record period max [lindex $args [expr {$index + 1}]] [lindex $args end]"
}
source [lindex $argv 0]
"""

UNBUDGETED = {"clk", "scan_en", "scan_mode"}


def read_budgets(sdc):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(RECORDER)
        recorder = handle.name
    result = subprocess.run(["tclsh", recorder, str(sdc)], capture_output=True, text=True)
    Path(recorder).unlink()
    if result.returncode != 0:
        sys.exit(f"budget view: reading {sdc} failed:\n{result.stderr}")
    budgets = {"input": [], "output": [], "input_min": [], "output_min": []}
    uncertainty = None
    period = None
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "record":
            continue
        kind, side, value, patterns = words[1], words[2], words[3], words[4:]
        if kind in ("input", "output") and side == "max":
            budgets[kind].append((patterns, float(value)))
        elif kind in ("input", "output") and side == "min":
            budgets[f"{kind}_min"].append((patterns, float(value)))
        elif kind == "uncertainty" and side == "setup":
            uncertainty = float(value)
        elif kind == "period" and patterns == ["clk"]:
            period = float(value)
    if period is None or uncertainty is None or not budgets["input"] or not budgets["output"]:
        sys.exit(f"budget view: {sdc} gave no period, setup uncertainty or port budgets")
    return period, uncertainty, budgets


def budget_of(name, entries):
    found = None
    for patterns, value in entries:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            found = value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the partition's Liberty view")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup",
                        help="setup: raise the arcs of the slow view; hold: lower or raise those of the fast view")
    parser.add_argument("--report", required=True, help="the view session's report with the mean clock arrival")
    parser.add_argument("--sdc", required=True, help="the partition's constraints")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    match = re.search(r"mean register clock arrival (-?[\d.]+) ps", Path(args.report).read_text())
    if not match:
        sys.exit(f"budget view: no mean clock arrival in {args.report}")
    arrival = float(match.group(1))
    period, uncertainty, budgets = read_budgets(args.sdc)
    print(f"budget view: period {period} ps, setup uncertainty {uncertainty} ps, "
          f"mean register arrival {arrival} ps, {len(budgets['input'])} input and "
          f"{len(budgets['output'])} output budgets")

    # Raise each input's setup and each output's clock-to-output arcs to what
    # the budget leaves the partition, so that the top's repair holds its own
    # side of every port to the budget. For hold, lower each output's
    # clock-to-output arcs to the earliest change that its min budget allows,
    # and raise each input's hold arcs to the latest that its min budget asks.
    if args.check == "hold" and (not budgets["input_min"] or not budgets["output_min"]):
        sys.exit(f"budget view: {args.sdc} gives no min port budgets")
    lines = Path(args.view).read_text().splitlines()
    out = []
    name = None
    direction = None
    arc = None
    table = False
    raised = {"input": set(), "output": set()}
    missing = set()
    for line in lines:
        pin = re.match(r'\s*(?:pin|bus)\("([^"]+)"\)', line)
        if pin:
            name = re.sub(r"\[\d+\]$", "", pin.group(1))
        if re.match(r"\s*direction : (input|output);", line):
            direction = line.split(":")[1].strip(" ;")
        kind = re.match(r"\s*timing_type : (\w+);", line)
        if kind:
            arc = kind.group(1)
        if re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line):
            table = True
        elif re.match(r"\s*\w+\(", line) and "values(" not in line:
            table = False
        floor = None
        ceiling = None
        if table and ("values(" in line or line.lstrip().startswith('"')) and name not in UNBUDGETED:
            entries = None
            if args.check == "setup" and direction == "input" and arc == "setup_rising":
                entries = budgets["input"]
            elif args.check == "setup" and direction == "output" and arc == "rising_edge":
                entries = budgets["output"]
            elif args.check == "hold" and direction == "input" and arc == "hold_rising":
                entries = budgets["input_min"]
            elif args.check == "hold" and direction == "output" and arc == "rising_edge":
                entries = budgets["output_min"]
            if entries is not None:
                budget = budget_of(name, entries)
                if budget is None:
                    missing.add(name)
                elif args.check == "hold" and direction == "input":
                    floor = arrival + budget
                elif args.check == "hold":
                    ceiling = arrival - budget
                elif direction == "input":
                    floor = period - uncertainty - arrival - budget
                else:
                    floor = arrival + period - budget
        if floor is not None or ceiling is not None:
            def held(number):
                value = float(number.group(0))
                return f"{max(value, floor) if floor is not None else min(value, ceiling):g}"
            body = line.split("values(", 1)
            raised_numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", held, body[-1])
            line = (body[0] + "values(" + raised_numbers) if len(body) == 2 else raised_numbers
            raised[direction].add(name)
        if table and line.rstrip().endswith(");"):
            table = False
        out.append(line)
    if missing:
        sys.exit("budget view: ports without a budget: " + ", ".join(sorted(missing)))
    if not raised["input"] or not raised["output"]:
        sys.exit("budget view: no arc was held to a budget")

    held_arcs = ("input setup and output clock-to-output\n   arcs are raised to what each budget leaves "
                 "the partition" if args.check == "setup" else
                 "output clock-to-output\n   arcs are lowered to the earliest change that each min budget allows, "
                 "and input hold arcs\n   are raised to what each min budget asks")
    header = (f"/* Generated by scripts/budget_view.py from {Path(args.view).name} and the partition's port\n"
              f"   budgets, for the top's placement and repair only: {held_arcs}. Not a sign-off view. */")
    Path(args.output).write_text(header + "\n" + "\n".join(out) + "\n")
    print(f"budget view: held {len(raised['input'])} inputs and {len(raised['output'])} outputs "
          f"to their budgets in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
