#!/usr/bin/env python3
"""Mutant equivalence after reset"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"mutant equivalence: FAIL: {message}")
    return 1


def run(command, log):
    print("mutant equivalence: " + " ".join(command[:2]) + " ...")
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            return 127


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True, help="module that holds the mutant")
    parser.add_argument("--file", required=True, help="its source file")
    parser.add_argument("--line", type=int, required=True, help="line of the mutant")
    parser.add_argument("--change", nargs=2, metavar=("TEXT", "MUTANT"), required=True,
                        help="text on that line and what the mutant makes of it")
    parser.add_argument("--package", action="append", default=[], help="package files, read first")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--reset", required=True, help="reset input, NAME=LEVEL")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--context", help="a module around the one mutated, which is then the top of both sides")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Write the mutated copy under its own module name. The checker refuses
    # paths through links, so work in the real folder.
    with open(args.file) as handle:
        lines = handle.read().split("\n")
    if not 1 <= args.line <= len(lines):
        return fail(f"{args.file} has no line {args.line}")
    text, mutant = args.change
    if lines[args.line - 1].count(text) != 1:
        return fail(f"line {args.line} of {args.file} does not hold '{text}' exactly once")
    lines[args.line - 1] = lines[args.line - 1].replace(text, mutant)
    mutated, renamed = re.subn(rf"\bmodule\s+{args.module}\b", f"module {args.module}_mutant", "\n".join(lines))
    if renamed != 1:
        return fail(f"module {args.module} is not declared once in {args.file}")
    work = os.path.realpath(args.out)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "in"))
    mutant_file = os.path.join(work, "in", f"{args.module}_mutant.sv")
    with open(mutant_file, "w") as handle:
        handle.write(mutated)
    print(f"mutant equivalence: {args.file}:{args.line}: '{text}' becomes '{mutant}'")

    # Put both in the same context, the mutated copy under its own name
    top = args.module
    reference_files = [os.path.realpath(args.file)]
    mutant_files = [mutant_file]
    if args.context:
        with open(args.context) as handle:
            context = handle.read()
        declared = re.findall(r"^module\s+(\w+)", context, re.M)
        if len(declared) != 1:
            return fail(f"{args.context} does not declare exactly one module")
        top = declared[0]
        context_mutant, placed = re.subn(rf"^(\s*){args.module}(\s+\w+\s*\()", rf"\g<1>{args.module}_mutant\g<2>",
                                         context, flags=re.M)
        if placed != 1:
            return fail(f"{args.context} does not place {args.module} exactly once")
        context_mutant = re.sub(rf"\bmodule\s+{top}\b", f"module {top}_mutant", context_mutant)
        context_mutant_file = os.path.join(work, "in", f"{top}_mutant.sv")
        with open(context_mutant_file, "w") as handle:
            handle.write(context_mutant)
        reference_files.append(os.path.realpath(args.context))
        mutant_files.append(context_mutant_file)
        print(f"mutant equivalence: in the context {top} of {args.context}")

    # reference from the RTL, netlist from the mutated copy
    packages = [os.path.realpath(path) for path in args.package]
    libs = [os.path.realpath(path) for path in args.lib]
    lib_options = [option for lib in libs for option in ("--lib", lib)]
    status = run(["gatesyn", "ref", "--top", top, *lib_options, "-o", os.path.join(work, "in", "ref.v"),
                  *packages, *reference_files], os.path.join(work, "ref.log"))
    if status != 0:
        return fail(f"the reference was not written, see {work}/ref.log")
    status = run(["gatesyn", "--top", f"{top}_mutant", *lib_options, "--threads", args.threads,
                  "--same-polarity", "-o", os.path.join(work, "in", "mutant.v"), *packages, *mutant_files],
                 os.path.join(work, "synth.log"))
    if status != 0:
        return fail(f"the mutated copy was not synthesized, see {work}/synth.log")

    # Compare with free registers from a reset of two clock ticks.
    name, _, level = args.reset.partition("=")
    lib_list = ", ".join(f"'{lib}'" for lib in libs)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(f"""input_paths:
  - ['in/ref.v']
  - ['in/mutant.v']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}_mutant'
liberty_files: [{lib_list}]
mode: reset
reset: {{{name}: {level}}}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['{args.clock}']
budget_wall_s: 600
threads: {args.threads}
report_json: 'report.json'
log_file: 'equiv.log'
""")
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    except OSError as error:
        return fail(f"the checker does not run: {error}")
    with open(os.path.join(work, "equiv.out"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdict = re.findall(r"Verdict: (.*)", result.stdout + result.stderr)
    verdict = verdict[-1] if verdict else "none"
    print(f"mutant equivalence: exit {result.returncode}, verdict {verdict}")

    # exit 0 proves equivalence, exit 1 shows a difference; all else is no answer
    if result.returncode == 0:
        found = "equivalent"
    elif result.returncode == 1:
        found = "different"
    else:
        return fail(f"no answer (exit {result.returncode}), see {work}/equiv.out")
    if found != args.expect:
        return fail(f"the mutant is {found}, expected {args.expect}")
    print(f"mutant equivalence: PASS: the mutant is {found} after reset, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
