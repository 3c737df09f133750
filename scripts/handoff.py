#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

KINDS = ("gds", "lef", "lib", "netlist", "spef", "sdc")
NOTES = "notes"
REPORT = "report"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: no commit to name: {error}", file=sys.stderr)
        return None
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        help="LEVEL KIND=PATH ..., notes=PATH or report:NAME=PATH")
    args = parser.parse_args()

    head = commit()
    if head is None:
        return 1

    # check every view before copying any
    levels = []
    missing = []
    for entry in args.level:
        name, pairs = entry[0], entry[1:]
        files = []
        for pair in pairs:
            kind, _, path = pair.partition("=")
            kind, _, title = kind.partition(":")
            if kind not in KINDS + (NOTES, REPORT) or not path or (kind == REPORT) != bool(title):
                print(f"handoff: unreadable view {pair} of {name}", file=sys.stderr)
                return 1
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(f"{name} {kind} {path}")
            files.append((kind, path, title))
        absent = set(KINDS) - {kind for kind, _, _ in files}
        missing.extend(f"{name} {kind} (not given)" for kind in sorted(absent))
        levels.append((name, files))
    if missing:
        print("handoff: missing views:\n  " + "\n  ".join(missing), file=sys.stderr)
        return 1

    # refuse a report older than the netlist or parasitics it was made from
    stale = []
    for name, files in levels:
        layout = [path for kind, path, _ in files if kind in ("netlist", "spef")]
        newest = max(os.path.getmtime(path) for path in layout)
        stale.extend(f"{name} {path}" for kind, path, _ in files
                     if kind == REPORT and os.path.getmtime(path) < newest)
    if stale:
        print("handoff: reports older than their level's netlist or SPEF:\n  " + "\n  ".join(stale),
              file=sys.stderr)
        return 1

    # copy each level's views and list them with their hashes
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    lines = [f"# Hand-off views of commit {head}", "# level kind file sha256"]
    for name, files in levels:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        for kind, path, title in files:
            renamed = {"gds": ".gds", "netlist": ".v", "spef": ".spef"}
            if kind == REPORT:
                base = os.path.join("reports", title)
            else:
                base = name + renamed[kind] if kind in renamed else os.path.basename(path)
            target = os.path.join(folder, base)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.exists(target):
                print(f"handoff: two views of {name} are named {base}", file=sys.stderr)
                return 1
            shutil.copyfile(path, target)
            lines.append(f"{name} {kind} {name}/{base} {sha256(target)}")
            print(f"handoff: {name} {kind} {path}")
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {len(lines) - 2} files in {args.out}, commit {head}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
