#!/usr/bin/env python3
"""Partition port budgets"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")
SIDES = {"setup": "max", "hold": "min"}
FIELDS = {"budget": 9, "unbudgeted": 4, "arrival": 6, "unread": 5, "check": 10}
VERDICT = re.compile(
    r"^verdict\s+port budgets: (\S+) (\S+) (PASS|FAIL), (\d+) checks, (\d+) over budget, (\d+) problems, "
    r"least margin (\S+) ps \((.*)\)$")
# The reports round figures and margins to 0.1 ps each, so a margin worked
# out again from them can differ by up to 0.1 ps.
TOLERANCE = 0.11


def say(text):
    print(f"port budgets: {text}", flush=True)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{what}: '{text}' is not a number") from None


def margin_of(direction, check, figure, budget):
    # An output's min delay is minus the hold time that the outside asks for.
    if check == "hold":
        return figure - budget if direction == "in" else -budget - figure
    return budget - figure


def read_report(path, mode, corner, contexts):
    """Read one session's report; give its records and the problems found."""
    problems = []
    report = {"budgets": {}, "free": {}, "arrivals": {}, "unread": [], "checks": {}, "definitions": [],
              "verdict": None}
    in_definitions = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if not line.strip():
            in_definitions = False
            continue
        if line.startswith("#"):
            if line.strip() == "#":
                in_definitions = True
            elif in_definitions:
                report["definitions"].append(line)
            continue
        tokens = line.split()
        keyword = tokens[0]
        try:
            if keyword in FIELDS:
                if len(tokens) != FIELDS[keyword]:
                    raise ValueError(f"{len(tokens)} fields, not {FIELDS[keyword]}")
                if keyword == "budget":
                    group, direction, ports, clock, period, maximum, minimum, patterns = tokens[1:]
                    if group in report["budgets"]:
                        raise ValueError(f"group {group} twice")
                    entry = {"direction": direction, "ports": int(ports), "clock": clock,
                             "period": number(period, "period"), "patterns": patterns,
                             "max": None if maximum == "-" else number(maximum, "max"),
                             "min": None if minimum == "-" else number(minimum, "min")}
                    if direction not in ("in", "out") or entry["ports"] < 1 or entry["max"] is None or entry["min"] is None:
                        problems.append(f"{where}: group {group} has no port or no budget")
                    report["budgets"][group] = entry
                elif keyword == "unbudgeted":
                    port, direction, reason = tokens[1:]
                    if reason == "-":
                        problems.append(f"{where}: port {port} has no budget and is neither a clock nor held")
                    report["free"][port] = (direction, reason)
                elif keyword == "unread":
                    context, port, check, reason = tokens[1:]
                    if check not in CHECKS or reason not in ("open", "constant", "false", "none"):
                        raise ValueError(f"check {check} or reason {reason} unknown")
                    if reason == "none":
                        problems.append(f"{where}: {context}/{port} has no {check} figure")
                    report["unread"].append((context, port, check, reason))
                elif keyword == "arrival":
                    context, registers, mean, lowest, highest = tokens[1:]
                    report["arrivals"][context] = (int(registers), number(mean, "mean"),
                                                   number(lowest, "lowest"), number(highest, "highest"))
                else:
                    context, group, direction, check, figure, budget, margin, pin, point = tokens[1:]
                    key = (context, group, check)
                    if check not in CHECKS or key in report["checks"]:
                        raise ValueError(f"check {check} of {context} {group} unknown or twice")
                    report["checks"][key] = {"direction": direction, "figure": number(figure, "figure"),
                                             "budget": number(budget, "budget"), "margin": number(margin, "margin"),
                                             "pin": pin, "point": point}
            elif keyword == "problem" and len(tokens) > 1:
                problems.append(f"{where}: {line.split(None, 1)[1]}")
            elif keyword == "verdict":
                match = VERDICT.match(line)
                if not match or report["verdict"] is not None:
                    raise ValueError("verdict unreadable or twice")
                if (match.group(1), match.group(2)) != (mode, corner):
                    raise ValueError(f"verdict of {match.group(1)} {match.group(2)}")
                report["verdict"] = match.group(3)
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            problems.append(f"{where}: unparsed line ({error}): {line.strip()}")

    # every context and group read, and the margins as the budgets give them
    if report["verdict"] is None:
        problems.append(f"{path}: no verdict")
    if not report["budgets"]:
        problems.append(f"{path}: no budget")
    if len(report["arrivals"]) != contexts:
        problems.append(f"{path}: {len(report['arrivals'])} contexts, not {contexts}")
    over = 0
    for context in report["arrivals"]:
        for group, budget in report["budgets"].items():
            for check in CHECKS:
                entry = report["checks"].get((context, group, check))
                if entry is None:
                    problems.append(f"{path}: no {check} figure for {context} {group}")
                    continue
                expected = budget[SIDES[check]]
                if entry["direction"] != budget["direction"] or expected is None or abs(entry["budget"] - expected) > 0.001:
                    problems.append(f"{path}: {context} {group} {check} compared with {entry['budget']}, "
                                    f"the budget is {expected}")
                    continue
                margin = margin_of(budget["direction"], check, entry["figure"], expected)
                if abs(margin - entry["margin"]) > TOLERANCE:
                    problems.append(f"{path}: {context} {group} {check} margin {entry['margin']}, figures give {margin:.1f}")
                entry["margin"] = margin
                if margin < 0:
                    over += 1
    extra = sorted(set(key[1] for key in report["checks"]) - set(report["budgets"]))
    if extra:
        problems.append(f"{path}: figures for groups without budget: {', '.join(extra)}")
    if report["verdict"] == "PASS" and (over or problems):
        problems.append(f"{path}: the session passed what this reading fails")
    if report["verdict"] == "FAIL" and not over and not problems:
        problems.append(f"{path}: the session failed with no figure over budget and no problem")
    report["over"] = over
    return report, problems


def budget_key(entry):
    return (entry["direction"], entry["ports"], entry["clock"], entry["patterns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing folder, with MODE/CORNER/budgets.rpt")
    parser.add_argument("--contexts", type=int, default=8, help="placed contexts of the partition")
    args = parser.parse_args()
    flat = Path(args.flat)

    # read the four sessions
    problems = []
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            path = flat / mode / corner / "budgets.rpt"
            if not path.is_file():
                problems.append(f"{path}: missing")
                continue
            report, found = read_report(path, mode, corner, args.contexts)
            reports[(mode, corner)] = report
            problems.extend(found)
            say(f"{mode} {corner}: {len(report['checks'])} figures, {report['over']} over budget, "
                f"{len(found)} problems, session verdict {report['verdict']}")

    # one budget per group and mode, one grouping of the ports in both modes
    table = {}
    free = None
    groups = None
    for (mode, corner), report in sorted(reports.items()):
        if groups is None:
            groups = list(report["budgets"])
        elif list(report["budgets"]) != groups:
            problems.append(f"{mode} {corner}: groups {' '.join(report['budgets'])}, not {' '.join(groups)}")
        if free is None:
            free = report["free"]
        elif report["free"].keys() != free.keys():
            problems.append(f"{mode} {corner}: ports without budget {' '.join(report['free'])}")
        for group, entry in report["budgets"].items():
            known = table.setdefault(group, {"shape": budget_key(entry)})
            if known["shape"] != budget_key(entry):
                problems.append(f"{mode} {corner}: group {group} differs in direction, ports or clock")
            figures = (entry["period"], entry["max"], entry["min"])
            if known.setdefault(mode, figures) != figures:
                problems.append(f"{mode} {corner}: group {group} budget {figures}, {known[mode]} at the other corner")
    groups = groups or []

    # budgets table
    lines = [
        f"# Generated by scripts/port_budgets.py from the flat timing reports in {flat}; do not edit.",
        "# Port budgets of zpr_group as the timer reads the partition's constraints. Each delay",
        "# counts from the mean clock arrival at the partition's registers; the share is of the",
        "# period of that clock in the mode.",
        "",
        f"{'group':<16} {'dir':<4} {'ports':>5}  {'ports matched':<44} {'clock':<6} "
        f"{'share max':>9} {'share min':>9} {'func max':>9} {'func min':>9} {'shift max':>9} {'shift min':>9}",
    ]
    for group in groups:
        entry = table[group]
        direction, ports, clock, patterns = entry["shape"]
        shares = []
        cells = []
        for mode in MODES:
            period, maximum, minimum = entry.get(mode, (None, None, None))
            if period:
                shares.append((100 * maximum / period, 100 * minimum / period))
            cells += [f"{maximum:9.2f}" if maximum is not None else f"{'-':>9}",
                      f"{minimum:9.2f}" if minimum is not None else f"{'-':>9}"]
        share_max = "/".join(sorted(set(f"{share[0]:.1f}%" for share in shares))) or "-"
        share_min = "/".join(sorted(set(f"{share[1]:.1f}%" for share in shares))) or "-"
        lines.append(f"{group:<16} {direction:<4} {ports:>5}  {patterns.replace(',', ' '):<44} {clock:<6} "
                     f"{share_max:>9} {share_min:>9} {' '.join(cells)}")
    lines.append("")
    lines.append(f"{'port':<16} {'dir':<4}  no budget")
    for port, (direction, reason) in sorted((free or {}).items()):
        kind, _, value = reason.partition(":")
        text = f"clock {value}" if kind == "clock" else f"held at {value} by case analysis" if kind == "case" else reason
        lines.append(f"{port:<16} {direction:<4}  {text}")
    (flat / "budgets_table.rpt").write_text("\n".join(lines) + "\n")
    say(f"wrote {flat / 'budgets_table.rpt'}")

    # worst context of each group at each mode and corner
    lines = [
        f"# Generated by scripts/port_budgets.py from the flat timing reports in {flat}; do not edit.",
        f"# Port budgets of zpr_group in its {args.contexts} placed contexts, from flat timing of both levels",
        "# with extracted parasitics. Each row gives the worst context of a port group, and 'over'",
        "# counts the contexts over budget. The session reports beside this file list every context.",
    ]
    definitions = next((report["definitions"] for report in reports.values() if report["definitions"]), [])
    lines += definitions
    total = 0
    over = 0
    for mode in MODES:
        for corner in CORNERS:
            report = reports.get((mode, corner))
            if report is None:
                continue
            lines += ["", f"{mode} at {corner} ({CORNER_NAMES[corner]})",
                      f"{'group':<16} {'dir':<4} {'check':<5} {'figure':>8} {'budget':>8} {'margin':>8}  "
                      f"{'context':<9} {'over':>4}  {'pin':<28} point"]
            for group in groups:
                for check in CHECKS:
                    entries = [(context, report["checks"][(context, group, check)]) for context in report["arrivals"]
                               if (context, group, check) in report["checks"]]
                    if not entries:
                        continue
                    total += len(entries)
                    count = sum(1 for _, entry in entries if entry["margin"] < 0)
                    over += count
                    context, entry = min(entries, key=lambda item: item[1]["margin"])
                    lines.append(f"{group:<16} {entry['direction']:<4} {check:<5} {entry['figure']:8.1f} "
                                 f"{entry['budget']:8.2f} {entry['margin']:8.1f}  {context:<9} {count:>4}  "
                                 f"{entry['pin']:<28} {entry['point']}")
    lines += ["", "Mean clock arrival M at the partition's registers, ps",
              f"{'context':<9} " + " ".join(f"{mode + ' ' + corner:>12}" for mode in MODES for corner in CORNERS)]
    contexts = sorted({context for report in reports.values() for context in report["arrivals"]},
                      key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for context in contexts:
        cells = []
        for mode in MODES:
            for corner in CORNERS:
                arrival = reports.get((mode, corner), {}).get("arrivals", {}).get(context)
                cells.append(f"{arrival[1]:12.1f}" if arrival else f"{'-':>12}")
        lines.append(f"{context:<9} " + " ".join(cells))
    unread = {}
    for (mode, corner), report in sorted(reports.items()):
        for context, port, check, reason in report["unread"]:
            unread.setdefault((mode, corner, port, check, reason), []).append(context)
    if unread:
        lines += ["", "Pins without a figure: open or constant at the top, or false there for the check"]
        lines += [f"  {mode} {corner}: {port} {check}, {reason}, in {' '.join(found)}"
                  for (mode, corner, port, check, reason), found in unread.items()]
    if problems:
        lines += ["", "Problems"] + [f"  {problem}" for problem in problems]
    verdict = "PASS" if not problems and not over and total else "FAIL"
    summary = (f"port budgets: {verdict}, {total} figures in {len(reports)} of {len(MODES) * len(CORNERS)} "
               f"reports, {over} over budget, {len(problems)} problems")
    lines += ["", summary]
    (flat / "budgets.rpt").write_text("\n".join(lines) + "\n")
    say(f"wrote {flat / 'budgets.rpt'}")
    for problem in problems:
        say(problem)
    print(summary, flush=True)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
