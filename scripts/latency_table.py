#!/usr/bin/env python3
"""Read latency table"""

import argparse
import re
import sys

GROUPS = 8
BANKS = 8
CHIRPS = ("up", "down")
HEADER = re.compile(r"^read latency in cycles, (up|down) chirp")
ROW = re.compile(r"^\s+bank (\d+):((?:\s+\S+)+)\s*$")


def say(text):
    print(f"latency: {text}", flush=True)


def read_tables(lines):
    tables = {}
    chirp = None
    for line in lines:
        header = HEADER.match(line)
        if header:
            chirp = header.group(1)
            if chirp in tables:
                raise ValueError(f"two {chirp}-chirp tables")
            tables[chirp] = {}
            continue
        row = ROW.match(line)
        if row and chirp is not None:
            bank = int(row.group(1))
            cells = row.group(2).split()
            if len(cells) != GROUPS:
                raise ValueError(f"{chirp} chirp, bank {bank}: {len(cells)} columns, not {GROUPS}")
            if not all(cell.isdigit() for cell in cells):
                raise ValueError(f"{chirp} chirp, bank {bank}: unread entries {' '.join(cells)}")
            if bank in tables[chirp]:
                raise ValueError(f"{chirp} chirp: bank {bank} twice")
            tables[chirp][bank] = [int(cell) for cell in cells]
            continue
        chirp = None
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench's latency run")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--max", type=int, required=True, help="largest latency allowed, in cycles")
    args = parser.parse_args()

    # read the bench's verdict and both tables
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    problems = []
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        problems.append("the bench run did not pass")
    try:
        tables = read_tables(lines)
    except ValueError as error:
        tables = {}
        problems.append(str(error))

    # check that every bank and group is present, within the bound and equal
    values = set()
    for chirp in CHIRPS:
        table = tables.get(chirp)
        if table is None:
            problems.append(f"no {chirp}-chirp table")
            continue
        missing = sorted(set(range(BANKS)) - set(table))
        if missing:
            problems.append(f"{chirp} chirp: no row for bank {', '.join(map(str, missing))}")
        for bank, row in sorted(table.items()):
            values.update(row)
            for group, value in enumerate(row):
                if value > args.max:
                    problems.append(f"{chirp} chirp, bank {bank}, group {group}: {value} cycles, more than {args.max}")
    if len(values) > 1:
        problems.append(f"latencies differ: {', '.join(map(str, sorted(values)))} cycles")

    # write the table
    with open(args.out, "w") as handle:
        handle.write("Bank read latency in clk cycles, from the bench's latency run\n")
        handle.write(f"source: {args.log}\n")
        for chirp in CHIRPS:
            handle.write(f"\n{chirp} chirp (rows are banks, columns groups 0 to {GROUPS - 1})\n")
            for bank, row in sorted(tables.get(chirp, {}).items()):
                handle.write(f"  bank {bank}: " + " ".join(f"{value:2d}" for value in row) + "\n")
        handle.write("\n" + ("\n".join(f"problem: {text}" for text in problems) if problems else
                             f"all {len(CHIRPS) * BANKS * GROUPS} entries equal {values.pop()} cycles, "
                             f"at most {args.max}") + "\n")

    for text in problems:
        say(text)
    if problems:
        say(f"FAIL, see {args.out}")
        return 1
    say(f"PASS, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
