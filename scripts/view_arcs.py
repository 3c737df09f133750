#!/usr/bin/env python3
"""Clock-tree arcs of the timing views against the clock insertion table"""

import argparse
import bisect
import os
import re
import statistics
import sys

LEVELS = ("zpr_group", "zpr")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CLOCKS = {"zpr_group": ("clk",), "zpr": ("clk", "pclk")}
TOLERANCE = 2.0
SETTING = re.compile(r"^\s*set\s+(\S+)\s+(\S+)\s*$")
TREE_FIGURES = {"slow": "partition_clock_insertion", "fast": "partition_clock_insertion_fast"}


def say(text):
    print(f"view arcs: {text}", flush=True)


class Problems(list):
    def add(self, text):
        self.append(text)
        say(f"FAIL {text}")


def read_templates(text):
    """Give {template: [index values]} of one-variable transition templates."""
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if variable and index and "variable_2" not in body:
            templates[match.group(1)] = (variable.group(1), [float(v) for v in index.group(1).split(",")])
    return templates


def block(text, opening):
    """Give the text inside the braces that open at text[opening]."""
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    return text[opening + 1:]


def read_arcs(path, clock, problems):
    """Give {(min|max, rise|fall): (index, values)} of a clock pin's clock-tree arcs."""
    if not os.path.isfile(path):
        problems.add(f"{path} is missing")
        return {}
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    start = re.search(rf'pin\("{clock}"\)\s*\{{', text)
    if not start:
        problems.add(f"{path}: no pin {clock}")
        return {}
    body = block(text, start.end() - 1)
    arcs = {}
    for opening in re.finditer(r"timing\(\)\s*\{", body):
        group = block(body, opening.end() - 1)
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group)
        if not kind:
            continue
        for edge in ("rise", "fall"):
            table = re.search(rf'cell_{edge}\((\w+)\)\s*\{{\s*values\("([^"]*)"\)', group)
            if not table:
                continue
            template = templates.get(table.group(1))
            values = [float(v) for v in table.group(2).split(",")]
            if template is None or template[0] != "input_net_transition" or len(template[1]) != len(values):
                problems.add(f"{path}: {clock} {kind.group(1)} {edge} arc has an unreadable template {table.group(1)}")
                continue
            arcs[(kind.group(1), edge)] = (template[1], values)
    for key in (("min", "rise"), ("min", "fall"), ("max", "rise"), ("max", "fall")):
        if key not in arcs:
            problems.add(f"{path}: {clock} has no {key[0]}_clock_tree_path {key[1]} arc")
    return arcs


def lookup(table, slew):
    """Interpolate a transition-indexed table, linearly and beyond its ends too."""
    index, values = table
    position = min(max(bisect.bisect_right(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


def read_insertion(path, problems):
    """Give {clock: {sinks: (count, min, mean, max)}} of an insertion report."""
    rows = {}
    if not os.path.isfile(path):
        problems.add(f"{path} is missing")
        return rows
    verdict = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] in ("clk", "pclk") and fields[2].isdigit():
                rows.setdefault(fields[0], {})[fields[1]] = (int(fields[2]),) + tuple(
                    None if v == "-" else float(v) for v in fields[3:])
            elif fields[:1] == ["verdict"]:
                verdict = fields[1] if len(fields) > 1 else None
    if verdict != "PASS":
        problems.add(f"{path}: verdict {verdict or 'missing'}")
    return rows


def read_sinks(path, level, corner, tag, problems):
    """Give the pin slews and {clock: [(kind, pin, figures)]} of a sink list."""
    slews = {}
    sinks = {}
    header = {}
    ended = False
    if not os.path.isfile(path):
        problems.add(f"{path} is missing")
        return slews, sinks
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1] in ("level", "corner"):
                    header[fields[1]] = " ".join(fields[2:])
                elif fields[1] == "pin_slew":
                    slews[fields[2]] = float(fields[3])
                continue
            if fields == ["end"]:
                ended = True
                continue
            if len(fields) != 9 or fields[1] not in ("flop", "sram", "partition"):
                problems.add(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            sinks.setdefault(fields[0], []).append((fields[1], fields[2], [float(v) for v in fields[3:]]))
    if header.get("level") != level or header.get("corner") != f"{corner} ({tag})":
        problems.add(f"{path}: made for {header.get('level')} {header.get('corner')}, not {level} {corner} ({tag})")
    if not ended:
        problems.add(f"{path}: ends early")
    return slews, sinks


def setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line)
            if match and match.group(1) == name:
                return float(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arcs", required=True, help="folder of the sink lists, LEVEL/CORNER/sinks.txt")
    parser.add_argument("--insertion", required=True, help="folder of the insertion reports, SCOPE/CORNER/insertion.rpt")
    parser.add_argument("--group-views", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--settings", required=True, help="the top's layout settings, for the tree's figures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    problems = Problems()
    rows = []
    balance = {}
    group_inside = {}
    views = {"zpr_group": args.group_views, "zpr": args.top_views}

    for corner, tag in CORNERS:
        group_arcs = read_arcs(os.path.join(args.group_views, f"zpr_group_{corner}.lib"), "clk", problems)
        for level in LEVELS:
            slews, sinks = read_sinks(os.path.join(args.arcs, level, corner, "sinks.txt"), level, corner, tag, problems)
            insertion = read_insertion(os.path.join(args.insertion, level, corner, "insertion.rpt"), problems)
            for clock in CLOCKS[level]:
                arcs = read_arcs(os.path.join(views[level], f"{level}_{corner}.lib"), clock, problems)
                entries = sinks.get(clock, [])
                table = insertion.get(clock, {})
                if clock not in slews or not entries or "registers" not in table or "port_drive" not in table:
                    problems.add(f"{level} {corner} {clock}: no slew, sinks or insertion figures")
                    continue
                if len(arcs) < 4 or (any(kind == "partition" for kind, _, _ in entries) and len(group_arcs) < 4):
                    continue
                slew = slews[clock]

                # Each sink as the writer counts it: a partition adds its own arc at the pin's slew.
                flops_mid = [(f[0] + f[1]) / 2 for kind, _, f in entries if kind == "flop"]
                flops_mid_underated = [(f[4] + f[5]) / 2 for kind, _, f in entries if kind == "flop"]
                flops_early = [f[4] for kind, _, f in entries if kind == "flop"]
                flops_late = [f[5] for kind, _, f in entries if kind == "flop"]
                early = []
                late = []
                for kind, _, f in entries:
                    if kind == "partition":
                        early.append(f[4] + lookup(group_arcs[("min", "rise")], f[2]))
                        late.append(f[5] + lookup(group_arcs[("max", "rise")], f[3]))
                    else:
                        early.append(f[4])
                        late.append(f[5])

                count, low, mean, high = table["registers"]
                drive = table["port_drive"][2]
                arc_low = lookup(arcs[("min", "rise")], slew)
                arc_high = lookup(arcs[("max", "rise")], slew)
                terms_low = {
                    "driver": -drive,
                    "slew": min(flops_mid) - (low - drive),
                    "derate": min(flops_mid_underated) - min(flops_mid),
                    "edge": min(flops_early) - min(flops_mid_underated),
                    "sinks": min(early) - min(flops_early),
                }
                terms_high = {
                    "driver": -drive,
                    "slew": max(flops_mid) - (high - drive),
                    "derate": max(flops_mid_underated) - max(flops_mid),
                    "edge": max(flops_late) - max(flops_mid_underated),
                    "sinks": max(late) - max(flops_late),
                }
                residual_low = arc_low - min(early)
                residual_high = arc_high - max(late)
                for bound, arc, figure, terms, residual in (("min", arc_low, low, terms_low, residual_low),
                                                             ("max", arc_high, high, terms_high, residual_high)):
                    rows.append((level, corner, clock, bound, slew, arc, figure, terms, residual))
                    if abs(residual) > TOLERANCE:
                        problems.add(f"{level} {corner} {clock} {bound} arc {arc:.1f} ps differs from its sinks by "
                                     f"{residual:+.1f} ps, over {TOLERANCE} ps")

                # The figure to balance the block by: its flip-flops' mean insertion, without derates.
                if level == "zpr_group" and clock == "clk":
                    group_inside[corner] = (statistics.mean(flops_mid_underated), len(flops_mid_underated))
                    balance[(level, corner, clock)] = (statistics.mean(flops_mid_underated), len(flops_mid_underated), slew, mean)
                elif level == "zpr" and clock == "clk" and corner in group_inside:
                    inside, inside_count = group_inside[corner]
                    pins = [(f[0] + f[1]) / 2 - (f[0] - f[4]) / 2 - (f[1] - f[5]) / 2 for kind, _, f in entries if kind == "partition"]
                    total = sum(flops_mid_underated) + sum(pin + inside for pin in pins) * inside_count
                    number = len(flops_mid_underated) + len(pins) * inside_count
                    balance[(level, corner, clock)] = (total / number, number, slew, mean)
                else:
                    balance[(level, corner, clock)] = (statistics.mean(flops_mid_underated), len(flops_mid_underated), slew, mean)

    # The top's tree takes the partition's insertion from the settings.
    for corner, name in TREE_FIGURES.items():
        figure = setting(args.settings, name)
        measured = group_inside.get(corner)
        if figure is None:
            problems.add(f"{args.settings} sets no {name}")
        elif measured is None:
            problems.add(f"no measured partition insertion at {corner} to compare with {name}")
        elif abs(figure - measured[0]) > TOLERANCE:
            problems.add(f"{name} = {figure:.1f} ps in the settings, but the partition's flip-flops measure "
                         f"{measured[0]:.1f} ps at {corner}")
        else:
            say(f"{name} = {figure:.1f} ps matches the measured {measured[0]:.1f} ps at {corner}")

    verdict = "FAIL" if problems else "PASS"
    write_text(args.out, rows, balance, problems, verdict, args.label)
    write_rst(args.rst, rows, balance, args.label)
    say(f"{verdict}, {len(rows)} arcs compared, largest residual "
        f"{max((abs(row[8]) for row in rows), default=0.0):.1f} ps against {TOLERANCE} ps")
    sys.exit(0 if verdict == "PASS" else 1)


TERMS = ("driver", "slew", "derate", "edge", "sinks")


def write_text(path, rows, balance, problems, verdict, label):
    with open(path, "w") as handle:
        handle.write("# Clock-tree arcs of the timing views against the clock insertion table, generated by\n")
        handle.write(f"# scripts/view_arcs.py from {label}\n")
        handle.write("# arc: the view's rising min or max clock_tree_path at the slew the clock pin sees, ps.\n")
        handle.write("# table: the insertion table's min or max over the flip-flops (mean of early and late, with\n")
        handle.write("# derates and the port's driving cell). Terms: driver, the driving cell's delay taken off; slew,\n")
        handle.write("# the pin's slew in its place; derate, the derates taken off; edge, the early (min) or late (max)\n")
        handle.write("# arrival in place of their mean, which differ by the pins' min and max capacitance; sinks, memories\n")
        handle.write("# and, at the top, the partitions' registers behind their views' arcs. residual: arc less table\n")
        handle.write("# and terms.\n")
        handle.write(f"{'level':<10} {'corner':<8} {'clock':<5} {'bound':<5} {'slew':>6} {'arc':>7} {'table':>7} "
                     + " ".join(f"{term:>7}" for term in TERMS) + f" {'residual':>8}\n")
        for level, corner, clock, bound, slew, arc, figure, terms, residual in rows:
            handle.write(f"{level:<10} {corner:<8} {clock:<5} {bound:<5} {slew:6.1f} {arc:7.1f} {figure:7.1f} "
                         + " ".join(f"{terms[term]:+7.1f}" for term in TERMS) + f" {residual:+8.1f}\n")
        handle.write("# balance: the mean insertion of the flip-flops without derates or driver, at the pin's slew;\n")
        handle.write("# at the top, over both levels' flip-flops. table mean: the insertion table's mean, with both.\n")
        handle.write(f"{'level':<10} {'corner':<8} {'clock':<5} {'slew':>6} {'flops':>6} {'balance':>8} {'table mean':>10}\n")
        for (level, corner, clock), (figure, count, slew, mean) in balance.items():
            handle.write(f"{level:<10} {corner:<8} {clock:<5} {slew:6.1f} {count:6d} {figure:8.1f} {mean:10.1f}\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
        handle.write(f"verdict {verdict}\n")


def write_rst(path, rows, balance, label):
    with open(path, "w") as handle:
        handle.write(f".. Generated by scripts/view_arcs.py from {label}; do not edit.\n\n")
        handle.write(".. list-table:: Clock-tree arcs at the pin's slew against the insertion table, ps\n")
        handle.write("   :header-rows: 1\n\n")
        header = ["Level", "Corner", "Clock", "Bound", "Slew", "Arc", "Table"] + [t.capitalize() for t in TERMS] + ["Residual"]
        handle.write("   * - " + "\n     - ".join(header) + "\n")
        for level, corner, clock, bound, slew, arc, figure, terms, residual in rows:
            cells = [level, corner, clock, bound, f"{slew:.1f}", f"{arc:.1f}", f"{figure:.1f}"]
            cells += [f"{terms[term]:+.1f}" for term in TERMS] + [f"{residual:+.1f}"]
            handle.write("   * - " + "\n     - ".join(cells) + "\n")
        handle.write("\n.. list-table:: Figures to balance a block by: mean flip-flop insertion without derates or driver, ps\n")
        handle.write("   :header-rows: 1\n\n")
        handle.write("   * - Level\n     - Corner\n     - Clock\n     - Pin slew\n     - Flip-flops\n     - Balance by\n     - Table mean\n")
        for (level, corner, clock), (figure, count, slew, mean) in balance.items():
            handle.write(f"   * - {level}\n     - {corner}\n     - {clock}\n     - {slew:.1f}\n     - {count}\n"
                         f"     - {figure:.1f}\n     - {mean:.1f}\n")


if __name__ == "__main__":
    main()
