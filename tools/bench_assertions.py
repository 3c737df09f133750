#!/usr/bin/env python3
"""Bench runs with the RTL's assertions"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/icg_asap7.sv", "tb/models/logic_asap7.sv"]
ASSERTION_FAIL = re.compile(r"^ERROR: (\S+): \[ProcAssertFail\]", re.M)
ANY_ERROR = re.compile(r"^(ERROR|%Error|Error)\b", re.M)


def design_runs(paths):
    sources = []
    runs = []
    for path in paths:
        design = json.load(open(path))
        bench = design["bench"]
        for name in design["files"] + bench["files"]:
            if name not in sources:
                sources.append(name)
        for plusarg in bench["plusargs"]:
            if plusarg not in runs:
                runs.append(plusarg)
        top = bench["top"]
        timescale = bench["timescale"]
    package = [name for name in sources if name.endswith("_pkg.sv")]
    others = [name for name in sources if name not in package and name.startswith("rtl/")]
    benches = [name for name in sources if name not in package and name not in others]
    return package + others + MODELS + benches, runs, top, timescale


def simulate(plusarg, sources, top, timescale, threads, folder):
    name = plusarg.lstrip("+").replace("=", "_")
    log = os.path.join(folder, name + ".log")
    command = ["poppy", "sim", "--threads", str(threads)] + sources + [
        "--top", top, "--timescale", timescale, plusarg, "+period_ns=1.111"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    text = open(log).read()
    failed = sorted(set(ASSERTION_FAIL.findall(text)))
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if failed:
        problems.append("assertions failed at " + ", ".join(failed))
    elif ANY_ERROR.search(text):
        problems.append("error lines in the log")
    if "BENCH PASS" not in text:
        problems.append("no BENCH PASS")
    return plusarg, log, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True, help="design file of a level")
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sources, runs, top, timescale = design_runs(args.design)
    for path in sources:
        if not os.path.exists(path):
            print(f"bench assertions: FAIL, missing source {path}")
            return 1
    print(f"bench assertions: {len(runs)} runs, {args.jobs} at a time")

    # run each bench run once, the level's own runs merged
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, run, sources, top, timescale, args.threads, args.out) for run in runs]
        for future in futures:
            plusarg, log, problems = future.result()
            state = "FAIL " + "; ".join(problems) if problems else "pass"
            print(f"bench assertions: {plusarg}: {state} ({log})")
            results.append((plusarg, problems))

    # write the report
    failed = [plusarg for plusarg, problems in results if problems]
    report = os.path.join(args.out, "bench_assertions.rpt")
    with open(report, "w") as handle:
        for plusarg, problems in results:
            handle.write(f"{plusarg:28s} {'; '.join(problems) if problems else 'pass'}\n")
    if failed or not results:
        print(f"bench assertions: FAIL, {len(failed)} of {len(results)} runs")
        return 1
    print(f"bench assertions: PASS, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
