#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import math
import os
import re
import sys

KINDS = ["NAND2", "NOR2", "NAND3", "NOR3", "INV", "AOI22", "OAI22", "AO22", "XNOR2", "BUF", "SDFF"]
TIE_KIND = "TIELO"
SPARE_NAME = re.compile(r"^spare_(r\d+c\d+d?|ch\d+|gap\d+)_([A-Z0-9]+)_(\d+)$")
FLAVOUR = re.compile(r"_(L|R|SL)$")
NOT_PLACED = ("FILLER", "TAPCELL", "DECAP")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")
NAME = re.compile(r"^[A-Za-z_][\w\[\]\\.$/]*$")
BIN = 5.0
SECTIONS = ("COMPONENTS", "NETS")


def say(text):
    print(f"spare table: {text}", flush=True)


def is_flavour_of(master, expected):
    """True if the two masters differ only in their threshold flavour (_L, _R, _SL)."""
    return FLAVOUR.sub("", master) == FLAVOUR.sub("", expected)


# Tcl settings

def read_settings(path, problems):
    """Give the spare_* assignments of a settings file as raw values."""
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return None
    values = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^\s*set\s+(spare_\w+)\s*(.*)$", lines[index])
        if match:
            name, value = match.group(1), match.group(2)
            start = index
            while value.count("{") > value.count("}"):
                index += 1
                if index == len(lines):
                    problems.append(f"{path}:{start + 1}: {name} has unbalanced braces")
                    break
                value += " " + lines[index].strip()
            value = value.strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].strip()
            values[name] = value
        index += 1
    return values


def setting(settings, name, path, problems):
    if name not in settings:
        problems.append(f"{path}: no 'set {name}'")
        return None
    value = settings[name]
    if "$" in value or "[" in value:
        problems.append(f"{path}: {name} holds a substitution, which this script does not evaluate: {value}")
        return None
    return value


def cluster_contents(value, name, path, problems):
    """Give {kind: (master, count)} from a list of KIND master count."""
    words = value.split()
    if len(words) % 3 or "{" in value:
        problems.append(f"{path}: {name} is not a list of KIND master count: {value}")
        return {}
    contents = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if kind not in KINDS or not count.isdigit() or int(count) < 1 or kind in contents:
            problems.append(f"{path}: {name}: bad entry {kind} {master} {count}")
            continue
        contents[kind] = (master, int(count))

    # Fail on a kind left out, which would otherwise go unjudged.
    missing = [kind for kind in KINDS if kind not in contents]
    if missing:
        problems.append(f"{path}: {name} has no {', '.join(missing)}")
    return contents


# LEF

def read_lefs(paths, problems):
    """Give {master: {class, width, height, inputs, outputs}} from the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
            continue
        macro = None
        pin = None
        definitions = False
        for line in open(path):
            words = line.split()
            if not words:
                continue

            # Skip the property definitions, whose lines also begin with MACRO.
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif words == ["END", "PROPERTYDEFINITIONS"]:
                definitions = False
            elif definitions:
                continue
            elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"class": "", "width": None, "height": None, "inputs": [], "outputs": []}
                masters[words[1]] = macro
                macro_name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin[0]:
                name, direction, use = pin
                if use not in ("POWER", "GROUND"):
                    if direction == "INPUT":
                        macro["inputs"].append(name)
                    elif direction == "OUTPUT":
                        macro["outputs"].append(name)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                macro = None
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin = [words[1], "", "SIGNAL"]
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                pin[1] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                pin[2] = words[1]
            elif pin is None and words[0] == "CLASS" and len(words) > 1:
                macro["class"] = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
    return masters


# DEF

def parse_component(words):
    """Give (name, master, status, x, y, orient) from the words of one statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ValueError("not a component statement")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER", "FIRM"):
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS \
                    or not NUMBER.match(place[1]) or not NUMBER.match(place[2]):
                raise ValueError(f"bad placement after + {key}")
            status, x, y, orient = key, int(place[1]), int(place[2]), place[4]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        else:
            raise ValueError(f"unknown keyword '+ {key}'")
    if index != len(words) - 1:
        raise ValueError("statement ends inside a keyword")
    return name, master, status, x, y, orient


def parse_route(words, index):
    """Check the wiring from words[index] (a layer name); give the index after it."""
    while True:
        if not NAME.match(words[index]):
            raise ValueError(f"bad layer '{words[index]}'")
        index += 1
        if words[index] == "TAPER":
            index += 1
        elif words[index] in ("TAPERRULE", "STYLE"):
            index += 2
        points = 0
        after_point = False
        while words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                close = index + 1
                while close < len(words) and words[close] != ")":
                    close += 1
                inner = words[index + 1:close]
                if close == len(words) or len(inner) not in (2, 3) \
                        or not all(NUMBER.match(value) or value == "*" for value in inner):
                    raise ValueError("bad point in the wiring")
                points += 1
                after_point = True
                index = close + 1
            elif word == "RECT":
                box = words[index + 1:index + 7]
                if len(box) < 6 or box[0] != "(" or box[5] != ")" or not all(NUMBER.match(value) for value in box[1:5]):
                    raise ValueError("bad RECT in the wiring")
                index += 7
                after_point = False
            elif word == "VIRTUAL":
                point = words[index + 1:index + 5]
                if len(point) < 4 or point[0] != "(" or point[3] != ")":
                    raise ValueError("bad VIRTUAL point in the wiring")
                points += 1
                index += 5
                after_point = True
            elif word == "MASK" and NUMBER.match(words[index + 1]):
                index += 2
            elif after_point and NAME.match(word):
                index += 1
                if words[index] in ORIENTS:
                    index += 1
                after_point = False
            else:
                raise ValueError(f"unexpected '{word}' in the wiring")
        if points == 0:
            raise ValueError("wiring without a point")
        if words[index] != "NEW":
            return index
        index += 1


def parse_net(words):
    """Give (name, [(instance, pin)]) from the words of one statement."""
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise ValueError("not a net statement")
    name = words[1]
    pins = []
    index = 2
    while words[index] == "(":
        if words[index + 3] == ")":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            pins.append((words[index + 1], words[index + 2]))
            index += 6
        else:
            raise ValueError("bad connection")
    while words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        key = words[index + 1]
        if key in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ORIGINAL", "SHIELDNET"):
            index += 3
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_route(words, index + 2)
        else:
            raise ValueError(f"unknown keyword '+ {key}'")
    if index != len(words) - 1:
        raise ValueError("statement goes on after its end")
    return name, pins


def read_def(path, problems):
    """Read the rows, components and connections of a DEF file."""
    layout = {"design": None, "units": None, "rows": [], "components": {}, "pins": {}, "counts": {},
              "statements": {section: 0 for section in SECTIONS}}
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return layout
    seen = set()
    section = None
    statement = []
    broken = False
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "ROW" and len(words) >= 13 and words[6] == "DO" and words[10] == "STEP":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout["rows"].append((x, y, x + count * step))
                elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    seen.add(section)
                    layout["counts"][section] = int(words[1])
                continue

            # statements of the two sections, each from '-' to ';'
            if words == ["END", section]:
                if statement:
                    problems.append(f"{path}:{start}: statement not closed before END {section}")
                section = None
                statement = []
                continue
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "-":
                if statement and not broken:
                    problems.append(f"{path}:{start}: statement not closed")
                statement = []
                broken = False
                start = number
            elif not statement:
                problems.append(f"{path}:{number}: unparsed line in {section}: {line.strip()[:120]}")
                continue
            elif words[0] not in ("+", "(", "NEW"):
                problems.append(f"{path}:{number}: unparsed line in {section}: {line.strip()[:120]}")
                broken = True
            statement += words
            if statement[-1] != ";":
                continue

            # Count every statement, but report one with an unparsed line
            # only at that line.
            layout["statements"][section] += 1
            if broken:
                statement = []
                broken = False
                continue
            try:
                if section == "COMPONENTS":
                    name, master, status, x, y, orient = parse_component(statement)
                    if name in layout["components"]:
                        problems.append(f"{path}:{start}: component {name} listed twice")
                    layout["components"][name] = (master, status, x, y, orient)
                else:
                    name, pins = parse_net(statement)
                    for instance, pin in pins:
                        if instance.startswith("spare_"):
                            layout["pins"].setdefault(instance, {}).setdefault(pin, []).append(name)
            except (ValueError, IndexError) as error:
                problems.append(f"{path}:{start}-{number}: unparsed {section} statement ({error}): "
                                f"{' '.join(statement)[:120]}")
            statement = []
    if section is not None:
        problems.append(f"{path}: no END {section}")
    for name in SECTIONS:
        if name not in seen:
            problems.append(f"{path}: no {name} section")
    if layout["units"] is None:
        problems.append(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout["rows"]:
        problems.append(f"{path}: no ROW")
    for name in SECTIONS:
        count = layout["counts"].get(name)
        if count is not None and count != layout["statements"][name]:
            problems.append(f"{path}: {name} says {count}, {layout['statements'][name]} read")
    return layout


# geometry

def cluster_class(name):
    if name.startswith("ch"):
        return "channel"
    if name.startswith("gap"):
        return "gap"
    return "grid"


def cluster_order(name):
    match = re.match(r"^r(\d+)c(\d+)(d?)$", name)
    if match:
        return (0, int(match.group(1)), int(match.group(2)), match.group(3))
    classes = ("channel", "gap")
    return (1 + classes.index(cluster_class(name)), int(re.sub(r"^\D+", "", name)), 0, "")


def farthest(bins, spares):
    """Give (distance, cell, spare) for the cell farthest from its nearest spare."""
    # Each bin's centre bounds its cells' distances within its radius, so only
    # the bins whose upper bound beats the best cell so far are searched.
    bounds = []
    for centre_x, centre_y, radius, members in bins:
        near = min(math.hypot(centre_x - x, centre_y - y) for _, x, y in spares)
        bounds.append((near + radius, members))
    bounds.sort(key=lambda bound: bound[0], reverse=True)
    best = (-1.0, None, None)
    for upper, members in bounds:
        if upper <= best[0]:
            break
        for cell, cell_x, cell_y in members:
            distance, spare = min((math.hypot(cell_x - x, cell_y - y), name) for name, x, y in spares)
            if distance > best[0]:
                best = (distance, cell, spare)
    return best


def make_bins(cells):
    groups = {}
    for cell in cells:
        groups.setdefault((int(cell[1] // BIN), int(cell[2] // BIN)), []).append(cell)
    bins = []
    for members in groups.values():
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        bins.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2,
                     math.hypot(max(xs) - min(xs), max(ys) - min(ys)) / 2, members))
    return bins


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, memory or partition LEF, repeated")
    parser.add_argument("--settings", required=True, help="the level's settings file")
    parser.add_argument("--level", required=True, help="design name in the DEF")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--tsv", required=True, help="table for the ECO mapper")
    parser.add_argument("--rst", help="short table for the documents")
    parser.add_argument("--limit", type=float, default=20.0, help="greatest distance in um to a free spare of each kind")
    args = parser.parse_args()

    problems = []
    notes = []
    for path in (args.tsv, args.rst):
        if path and os.path.exists(path):
            os.remove(path)

    # read the settings
    say(f"reading {args.settings}")
    settings = read_settings(args.settings, problems)
    expected = {}
    tie_master = None
    if settings is not None:
        value = setting(settings, "spare_cluster", args.settings, problems)
        if value is not None:
            expected["grid"] = cluster_contents(value, "spare_cluster", args.settings, problems)
        tie_master = setting(settings, "spare_tie", args.settings, problems)
        channel_y = setting(settings, "spare_channel_y", args.settings, problems)

        # Every cluster holds the same cells. On a level without channel
        # clusters (an empty spare_channel_y) a chN or gapN cluster in the DEF
        # is an unknown one.
        if channel_y and "grid" in expected:
            expected["channel"] = expected["grid"]
            expected["gap"] = expected["grid"]

    # read the views and the layout
    say(f"reading {len(args.lef)} LEF files")
    masters = read_lefs(args.lef, problems)
    say(f"reading {args.def_path}")
    layout = read_def(args.def_path, problems)
    say(f"{len(layout['components'])} components, {layout['statements']['NETS']} nets")
    if layout["design"] is not None and layout["design"] != args.level:
        problems.append(f"{args.def_path}: design {layout['design']}, not {args.level}")
    for kind, (master, _) in expected.get("grid", {}).items():
        if master not in masters:
            problems.append(f"{args.settings}: no LEF for the {kind} master {master}")
    if tie_master is not None and tie_master not in masters:
        problems.append(f"{args.settings}: no LEF for the tie cell {tie_master}")
    if problems:
        return finish(args, problems, notes, None)
    units = layout["units"]

    # place every component
    missing_masters = {}
    boxes = {}
    for name, (master, status, x, y, orient) in layout["components"].items():
        view = masters.get(master)
        if view is None or view["width"] is None:
            missing_masters.setdefault(master, name)
            continue
        if status == "UNPLACED":
            problems.append(f"{name}: not placed")
            continue
        width, height = view["width"], view["height"]
        if orient in ROTATED:
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    if missing_masters:
        examples = ", ".join(f"{master} ({name})" for master, name in sorted(missing_masters.items())[:4])
        problems.append(f"no LEF with a size for {len(missing_masters)} masters, such as {examples}")
    if problems:
        return finish(args, problems, notes, None)

    # sort the spares into clusters
    clusters = {}
    for name, (master, *_) in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name}: unknown spare (not spare_CLUSTER_KIND_N)")
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        kind_class = cluster_class(cluster)
        if kind_class not in expected:
            problems.append(f"{name}: unknown spare (no {kind_class} clusters on this level)")
            continue
        entry = clusters.setdefault(cluster, {"class": kind_class, "cells": {}, "tie": None})
        if kind == TIE_KIND:
            if index != 1:
                problems.append(f"{name}: unknown spare (one tie cell per cluster)")
            elif master != tie_master:
                problems.append(f"{name}: tie cell is {master}, the settings give {tie_master}")
            else:
                entry["tie"] = name
            continue
        contents = expected[kind_class]
        if kind not in contents or index > contents[kind][1] or index < 1:
            problems.append(f"{name}: unknown spare for a {kind_class} cluster")
            continue
        wanted = contents[kind][0]
        if master != wanted:
            if is_flavour_of(master, wanted):
                notes.append((kind, master, wanted))
            else:
                problems.append(f"{name}: master {master}, the settings give {wanted}")
                continue
        entry["cells"][name] = {"kind": kind, "index": index, "master": master}

    # each cluster's contents, tie net and centre
    for cluster, entry in clusters.items():
        for kind, (_, count) in expected[entry["class"]].items():
            for index in range(1, count + 1):
                name = f"spare_{cluster}_{kind}_{index}"
                if name not in layout["components"]:
                    problems.append(f"{name}: missing from cluster {cluster}")
        tie_net = None
        if entry["tie"] is None:
            problems.append(f"spare_{cluster}_{TIE_KIND}_1: missing from cluster {cluster}")
        else:
            outputs = masters[tie_master]["outputs"]
            nets = [net for pin in outputs for net in layout["pins"].get(entry["tie"], {}).get(pin, [])]
            if len(nets) != 1:
                problems.append(f"{entry['tie']}: output on {len(nets)} nets, not one")
            else:
                tie_net = nets[0]
        entry["tie_net"] = tie_net
        members = [boxes[name] for name in list(entry["cells"]) + [entry["tie"]] if name in boxes]
        if members:
            entry["x"] = (min(box[0] for box in members) + max(box[2] for box in members)) / 2
            entry["y"] = (min(box[1] for box in members) + max(box[3] for box in members)) / 2
        else:
            entry["x"] = entry["y"] = 0.0

    # free, used and broken spares
    spare_count = 0
    for entry in clusters.values():
        for name, cell in entry["cells"].items():
            spare_count += 1
            view = masters[cell["master"]]
            connected = layout["pins"].get(name, {})
            driven = [net for pin in view["outputs"] for net in connected.get(pin, [])]
            cell["drives"] = driven[0] if driven else None
            cell["free"] = not driven and entry["tie_net"] is not None
            box = boxes.get(name, (0, 0, 0, 0))
            cell["x"], cell["y"] = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            for pin in view["inputs"]:
                nets = connected.get(pin, [])
                if not nets:
                    problems.append(f"{name}: input {pin} on no net")
                    cell["free"] = False
                elif nets != [entry["tie_net"]]:
                    cell["free"] = False
                    if not driven:
                        problems.append(f"{name}: input {pin} on {nets[0]} while the output drives nothing (half used)")
            if len(driven) > 1:
                problems.append(f"{name}: output on {len(driven)} nets")
            if driven and all(connected.get(pin) == [entry["tie_net"]] for pin in view["inputs"]):
                problems.append(f"{name}: output drives {driven[0]} while every input is still tied low")
    free_count = sum(cell["free"] for entry in clusters.values() for cell in entry["cells"].values())
    say(f"{len(clusters)} clusters, {spare_count} spares, {free_count} free")

    # placed cells
    placed = []
    for name, (master, *_) in layout["components"].items():
        if name.startswith("spare_") or name not in boxes or master.startswith(NOT_PLACED):
            continue
        if masters[master]["class"] == "BLOCK":
            continue
        box = boxes[name]
        placed.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    centres = {name: (x, y) for name, x, y in placed}
    if not placed:
        problems.append(f"{args.def_path}: no placed standard cells")
    say(f"{len(placed)} placed cells")

    # farthest placed cell from a free spare of each kind
    bins = make_bins(placed)
    reach = []
    for kind in KINDS:
        cells = [cell for entry in clusters.values() for cell in entry["cells"].values() if cell["kind"] == kind]
        free = [(name, cell["x"], cell["y"]) for entry in clusters.values()
                for name, cell in entry["cells"].items() if cell["kind"] == kind and cell["free"]]
        row = {"kind": kind, "spares": len(cells), "free": len(free)}
        if not free:
            problems.append(f"kind {kind}: no free spare")
            reach.append(dict(row, distance=None))
            say(f"{kind}: {len(cells)} spares, none free")
            continue
        if not bins:
            continue
        distance, cell, spare = farthest(bins, free)
        x, y = centres[cell]
        reach.append(dict(row, distance=distance, cell=cell, spare=spare, x=x, y=y))
        say(f"{kind}: {len(free)} of {len(cells)} free, farthest cell {distance:.2f} um")
        if distance > args.limit:
            problems.append(f"kind {kind}: {unescape(cell)} lies {distance:.2f} um from the nearest free spare "
                            f"({spare}), over {args.limit:g} um")

    return finish(args, problems, notes, {"clusters": clusters, "reach": reach, "placed": len(placed)})


def finish(args, problems, notes, table):
    """Write the report, and the tables when nothing failed."""
    lines = [
        f"Spare table of {args.level}, generated by scripts/spare_table.py",
        f"from {args.def_path} and {args.settings}",
        "",
        "Distances are Euclidean, from a placed cell's centre to a spare's centre, in um.",
        "Placed cells are the standard cells other than spares, fill, taps and decaps.",
        "A spare is free when its output is on no net and every input is on its cluster's tie net.",
        "dont_touch is not checked, because the DEF does not carry it.",
    ]
    flavours = {}
    for note in notes:
        flavours[note] = flavours.get(note, 0) + 1
    for (kind, master, wanted), count in sorted(flavours.items()):
        text = f"{count} {kind} spares are {master}, where the settings give {wanted}."
        lines.append(f"Note: {text}")
        say(f"note: {text}")

    if table:
        clusters = table["clusters"]
        lines += ["", f"Clusters ({len(clusters)}): * free, = the net driven, ! neither free nor used", ""]
        lines.append(f"{'cluster':<8} {'class':<8} {'x':>8} {'y':>8}  cells")
        for cluster in sorted(clusters, key=cluster_order):
            entry = clusters[cluster]
            marks = []
            for name, cell in sorted(entry["cells"].items(), key=lambda item: (KINDS.index(item[1]["kind"]),
                                                                                item[1]["index"])):
                short = f"{cell['kind']}_{cell['index']}"
                if cell["free"]:
                    marks.append(short + "*")
                elif cell["drives"]:
                    marks.append(f"{short}={unescape(cell['drives'])}")
                else:
                    marks.append(short + "!")
            lines.append(f"{cluster:<8} {entry['class']:<8} {entry['x']:>8.2f} {entry['y']:>8.2f}  {' '.join(marks)}")

        used = sorted((name, cell) for entry in clusters.values() for name, cell in entry["cells"].items()
                      if cell["drives"])
        lines += ["", f"Used spares ({len(used)}): the spares whose output drives a net" if used else "Used spares: none"]
        if used:
            lines += ["", f"{'spare':<36} {'master':<22} {'x':>8} {'y':>8}  net driven"]
            lines += [f"{name:<36} {cell['master']:<22} {cell['x']:>8.2f} {cell['y']:>8.2f}  {unescape(cell['drives'])}"
                      for name, cell in used]

        lines += ["", f"Reach of each kind, from {table['placed']} placed cells, limit {args.limit:g} um", ""]
        lines.append(f"{'kind':<6} {'spares':>6} {'free':>5} {'um':>7}  {'farthest cell':<48} {'at x, y':>15}  nearest free spare")
        for item in table["reach"]:
            if item["distance"] is None:
                lines.append(f"{item['kind']:<6} {item['spares']:>6} {item['free']:>5} {'-':>7}  none free")
                continue
            place = f"{item['x']:.2f}, {item['y']:.2f}"
            lines.append(f"{item['kind']:<6} {item['spares']:>6} {item['free']:>5} {item['distance']:>7.2f}  "
                         f"{unescape(item['cell']):<48} {place:>15}  {item['spare']}")

    lines += ["", f"Faults ({len(problems)})" if problems else "Faults: none"]
    lines += [f"  {problem}" for problem in problems]
    verdict = f"FAIL, {len(problems)} fault{'s' if len(problems) != 1 else ''}" if problems else "PASS"
    lines += ["", f"Result: {verdict}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.report}")

    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL, {len(problems)} fault{'s' if len(problems) != 1 else ''}, no table written")
        return 1

    # write the table for the ECO mapper
    rows = ["\t".join(["cluster", "class", "cluster_x", "cluster_y", "cell", "kind", "master", "x", "y", "free", "drives"])]
    for cluster in sorted(clusters, key=cluster_order):
        entry = clusters[cluster]
        for name, cell in sorted(entry["cells"].items(), key=lambda item: (KINDS.index(item[1]["kind"]),
                                                                            item[1]["index"])):
            rows.append("\t".join([cluster, entry["class"], f"{entry['x']:.3f}", f"{entry['y']:.3f}", name,
                                   cell["kind"], cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                                   "1" if cell["free"] else "0", cell["drives"] or "-"]))
    with open(args.tsv, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    say(f"wrote {args.tsv}, {len(rows) - 1} spares")

    # write the short table for the documents
    if args.rst:
        heads = ["Kind", "Spares", "Free", "Farthest placed cell (um)"]
        cells = []
        for item in table["reach"]:
            cells.append([item["kind"], str(item["spares"]), str(item["free"]), f"{item['distance']:.1f}"])
        widths = [max(len(heads[i]), *(len(row[i]) for row in cells)) for i in range(len(heads))]
        rule = "  ".join("=" * width for width in widths)
        text = [f".. Generated by scripts/spare_table.py from {args.def_path}.", "", rule,
                "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
        text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
        text.append(rule)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(text) + "\n")
        say(f"wrote {args.rst}")

    worst = max(table["reach"], key=lambda item: item["distance"])
    say(f"PASS, {len(table['clusters'])} clusters, farthest cell {worst['distance']:.2f} um "
        f"from a free {worst['kind']}, limit {args.limit:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
