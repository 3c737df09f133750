#!/usr/bin/env python3
"""ECO fragment mapping onto spare cells"""

import argparse
import math
import os
import re
import sys
from collections import Counter

# Pins of each spare kind, inputs first, then the output.
KINDS = {
    "NAND2": (["A", "B"], "Y"),
    "NOR2": (["A", "B"], "Y"),
    "NAND3": (["A", "B", "C"], "Y"),
    "NOR3": (["A", "B", "C"], "Y"),
    "INV": (["A"], "Y"),
    "AOI22": (["A1", "A2", "B1", "B2"], "Y"),
    "OAI22": (["A1", "A2", "B1", "B2"], "Y"),
    "AO22": (["A1", "A2", "B1", "B2"], "Y"),
    "XNOR2": (["A", "B"], "Y"),
    "BUF": (["A"], "Y"),
    "SDFF": (["D", "SI", "SE", "CLK"], "QN"),
}
TABLE_COLUMNS = ["cluster", "class", "cluster_x", "cluster_y", "cell", "kind", "master", "x", "y", "free", "drives"]
# A gate input given as 0 stays on its spare's own tie-low net.
TIE_LOW = "0"
# Every placed cell has a cluster with each kind free within 20 um.
DEFAULT_REACH = 20.0


class MapError(Exception):
    pass


def say(text):
    print(f"eco map: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:-]+", text):
        return text
    if "{" in text or "}" in text:
        raise MapError(f"name {text} holds a brace")
    return "{" + text + "}"


# size, pin directions and pin places of each LEF macro
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)][-4:]
                x0, y0, x1, y1 = numbers
                box = pin["box"]
                if box is None:
                    pin["box"] = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                else:
                    pin["box"] = [min(box[0], x0, x1), min(box[1], y0, y1), max(box[2], x0, x1), max(box[3], y0, y1)]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None
    return macros


# placements, port directions, and each net's pins and wiring from the DEF
def def_statements(path, section):
    """Give the statements of one DEF section, each as one string."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", text):
                    inside = True
                continue
            if text.startswith(f"END {section}"):
                break
            if text.startswith("- ") and statement:
                raise MapError(f"{path}: unended statement in {section}: {statement[0][:80]}")
            statement.append(text)
            if text.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise MapError(f"{path}: no {section} section")


def read_def(path, with_wiring=False):
    design = {"units": None, "components": {}, "pins": {}, "nets": {}, "pin_net": {}, "wiring": {}}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                design["units"] = int(match.group(1))
                break
    if not design["units"]:
        raise MapError(f"{path}: no UNITS")
    unit = design["units"]

    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place is None:
            design["components"][name] = (master, None, None, None, None)
            continue
        design["components"][name] = (master, int(place.group(2)) / unit, int(place.group(3)) / unit, place.group(4),
                                      place.group(1))

    for statement in def_statements(path, "PINS"):
        words = statement.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][words[1]] = (
            direction.group(1) if direction else "INPUT",
            (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None,
        )

    for statement in def_statements(path, "NETS"):
        body = statement[2:].rstrip(";").strip()
        head, _, rest = body.partition(" +")
        words = head.split()
        name = words[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][name] = connections
        for inst, pin in connections:
            design["pin_net"][(inst, pin)] = name
        if with_wiring:
            design["wiring"][name] = rest
    return design


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise MapError(f"{path}: header is not {' '.join(TABLE_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise MapError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(TABLE_COLUMNS, fields))
        try:
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line: {line}")
        if row["free"] not in ("0", "1"):
            raise MapError(f"{path}:{number}: free is {row['free']}, not 0 or 1")
        if row["kind"] not in KINDS:
            raise MapError(f"{path}:{number}: unknown kind {row['kind']}")
        rows.append(row)
    if not rows:
        raise MapError(f"{path}: no spare cells")
    return rows


def read_fragment(path):
    taps, gates, drives = [], [], []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if words[0] == "tap" and len(words) == 3 and "/" in words[2]:
            taps.append((where, words[1], words[2]))
        elif words[0] == "gate" and len(words) >= 4 and all(re.fullmatch(r"[^=\s]+=[^=\s]+", word) for word in words[3:]):
            pins = {}
            for word in words[3:]:
                pin, net = word.split("=")
                if pin in pins:
                    raise MapError(f"{where}: pin {pin} of gate {words[1]} named twice")
                pins[pin] = net
            gates.append((where, words[1], words[2], pins))
        elif words[0] == "drive" and len(words) == 3 and "/" in words[1]:
            drives.append((where, words[1], words[2]))
        else:
            raise MapError(f"{where}: unparsed line: {raw.rstrip()}")
    if not gates:
        raise MapError(f"{path}: no gate")
    return taps, gates, drives


class Base:
    """The base layout: DEF names, cell pins and their places."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.inst_names = {plain(name): name for name in design["components"]}
        self.net_names = {plain(name): name for name in design["nets"]}

    def inst(self, name, where):
        if plain(name) not in self.inst_names:
            raise MapError(f"{where}: unknown instance {name}")
        return self.inst_names[plain(name)]

    def pin(self, reference, where):
        """Give (instance, pin, direction) of INST/PIN."""
        inst_name, _, pin = reference.rpartition("/")
        inst = self.inst(inst_name, where)
        master = self.design["components"][inst][0]
        if master not in self.macros:
            raise MapError(f"{where}: no LEF view of {master}")
        pins = self.macros[master]["pins"]
        if pin not in pins or pins[pin]["use"] not in ("SIGNAL", "CLOCK"):
            raise MapError(f"{where}: unknown pin {pin} of {inst_name} ({master})")
        return inst, pin, pins[pin]["direction"]

    def place(self, inst, pin):
        master, x, y, orient, _ = self.design["components"][inst]
        if x is None:
            raise MapError(f"{inst} is not placed")
        width, height = self.macros[master]["size"]
        box = self.macros[master]["pins"][pin]["box"]
        px, py = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (width / 2, height / 2)
        transforms = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px),
        }
        dx, dy = transforms[orient]
        return (x + dx, y + dy)

    def net_of(self, inst, pin):
        return self.design["pin_net"].get((inst, pin))

    def drivers(self, net):
        found = []
        for inst, pin in self.design["nets"][net]:
            if inst == "PIN":
                if self.design["pins"].get(pin, ("INPUT",))[0] == "INPUT":
                    found.append(("PIN", pin))
                continue
            master = self.design["components"][inst][0]
            direction = self.macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                found.append((inst, pin))
        return found

    def net_place(self, net):
        """Place of a net's driver, or the centre of its pins."""
        points = []
        for inst, pin in self.drivers(net) or self.design["nets"][net]:
            if inst == "PIN":
                if self.design["pins"][pin][1]:
                    points.append(self.design["pins"][pin][1])
            else:
                points.append(self.place(inst, pin))
        if not points:
            raise MapError(f"base net {net} has no placed pin")
        return centroid(points)


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def check_fragment(base, taps, gates, drives):
    """Resolve the fragment's nets against the base; give the netlist."""
    # resolve the taps to base nets
    alias = {}
    anchors = {}
    for where, net, reference in taps:
        inst, pin, _ = base.pin(reference, where)
        base_net = base.net_of(inst, pin)
        if base_net is None:
            raise MapError(f"{where}: {reference} is on no net")
        if net in alias and alias[net] != base_net:
            raise MapError(f"{where}: tap {net} is {alias[net]} and {base_net}")
        if plain(net) in base.net_names and base.net_names[plain(net)] != base_net:
            raise MapError(f"{where}: tap {net} names another base net")
        alias[net] = base_net
        anchors.setdefault(net, []).append(base.place(inst, pin))

    def resolve(net):
        if net in alias:
            return ("tap", alias[net])
        if plain(net) in base.net_names:
            return ("base", base.net_names[plain(net)])
        return ("new", net)

    # check the gates
    names = set()
    drivers = Counter()
    loads = Counter()
    for where, name, kind, pins in gates:
        if name in names:
            raise MapError(f"{where}: gate {name} given twice")
        names.add(name)
        if kind not in KINDS:
            raise MapError(f"{where}: unknown kind {kind}")
        inputs, output = KINDS[kind]
        for pin in pins:
            if pin not in inputs and pin != output:
                raise MapError(f"{where}: unknown pin {pin} of kind {kind}")
        missing = [pin for pin in inputs + [output] if pin not in pins]
        if missing:
            raise MapError(f"{where}: gate {name} leaves {' '.join(missing)} unnamed")
        if pins[output] == TIE_LOW:
            raise MapError(f"{where}: output of gate {name} on the tie-low net")
        drivers[pins[output]] += 1
        for pin in inputs:
            if pins[pin] != TIE_LOW:
                loads[pins[pin]] += 1

    # base input pins moved onto fragment nets
    moves = []
    seen = set()
    for where, reference, net in drives:
        inst, pin, direction = base.pin(reference, where)
        if direction != "INPUT":
            raise MapError(f"{where}: {reference} is no input pin")
        if (inst, pin) in seen:
            raise MapError(f"{where}: {reference} driven twice")
        seen.add((inst, pin))
        old = base.net_of(inst, pin)
        if net == TIE_LOW:
            raise MapError(f"{where}: {reference} moved onto the tie-low net")
        moves.append((where, inst, pin, old, net))
        loads[net] += 1
        anchors.setdefault(net, []).append(base.place(inst, pin))

    # allow one driver a net, and no floating or unread net
    nets = {}
    for net in sorted(set(drivers) | set(loads)):
        state, real = resolve(net)
        base_drivers = len(base.drivers(real)) if state != "new" else 0
        if drivers[net] + base_drivers > 1:
            raise MapError(f"net {net} driven twice ({drivers[net]} gates, {base_drivers} base drivers)")
        if drivers[net] + base_drivers == 0:
            raise MapError(f"net {net} floats: it has no driver")
        if state == "new" and loads[net] == 0:
            raise MapError(f"net {net} is driven by a gate and read by nothing")
        if state == "base":
            anchors.setdefault(net, []).append(base.net_place(real))
        nets[net] = (state, real)
    for where, inst, pin, old, net in moves:
        if nets[net][0] != "new" and nets[net][1] == old:
            raise MapError(f"{where}: {inst}/{pin} is on {old} already")

    # refuse combinational loops through the fragment
    output_of = {}
    for where, name, kind, pins in gates:
        output_of[pins[KINDS[kind][1]]] = (name, kind)
    graph = {}
    for where, name, kind, pins in gates:
        if kind == "SDFF":
            continue
        graph[name] = [output_of[pins[pin]][0] for pin in KINDS[kind][0]
                       if pins[pin] in output_of and output_of[pins[pin]][1] != "SDFF"]
    state = {}

    def visit(node, path):
        state[node] = 1
        for nxt in graph.get(node, []):
            if state.get(nxt) == 1:
                raise MapError(f"combinational loop through gates {' '.join(path + [nxt])}")
            if nxt not in state:
                visit(nxt, path + [nxt])
        state[node] = 2

    for node in sorted(graph):
        if node not in state:
            visit(node, [node])
    return nets, anchors, moves


def spare_candidates(base, rows):
    """Free spares by kind, each checked against the base's connections."""
    by_kind = {}
    for row in rows:
        if row["free"] != "1":
            continue
        cell = row["cell"]
        if plain(cell) not in base.inst_names:
            raise MapError(f"spare table: {cell} is not in the base layout")
        inst = base.inst_names[plain(cell)]
        tie = f"spare_{row['cluster']}_tielo"
        inputs, output = KINDS[row["kind"]]
        master = base.design["components"][inst][0]
        pins = base.macros.get(master, {"pins": {}})["pins"]
        for pin in inputs + [output]:
            if pin not in pins:
                raise MapError(f"spare table: {cell} ({master}) has no pin {pin}")
        for pin in inputs:
            if base.net_of(inst, pin) != tie:
                raise MapError(f"spare table: {cell} is free but its {pin} is on {base.net_of(inst, pin)}, not {tie}")
        if base.net_of(inst, output) is not None:
            raise MapError(f"spare table: {cell} is free but drives {base.net_of(inst, output)}")
        by_kind.setdefault(row["kind"], []).append({"cell": inst, "place": (row["x"], row["y"]), "tie": tie})
    return by_kind


def place_gates(gates, anchors):
    """Place each gate at the mean of its fixed pins and its neighbours, by iteration."""
    fixed = {}
    neighbours = {}
    net_gates = {}
    for where, name, kind, pins in gates:
        for net in set(pins.values()) - {TIE_LOW}:
            net_gates.setdefault(net, []).append(name)
    for where, name, kind, pins in gates:
        fixed[name] = [point for net in sorted(set(pins.values()) - {TIE_LOW}) for point in anchors.get(net, [])]
        neighbours[name] = sorted({other for net in set(pins.values()) - {TIE_LOW}
                                   for other in net_gates[net] if other != name})
    every = [point for points in fixed.values() for point in points]
    start = centroid(every) if every else (0.0, 0.0)
    place = {name: centroid(fixed[name]) if fixed[name] else start for name in fixed}
    for _ in range(200):
        for name in sorted(place):
            points = fixed[name] + [place[other] for other in neighbours[name]]
            if points:
                place[name] = centroid(points)
    return place, fixed, neighbours


def placed_cells(base):
    """Centres of the placed standard cells, with spares, fill, taps and blocks left out."""
    cells = []
    for name, (master, x, y, orient, status) in base.design["components"].items():
        if x is None or plain(name).startswith("spare_") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = base.macros.get(master, {"size": (0.0, 0.0)})["size"]
        if height == 0.0 or height > 1.0:
            continue
        cells.append((x + width / 2, y + height / 2))
    return cells


class Reach:
    """Which placed cells a free spare alone keeps within reach of its kind."""

    def __init__(self, cells, limit):
        self.limit = limit
        self.buckets = {}
        for point in cells:
            key = (int(point[0] // limit), int(point[1] // limit))
            self.buckets.setdefault(key, []).append(point)

    def stranded(self, spare, others):
        """Count the cells within the limit of spare and of no other free spare."""
        near = [other for other in others if distance(other, spare) <= 2 * self.limit]
        column, row = int(spare[0] // self.limit), int(spare[1] // self.limit)
        count = 0
        for key in [(column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]:
            for point in self.buckets.get(key, []):
                if distance(point, spare) <= self.limit and all(distance(point, other) > self.limit for other in near):
                    count += 1
        return count


def assign(gates, targets, candidates, reach, keeper):
    """Give each gate the nearest free spare of its kind within reach that
    leaves every placed cell within the spare plan's reach of another free
    spare of the kind, or else the nearest, noting the cells it strands."""
    kind_of = {name: kind for where, name, kind, pins in gates}

    def within(name):
        return sum(1 for spare in candidates.get(kind_of[name], []) if distance(spare["place"], targets[name]) <= reach)

    chosen = {}
    stranded = {}
    used = set()
    for name in sorted(targets, key=lambda name: (within(name), name)):
        options = sorted(
            (distance(spare["place"], targets[name]), spare["cell"], spare)
            for spare in candidates.get(kind_of[name], []) if spare["cell"] not in used)
        if not options or options[0][0] > reach:
            needed = sum(1 for other in targets if kind_of[other] == kind_of[name])
            raise MapError(
                f"kind {kind_of[name]}: gate {name} at ({targets[name][0]:.1f}, {targets[name][1]:.1f}) finds no free spare "
                f"within {reach:g} um; the fragment has {needed} gates of the kind, and {within(name)} of the "
                f"{len(candidates.get(kind_of[name], []))} free spares of the kind lie within reach, all taken")
        best = None
        for gap, cell, spare in options:
            if gap > reach:
                break
            others = [other["place"] for other in candidates[kind_of[name]]
                      if other["cell"] not in used and other["cell"] != cell]
            count = keeper.stranded(spare["place"], others)
            if best is None or count < best[0]:
                best = (count, spare)
            if count == 0:
                break
        chosen[name] = best[1]
        stranded[name] = best[0]
        used.add(best[1]["cell"])
    return chosen, stranded


def map_fragment(args):
    macros = read_lefs(args.lef)
    say(f"read {len(macros)} LEF macros")
    design = read_def(args.base)
    base = Base(design, macros)
    say(f"read {args.base}: {len(design['components'])} cells, {len(design['nets'])} nets")
    rows = read_table(args.table)
    taps, gates, drives = read_fragment(args.fragment)
    say(f"read {args.fragment}: {len(taps)} taps, {len(gates)} gates, {len(drives)} driven pins")

    nets, anchors, moves = check_fragment(base, taps, gates, drives)
    candidates = spare_candidates(base, rows)
    say("free spares: " + ", ".join(f"{kind} {len(candidates.get(kind, []))}" for kind in KINDS))

    # place and map the gates, then map again with the neighbours on their spares
    # Keep the next change in reach: a spare is taken only if every placed
    # cell keeps a free spare of its kind within the spare plan's reach.
    keeper = Reach(placed_cells(base), args.reach)
    targets, fixed, neighbours = place_gates(gates, anchors)
    chosen, stranded = assign(gates, targets, candidates, args.reach, keeper)
    targets = {}
    for where, name, kind, pins in gates:
        points = fixed[name] + [chosen[other]["place"] for other in neighbours[name]]
        targets[name] = centroid(points)
    chosen, stranded = assign(gates, targets, candidates, args.reach, keeper)

    # sort the nets into made, gaining pins and losing pins
    created = sorted(net for net, (state, _) in nets.items() if state == "new")
    gaining = {value for state, value in nets.values() if state != "new"}
    losing = {old for *_, old, _ in moves if old}
    for where, name, kind, pins in gates:
        if any(pins[pin] != TIE_LOW for pin in KINDS[kind][0]):
            losing.add(chosen[name]["tie"])
    reroute = sorted(set(created) | gaining | losing)

    # write the report
    lines = [
        f"fragment {args.fragment}",
        f"base {args.base}",
        f"spare table {args.table}",
        f"reach {args.reach:g} um from the centroid of the pins that a gate's nets join",
        f"stranded: placed cells that the spare leaves beyond {args.reach:g} um of any free spare of its kind",
        "",
        f"{'gate':16} {'kind':6} {'spare':28} {'x':>8} {'y':>8} {'distance':>9} {'stranded':>9}",
    ]
    worst = 0.0
    for where, name, kind, pins in gates:
        spare = chosen[name]
        gap = distance(spare["place"], targets[name])
        worst = max(worst, gap)
        lines.append(f"{name:16} {kind:6} {spare['cell']:28} {spare['place'][0]:8.2f} {spare['place'][1]:8.2f} {gap:9.2f}"
                     f" {stranded[name]:9d}")
    lines += ["", f"gates {len(gates)}, farthest {worst:.2f} um from its pins' centroid, "
              f"{sum(stranded.values())} placed cells left beyond reach of a free spare of a kind", ""]
    lines.append("nets created: " + (" ".join(created) or "none"))
    lines.append("base nets that gain pins: " + (" ".join(sorted(gaining)) or "none"))
    lines.append("base nets that lose pins: " + (" ".join(sorted(losing)) or "none"))
    for where, inst, pin, old, net in moves:
        lines.append(f"pin moved: {inst}/{pin} from {old or '-'} to {nets[net][1]}")
    lines.append("nets routed again: " + " ".join(reroute))
    report = "\n".join(lines) + "\n"

    # write the database edits
    tcl = [
        f"# ECO patch from {os.path.basename(args.fragment)}, written by scripts/eco_map.py",
        "set eco_block [ord::get_db_block]",
        "",
        "# Move a pin from the net it is on to another, and stop where it is not on",
        "# the expected one. dont_touch is lifted for the edit and set again after.",
        "proc eco_connect {inst_name pin net_name expected} {",
        "  set inst [$::eco_block findInst $inst_name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"eco: no instance $inst_name\"",
        "  }",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"eco: no pin $inst_name/$pin\"",
        "  }",
        "  set old [$iterm getNet]",
        "  set old_name [expr {$old eq \"NULL\" ? \"-\" : [$old getName]}]",
        "  if {$old_name ne $expected} {",
        "    error \"eco: $inst_name/$pin is on $old_name, not on $expected\"",
        "  }",
        "  set net [$::eco_block findNet $net_name]",
        "  if {$net eq \"NULL\"} {",
        "    error \"eco: no net $net_name\"",
        "  }",
        "  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]",
        "  if {$old ne \"NULL\"} {",
        "    lappend held $old [$old isDoNotTouch]",
        "  }",
        "  foreach {object flag} $held {",
        "    $object setDoNotTouch 0",
        "  }",
        "  if {$old ne \"NULL\"} {",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect $net",
        "  foreach {object flag} $held {",
        "    $object setDoNotTouch $flag",
        "  }",
        "}",
        "",
        "# create the fragment's nets",
    ]
    for net in created:
        tcl.append(f"if {{[$eco_block findNet {tcl_word(net)}] ne \"NULL\"}} {{")
        tcl.append(f"  error \"eco: net {net} exists already\"")
        tcl.append("}")
        tcl.append(f"odb::dbNet_create $eco_block {tcl_word(net)}")
    for where, name, kind, pins in gates:
        spare = chosen[name]
        inputs, output = KINDS[kind]
        tcl += ["", f"# gate {name} ({kind}) on {spare['cell']}"]
        for pin in inputs:
            if pins[pin] != TIE_LOW:
                tcl.append(f"eco_connect {tcl_word(spare['cell'])} {pin} {tcl_word(nets[pins[pin]][1])} "
                           f"{tcl_word(spare['tie'])}")
        tcl.append(f"eco_connect {tcl_word(spare['cell'])} {output} {tcl_word(nets[pins[output]][1])} -")
    if moves:
        tcl += ["", "# move the driven base pins"]
    for where, inst, pin, old, net in moves:
        tcl.append(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(nets[net][1])} {tcl_word(old or '-')}")
    tcl += [
        "",
        "# nets to route again, those whose wiring goes first, and the spares used",
        "set eco_nets [list " + " ".join(tcl_word(net) for net in reroute) + "]",
        "set eco_cut_nets [list " + " ".join(tcl_word(net) for net in sorted(losing)) + "]",
        "set eco_cells [list " + " ".join(tcl_word(chosen[name]["cell"]) for where, name, kind, pins in gates) + "]",
        "puts \"eco: patch applied, [llength $eco_cells] spares used, [llength $eco_nets] nets to route\"",
    ]

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    with open(args.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    say(f"wrote {args.tcl} and {args.report}")
    return 0


def wiring_pieces(text):
    """Split a net's wiring into its pieces, in any order."""
    pieces = re.split(r"\s+(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+", " " + " ".join(text.split()))
    return Counter(piece for piece in pieces if piece)


def compare_layouts(args):
    """Hold every net but the routed ones, and every cell, to the base."""
    routed = set()
    for line in open(args.nets):
        routed.update(line.split())
    released = set()
    if args.released:
        for line in open(args.released):
            released.update(line.split())
    before = read_def(args.before, with_wiring=True)
    after = read_def(args.after, with_wiring=True)
    say(f"compare: {args.before} against {args.after}, {len(routed)} nets routed again")
    problems = []

    # no cell added, removed, moved or swapped
    for name, place in before["components"].items():
        if name not in after["components"]:
            problems.append(f"cell {name} removed")
        elif after["components"][name] != place:
            problems.append(f"cell {name} changed: {' '.join(map(str, place))} -> "
                            f"{' '.join(map(str, after['components'][name]))}")
    for name in after["components"]:
        if name not in before["components"]:
            problems.append(f"cell {name} added")
    if before["pins"] != after["pins"]:
        problems.append("ports differ")

    # every net but the routed ones keeps its pins and its wiring
    kept = 0
    moved = []
    for name, connections in before["nets"].items():
        if name in routed:
            continue
        if name in released:
            if sorted(connections) != sorted(after["nets"].get(name, [])):
                problems.append(f"released net {name}: pins changed")
            elif wiring_pieces(before["wiring"][name]) != wiring_pieces(after["wiring"][name]):
                moved.append(name)
            continue
        if name not in after["nets"]:
            problems.append(f"net {name} removed")
            continue
        if sorted(connections) != sorted(after["nets"][name]):
            problems.append(f"net {name}: pins changed")
        if wiring_pieces(before["wiring"][name]) != wiring_pieces(after["wiring"][name]):
            gone = wiring_pieces(before["wiring"][name]) - wiring_pieces(after["wiring"][name])
            new = wiring_pieces(after["wiring"][name]) - wiring_pieces(before["wiring"][name])
            problems.append(f"net {name}: wiring changed, {sum(gone.values())} pieces gone, {sum(new.values())} new"
                            + (f" (first gone: {next(iter(gone))})" if gone else ""))
            continue
        kept += 1
    for name in after["nets"]:
        if name not in before["nets"] and name not in routed:
            problems.append(f"net {name} added but not routed again")
    for name in sorted(routed):
        if name not in after["nets"]:
            problems.append(f"routed net {name} is not in {args.after}")
        elif len(after["nets"][name]) > 1 and "ROUTED" not in after["wiring"][name]:
            problems.append(f"routed net {name} has no wiring")

    # compare the supply wiring
    special_before = {statement for statement in def_statements(args.before, "SPECIALNETS")}
    special_after = {statement for statement in def_statements(args.after, "SPECIALNETS")}
    if special_before != special_after:
        problems.append(f"special nets differ ({len(special_before ^ special_after)} statements)")

    lines = [
        f"base {args.before}",
        f"ECO {args.after}",
        f"cells {len(before['components'])} before, {len(after['components'])} after",
        f"nets {len(before['nets'])} before, {len(after['nets'])} after, {len(routed)} routed again",
        f"nets held with the same pins and wiring: {kept} of "
        f"{len(set(before['nets']) - routed - released)}",
        f"held nets given back to the router beside its markers: {len(released)}, "
        f"of which rerouted: {len(moved)}" + (f" ({' '.join(sorted(moved))})" if moved else ""),
        f"special nets: {len(special_before)} statements, {'the same' if special_before == special_after else 'changed'}",
    ]
    lines += ["", f"{'net routed again':48} {'pieces before':>13} {'kept':>6} {'after':>6}"]
    for name in sorted(routed):
        pieces_after = wiring_pieces(after["wiring"].get(name, ""))
        if name in before["wiring"]:
            pieces_before = wiring_pieces(before["wiring"][name])
            kept_pieces = sum((pieces_before & pieces_after).values())
            lines.append(f"{name:48} {sum(pieces_before.values()):>13} {kept_pieces:>6} {sum(pieces_after.values()):>6}")
        else:
            lines.append(f"{name:48} {'new':>13} {'-':>6} {sum(pieces_after.values()):>6}")
    lines.append("")
    lines += [f"problem: {problem}" for problem in problems[:200]]
    if len(problems) > 200:
        lines.append(f"problem: {len(problems) - 200} more")
    lines.append(f"held wiring: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "compare":
        parser = argparse.ArgumentParser(prog="eco_map.py compare")
        parser.add_argument("--before", required=True, help="the base layout's DEF")
        parser.add_argument("--after", required=True, help="the patched layout's DEF")
        parser.add_argument("--nets", required=True, help="file of the nets routed again")
        parser.add_argument("--released", help="file of the held nets given back to the router")
        parser.add_argument("--report", required=True)
        args = parser.parse_args(sys.argv[2:])
        try:
            return compare_layouts(args)
        except (MapError, OSError) as error:
            say(f"FAIL: {error}")
            return 1
    parser = argparse.ArgumentParser()
    parser.add_argument("--fragment", required=True)
    parser.add_argument("--table", required=True, help="spare table, TSV")
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", help="the level's settings file, for eco_reach")
    parser.add_argument("--reach", type=float, help="greatest distance of a spare from its gate's pins, um")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.reach is None:
            args.reach = DEFAULT_REACH
            if args.settings:
                for line in open(args.settings):
                    match = re.match(r"^\s*set\s+eco_reach\s+(\S+)\s*$", line)
                    if match:
                        args.reach = float(match.group(1))
        return map_fragment(args)
    except (MapError, OSError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
