#!/usr/bin/env python3
"""Cell counts by unit."""

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
HOLD_CELL = re.compile(r"^hold\d+$")


def unit_of(name):
    # Instance names of a flat netlist begin with the path of their unit.
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        return "(spares)"
    match = re.match(r"([^./]+?)(?:[./])", name)
    if not match:
        return "(top)"
    return match.group(1)


def kind_of(master):
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if master.startswith("ICG"):
        return "clock_gates"
    if master.startswith(("BUF", "TIE", "HB")):
        return "buffers_ties"
    if VT_SUFFIX.search(master):
        return "logic"
    return "macros"


def hold_cells(text):
    """Count the hold repair's delay cells, and those on the way to a scan input."""
    pins = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        pins[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("Y", "QN", "Q"):
                loads[net].append((name, pin))
    holds = [name for name in pins if HOLD_CELL.match(name.lstrip("\\"))]

    def reaches_scan_input(name, seen):
        output = pins[name][1].get("Y")
        for load, pin in loads.get(output, []):
            if pin == "SI":
                return True
            if load in holds_set and load not in seen:
                seen.add(load)
                if reaches_scan_input(load, seen):
                    return True
        return False

    holds_set = set(holds)
    scan = sum(1 for name in holds if reaches_scan_input(name, {name}))
    return len(holds), scan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--by-unit-only", action="store_true")
    parser.add_argument("--max-slvt", type=float, help="fail when SLVT cells exceed this share, in percent")
    parser.add_argument("--hold-cells", action="store_true", help="count the hold repair's delay cells")
    parser.add_argument("--max-hold-cells", type=int, help="fail when the hold delay cells exceed this count")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Count instances of library cells by unit.
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    units = collections.defaultdict(collections.Counter)
    vts = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS or master in modules:
            continue
        # Leave out taps, fill and decap, which carry no function.
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        kind = kind_of(master)
        unit = unit_of(name)
        units[unit][kind] += 1
        units[unit]["cells"] += 1
        vt = VT_SUFFIX.search(master)
        if vt:
            vts[VT_NAMES[vt.group(1)]] += 1
    if not units:
        sys.exit(f"no cells found in {args.netlist}")

    # Print one row per unit and the totals.
    kinds = ["cells", "registers", "clock_gates", "buffers_ties", "macros"]
    print(f"{'unit':32s}" + "".join(f"{kind:>14s}" for kind in kinds))
    total = collections.Counter()
    for unit in sorted(units):
        total.update(units[unit])
        print(f"{unit:32s}" + "".join(f"{units[unit][kind]:14d}" for kind in kinds))
    print(f"{'total':32s}" + "".join(f"{total[kind]:14d}" for kind in kinds))
    print(f"logic cells (buffers and ties aside): {total['cells'] - total['buffers_ties']}")
    spares = units.get("(spares)", collections.Counter())["cells"]
    if spares:
        print(f"spare cells: {spares} ({100.0 * spares / total['cells']:.2f}% of the cells), "
              f"cells without spares: {total['cells'] - spares}")
    cells = sum(vts.values())
    print("threshold shares: " + ", ".join(f"{vt} {100.0 * vts[vt] / cells:.1f}%" for vt in ("LVT", "RVT", "SLVT")))

    # Count hold delay cells, and those that feed scan inputs.
    if args.hold_cells or args.max_hold_cells is not None:
        count, scan = hold_cells(text)
        print(f"hold delay cells: {count}, {scan} of them on the way to a scan input")
        if args.max_hold_cells is not None:
            verdict = "PASS" if count <= args.max_hold_cells else "FAIL"
            print(f"{verdict} hold delay cells {count}, goal at most {args.max_hold_cells}")
            if verdict == "FAIL":
                sys.exit(1)

    # Hold the SLVT share to its limit.
    if args.max_slvt is not None:
        share = 100.0 * vts["SLVT"] / cells
        verdict = "PASS" if share <= args.max_slvt else "FAIL"
        print(f"{verdict} SLVT share {share:.1f}% of {cells} cells, limit {args.max_slvt:.1f}%")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
