#!/usr/bin/env python3
"""Spare cells of a final layout."""

import argparse
import csv
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Levels of both grades, each top with the partition that it places
LEVELS = ("trg_channel", "snowpack_trg", "trg_channel_100", "snowpack_trg_100")
PARTITION_OF = {"snowpack_trg": "trg_channel", "snowpack_trg_100": "trg_channel_100"}
PARTITION_NAME = re.compile(r"^u_channel\d+$")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
KIT_LEFS = [
    os.path.join(KIT, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(KIT, "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]

# Spare naming and masters
LIBRARY = "sky130_fd_sc_hd__"
SPARE_NAME = re.compile(r"^spare_c(\d+)_(tie|inv|buf|nand2|nor2|a21oi|o21ai|mux2|flop)(?:_(\d+))?$")
KIND_MASTERS = {
    "tie": "conb_1",
    "inv": "inv_2",
    "buf": "buf_8",
    "nand2": "nand2_2",
    "nor2": "nor2_2",
    "a21oi": "a21oi_2",
    "o21ai": "o21ai_2",
    "mux2": "mux2_2",
    "flop": "sdfrtp_1",
}
CLUSTER_KINDS = ["tie", "inv", "buf", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "a21oi", "o21ai", "mux2", "flop"]
TABLE_HEADER = ["cluster", "name", "master", "x_um", "y_um", "orient"]
USED_HEADER = ["cluster", "name", "master", "function"]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_NAME = re.compile(r"__(fill|decap|tap|lpflow_decapkapwr)\w*_\d+$")
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


class CheckError(Exception):
    pass


def say(text):
    print(f"spare_check: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} {path}")
    with open(path) as handle:
        return handle.read()


# Read each master's class, size and signal pins
def read_lef(path, masters):
    text = read_text(path, "LEF")
    found = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, re.M)
        if not size or not kind:
            raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        masters[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
        found += 1
    if not found:
        raise CheckError(f"{path}: no macro read")
    return found


def def_section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        return None, []
    end = re.compile(rf"^\s*END\s+{name}\s*$", re.M).search(text, start.end())
    if not end:
        raise CheckError(f"{path}: {name} has no END {name}")
    items = [item.strip() for item in text[start.end():end.start()].split(";") if item.strip()]
    for item in items:
        if not item.startswith("-"):
            raise CheckError(f"{path}: unparsed line in {name}: {item[:80]}")
    return int(start.group(1)), items


# Read the layout
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTIONS = re.compile(r"^-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    text = read_text(path, "DEF")
    layout = {}
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not design or not units or not die:
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
    layout["design"] = design.group(1)
    dbu = int(units.group(1))
    layout["dbu"] = dbu
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    layout["die"] = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    # Components
    count, items = def_section(text, "COMPONENTS", path)
    if count is None:
        raise CheckError(f"{path}: no COMPONENTS")
    if count != len(items):
        raise CheckError(f"{path}: COMPONENTS gives {count}, {len(items)} read")
    components = {}
    for item in items:
        match = COMPONENT.match(item)
        if not match:
            raise CheckError(f"{path}: unparsed component {item[:80]}")
        name, master = match.groups()
        placed = PLACEMENT.search(item)
        if placed:
            status, x, y, orient = placed.groups()
            components[name] = [master, status, int(x) / dbu, int(y) / dbu, orient]
        else:
            components[name] = [master, "UNPLACED", None, None, None]
    layout["components"] = components

    # Nets
    count, items = def_section(text, "NETS", path)
    if count is None:
        raise CheckError(f"{path}: no NETS")
    if count != len(items):
        raise CheckError(f"{path}: NETS gives {count}, {len(items)} read")
    nets = {}
    for item in items:
        match = CONNECTIONS.match(item)
        rest = item[match.end():].lstrip() if match else ""
        if not match or (rest and not rest.startswith("+")):
            raise CheckError(f"{path}: unparsed net {item[:80]}")
        nets[match.group(1)] = CONNECTION.findall(match.group(2))
    layout["nets"] = nets

    # Placement blockages
    blockages = []
    count, items = def_section(text, "BLOCKAGES", path)
    for item in items:
        words = item.split()
        if words[1] == "LAYER":
            continue
        if words[1] != "PLACEMENT":
            raise CheckError(f"{path}: unparsed blockage {item[:80]}")
        if "POLYGON" in words:
            raise CheckError(f"{path}: a placement blockage is a polygon, which this check does not read: {item[:80]}")
        kind = "hard"
        for word in ("SOFT", "PARTIAL", "PUSHDOWN", "COMPONENT"):
            if word in words:
                kind = word.lower()
        rects = RECT.findall(item)
        if not rects:
            raise CheckError(f"{path}: placement blockage without a rectangle: {item[:80]}")
        for rect in rects:
            x1, y1, x2, y2 = (int(value) / dbu for value in rect)
            blockages.append((kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    if count is not None and count != len(items):
        raise CheckError(f"{path}: BLOCKAGES gives {count}, {len(items)} read")
    layout["blockages"] = blockages
    return layout


# Read the spares table
def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"no spares table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != TABLE_HEADER:
        raise CheckError(f"{path}: header is not {','.join(TABLE_HEADER)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if not "".join(row).strip():
            continue
        if len(row) != len(TABLE_HEADER):
            raise CheckError(f"{path} line {number}: {len(row)} fields, {len(TABLE_HEADER)} expected")
        entry = dict(zip(TABLE_HEADER, (field.strip() for field in row)))
        cluster = re.fullmatch(r"c?(\d+)", entry["cluster"])
        try:
            x, y = float(entry["x_um"]), float(entry["y_um"])
        except ValueError:
            raise CheckError(f"{path} line {number}: x_um or y_um is not a number") from None
        if not cluster:
            raise CheckError(f"{path} line {number}: cluster {entry['cluster']!r} is not a cluster number")
        if entry["name"] in table:
            raise CheckError(f"{path} line {number}: {entry['name']} given twice")
        table[entry["name"]] = {"cluster": int(cluster.group(1)), "master": entry["master"], "x": x, "y": y,
                                "orient": ORIENTS.get(entry["orient"], entry["orient"]), "line": number}
    if not table:
        raise CheckError(f"{path}: no rows")
    return table


# Read the list of spares that an ECO uses
def read_used(path):
    if not os.path.isfile(path):
        raise CheckError(f"no list of used spares {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != USED_HEADER:
        raise CheckError(f"{path}: header is not {','.join(USED_HEADER)}")
    used = {}
    for number, row in enumerate(rows[1:], start=2):
        if not "".join(row).strip():
            continue
        if len(row) != len(USED_HEADER):
            raise CheckError(f"{path} line {number}: {len(row)} fields, {len(USED_HEADER)} expected")
        entry = dict(zip(USED_HEADER, (field.strip() for field in row)))
        cluster = re.fullmatch(r"c?(\d+)", entry["cluster"])
        if not cluster:
            raise CheckError(f"{path} line {number}: cluster {entry['cluster']!r} is not a cluster number")
        if entry["name"] in used:
            raise CheckError(f"{path} line {number}: {entry['name']} given twice")
        used[entry["name"]] = {"cluster": int(cluster.group(1)), "master": entry["master"],
                               "function": entry["function"] or "no function given", "line": number}
    return used


def box_of(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def is_physical(master, masters):
    return masters[master]["class"] in PHYSICAL_CLASSES or PHYSICAL_NAME.search(master) is not None


# Find the channels between partition instances
# Each channel spans the common x (or y) extent of two partitions that face
# each other with no third partition between them.
def partition_channels(boxes):
    channels = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                channel = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            elif b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            else:
                continue
            if channel[2] - channel[0] <= 1e-6 or channel[3] - channel[1] <= 1e-6:
                continue
            if any(overlaps(channel, boxes[other]) for other in names if other not in (first, second)):
                continue
            channels.append((f"{plain(first)} to {plain(second)}", channel))
    return channels


# Find each logic cell's nearest and next nearest cluster
def nearest_clusters(cells, centres):
    result = {}
    for name, (x, y) in cells.items():
        best = (math.inf, None)
        second = (math.inf, None)
        for cluster, (cx, cy) in centres.items():
            distance = math.hypot(x - cx, y - cy)
            if distance < best[0]:
                best, second = (distance, cluster), best
            elif distance < second[0]:
                second = (distance, cluster)
        result[name] = (best, second)
    return result


def spare_clusters(components):
    clusters = defaultdict(list)
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    return clusters


# Plant a fault in what was read
def plant_fault(fault, layout, table, masters, logic_cells, used):
    components = layout["components"]
    clusters = spare_clusters(components)
    if not clusters:
        raise CheckError(f"no spare cluster to plant the fault {fault} in")
    if fault == "spare_listed":
        name = next((name for name in sorted(components) if SPARE_NAME.match(name) and name not in used), None)
        if name is None:
            raise CheckError("no unused spare for the fault spare_listed")
        match = SPARE_NAME.match(name)
        used[name] = {"cluster": int(match.group(1)), "master": components[name][0], "function": "listed by the fault", "line": 0}
        say(f"fault planted: {name} listed as in use while it stays tied off")
        return
    if fault == "spare_unlisted":
        if not used:
            raise CheckError("no spare in use for the fault spare_unlisted")
        name = sorted(used)[0]
        del used[name]
        say(f"fault planted: {name} left off the list of used spares")
        return
    if fault == "remove_cluster":
        # Drop the cluster whose loss leaves a logic cell farthest from a spare
        centres = {}
        for cluster, names in clusters.items():
            points = [centre_of(box_of(components[name], masters)) for name in names if components[name][1] in PLACED]
            if points:
                centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        loss = Counter()
        for (best, second) in nearest_clusters(logic_cells, centres).values():
            if best[1] is not None:
                loss[best[1]] = max(loss[best[1]], second[0])
        cluster = max(loss, key=loss.get) if loss else min(clusters)
        dropped = set(clusters[cluster])
        for name in dropped:
            del components[name]
            table.pop(name, None)
        layout["nets"].pop(f"spare_c{cluster:02d}_low", None)
        for net, terms in layout["nets"].items():
            layout["nets"][net] = [term for term in terms if term[0] not in dropped]
        say(f"fault planted: cluster c{cluster:02d} ({len(dropped)} cells) dropped from the layout and the table")
        return
    if fault == "resize":
        for name in sorted(components):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) == "tie":
                continue
            master = components[name][0]
            stem = master.rsplit("_", 1)[0]
            others = sorted((m for m in masters if re.fullmatch(rf"{re.escape(stem)}_\d+", m) and m != master),
                            key=lambda m: int(m.rsplit("_", 1)[1]))
            if others:
                components[name][0] = others[-1]
                say(f"fault planted: {name} resized from {master} to {others[-1]} in the layout")
                return
        raise CheckError("no spare with another drive strength for the fault resize")
    raise CheckError(f"unknown fault {fault}")


class Checks:
    """Failures of one pass over the layout, by check."""

    def __init__(self, quiet):
        self.quiet = quiet
        self.failed = {}

    def say(self, text):
        if not self.quiet:
            say(text)

    def fail(self, check, text):
        self.failed.setdefault(check, text)
        self.say(f"FAIL: {text}")

    def expect(self, check, good, good_text, bad_text):
        if good:
            self.say(f"PASS: {good_text}")
        else:
            self.fail(check, bad_text)


# Sort the placed components into spares, logic, physical cells and macros
def sort_components(components, masters):
    spares, logic, physical, macros, unplaced = {}, {}, Counter(), {}, []
    for name, comp in components.items():
        master = comp[0]
        if comp[1] not in PLACED:
            unplaced.append(name)
        elif not masters[master]["class"].startswith("CORE"):
            macros[name] = box_of(comp, masters)
        elif name.startswith("spare_"):
            spares[name] = comp
        elif is_physical(master, masters):
            physical[masters[master]["class"]] += 1
        else:
            logic[name] = centre_of(box_of(comp, masters))
    return spares, logic, physical, macros, unplaced


def check_level(args, layout, table, masters, checks, used):
    components = layout["components"]
    die = layout["die"]
    level = args.level
    say = checks.say
    spares, logic, physical, macros, unplaced = sort_components(components, masters)
    say(f"{level}: {len(logic)} logic cells, {len(spares)} spares, {len(macros)} macros, "
        + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(physical.items())) + " aside")
    checks.expect("placed", not unplaced, "every component placed",
                  f"{len(unplaced)} components unplaced {[plain(n) for n in unplaced[:3]]}")
    if not spares:
        raise CheckError(f"no spare_* instance in {args.def_file}")

    # Check the names, kinds and masters
    clusters = defaultdict(list)
    kinds = Counter()
    kind_masters = defaultdict(Counter)
    misnamed, wrong_master = [], []
    for name, comp in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        clusters[cluster].append(name)
        kinds[kind] += 1
        kind_masters[kind][comp[0]] += 1
        if comp[0] != LIBRARY + KIND_MASTERS[kind]:
            wrong_master.append(f"{name} is a {comp[0]}, not {LIBRARY + KIND_MASTERS[kind]}")
    say(f"{level}: spares by kind")
    for kind in KIND_MASTERS:
        masters_seen = ", ".join(f"{master} {count}" for master, count in sorted(kind_masters[kind].items())) or "-"
        say(f"  {kind:<6} {kinds[kind]:5d}  {masters_seen}")
    checks.expect("names", not misnamed, "every spare_* instance named spare_cNN_KIND",
                  f"{len(misnamed)} spare_* instances out of the naming rule {misnamed[:3]}")
    checks.expect("masters", not wrong_master, "every spare's master fits its kind",
                  f"{len(wrong_master)} spares of the wrong master: {'; '.join(wrong_master[:3])}")
    # A cluster in rows too narrow for the flop may go without it
    incomplete = []
    flopless = []
    for cluster, names in sorted(clusters.items()):
        have = {name[len(f'spare_c{cluster:02d}_'):] for name in names}
        missing = [kind for kind in CLUSTER_KINDS if kind not in have]
        if missing == ["flop"]:
            flopless.append(f"c{cluster:02d}")
        elif missing:
            incomplete.append(f"c{cluster:02d} lacks {missing}")
    if flopless:
        say(f"{level}: {len(flopless)} clusters without a flop: {', '.join(flopless)}")
    checks.expect("clusters", not incomplete,
                  f"{len(clusters)} clusters, each with {', '.join(CLUSTER_KINDS[:-1])}, "
                  f"{len(clusters) - len(flopless)} with a flop",
                  f"{len(incomplete)} clusters incomplete: {'; '.join(incomplete[:3])}")

    # Check the layout against the table
    moved = []
    for name, comp in sorted(spares.items()):
        row = table.get(name)
        if row is None:
            moved.append(f"{name} is not in the table")
            continue
        match = SPARE_NAME.match(name)
        if match and int(match.group(1)) != row["cluster"]:
            moved.append(f"{name} is in cluster {row['cluster']} in the table")
        if comp[0] != row["master"]:
            moved.append(f"{name} is a {comp[0]}, the table gives {row['master']}")
        if abs(comp[2] - row["x"]) > 0.0015 or abs(comp[3] - row["y"]) > 0.0015 or comp[4] != row["orient"]:
            moved.append(f"{name} is at ({comp[2]:.3f}, {comp[3]:.3f}) {comp[4]}, the table gives "
                         f"({row['x']:.3f}, {row['y']:.3f}) {row['orient']}")
    for name in sorted(name for name in table if name not in spares):
        moved.append(f"{name} (table line {table[name]['line']}) is not placed in the layout")
    checks.expect("table", not moved, f"all {len(spares)} spares of master and place as in the table",
                  f"{len(moved)} differences from the table: {'; '.join(moved[:4])}")
    statuses = Counter(comp[1] for comp in spares.values())
    say(f"{level}: spare placement status " + ", ".join(f"{status} {count}" for status, count in sorted(statuses.items())))

    # Check the list of spares in use against the layout
    listed = []
    for name, entry in sorted(used.items()):
        match = SPARE_NAME.match(name)
        if name not in spares:
            listed.append(f"{name} (list line {entry['line']}) is not a spare in the layout")
        elif spares[name][0] != entry["master"]:
            listed.append(f"{name} is a {spares[name][0]}, the list gives {entry['master']}")
        elif match and int(match.group(1)) != entry["cluster"]:
            listed.append(f"{name} is in cluster {int(match.group(1))}, the list gives {entry['cluster']}")
    if used or args.spares_used:
        say(f"{level}: {len(used)} spares in use, by name, master, function and connections")

    # Check the ties and open outputs of the unused spares
    # A spare in use must leave the spare wiring somewhere: an output that
    # drives a net, or an input off the low net. The tie's LO stays the low
    # net's driver while its cluster has unused cells.
    pin_net = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst in spares:
                pin_net[(inst, pin)] = net
    wiring = []
    for cluster, names in sorted(clusters.items()):
        low = f"spare_c{cluster:02d}_low"
        tie = f"spare_c{cluster:02d}_tie"
        free = [name for name in names if name not in used]
        terms = layout["nets"].get(low)
        if terms is None:
            if any(name != tie for name in free):
                wiring.append(f"no net {low}")
            terms = []
        drivers = [(inst, pin) for inst, pin in terms if inst != "PIN" and inst in components
                   and masters[components[inst][0]]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT"]
        if terms and drivers != [(tie, "LO")]:
            wiring.append(f"{low} is driven by {[f'{plain(i)}/{p}' for i, p in drivers]}, not {tie}/LO")
        strangers = [f"{plain(inst)}/{pin}" for inst, pin in terms if inst not in names and
                     not (inst in components and masters[components[inst][0]]["class"] == "CORE ANTENNACELL")]
        if strangers:
            wiring.append(f"{low} also reaches {strangers[:3]}")
        for name in names:
            pins = [(pin, direction) for pin, (direction, use) in masters[spares[name][0]]["pins"].items()
                    if use not in ("POWER", "GROUND") and not (name == tie and pin == "LO")]
            if name in used:
                away = [pin for pin, direction in pins if (pin_net.get((name, pin)) not in (low, None) if direction == "INPUT"
                                                           else pin_net.get((name, pin)) is not None)]
                connections = ", ".join(f"{pin} {plain(pin_net.get((name, pin)) or 'open')}" for pin, _ in sorted(pins))
                say(f"  in use {name:<20} {spares[name][0].replace(LIBRARY, ''):<10} {used[name]['function']}: {connections}")
                if not away:
                    listed.append(f"{name} is listed as in use, but its inputs are on {low} and its outputs open")
                continue
            for pin, direction in pins:
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net != low:
                    wiring.append(f"{name}/{pin} is on {net or 'no net'}, not {low}")
                elif direction != "INPUT" and net is not None:
                    wiring.append(f"{name}/{pin} drives {net}")
    if used or args.spares_used:
        checks.expect("used", not listed, f"{len(used)} spares in use, each as listed and wired off the spare wiring",
                      f"{len(listed)} faults of the spares in use: {'; '.join(listed[:4])}")
    checks.expect("wiring", not wiring, "every unused spare input on its cluster's low net from the tie's LO, every output open"
                  if used else "every spare input on its cluster's low net from the tie's LO, every output open",
                  f"{len(wiring)} wiring faults: {'; '.join(wiring[:4])}")

    # Find each cluster's centre from its unused cells
    # Spares in use count as logic that a later ECO may need to reach.
    centres, whole = {}, {}
    for cluster, names in sorted(clusters.items()):
        for target, members in ((whole, names), (centres, [name for name in names if name not in used])):
            points = [centre_of(box_of(spares[name], masters)) for name in members]
            if points:
                target[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    reached = dict(logic)
    reached.update((name, centre_of(box_of(spares[name], masters))) for name in used if name in spares)
    nearest = nearest_clusters(reached, centres)
    served = Counter(best[1] for best, _ in nearest.values())
    for cluster, (x, y) in sorted(whole.items()):
        span = [box_of(spares[name], masters) for name in clusters[cluster]]
        in_use = sum(1 for name in clusters[cluster] if name in used)
        say(f"{level}: cluster c{cluster:02d}: {len(clusters[cluster]):3d} cells"
            + (f" ({in_use} in use)" if in_use else "")
            + f", centre ({x:8.2f}, {y:8.2f}) um, "
            f"spread {max(b[2] for b in span) - min(b[0] for b in span):.1f} x {max(b[3] for b in span) - min(b[1] for b in span):.1f} um, "
            f"nearest to {served[cluster]} logic cells")

    # Check the share of the unused spares
    total = len(logic) + len(spares)
    free = sum(1 for name in spares if name not in used)
    share = 100.0 * free / total if total else 0.0
    in_use = len(spares) - free
    counted = (f"{free} unused spares of {total} placed cells ({len(logic)} logic, {in_use} spares in use)" if in_use else
               f"{len(spares)} spares of {total} placed cells ({len(logic)} logic)")
    checks.expect("share", share >= args.share, f"{counted}, {share:.2f}%, at least {args.share:g}%",
                  f"{counted}, {share:.2f}%, under {args.share:g}%")

    # Check the distance from every logic cell to its nearest cluster
    # Where spares are in use, each cell that the used cells leave beyond the
    # radius is named, with the cluster that reached it before.
    if not reached or not centres:
        raise CheckError("no logic cell or no cluster to measure")
    far = max(nearest, key=lambda name: nearest[name][0][0])
    (distance, cluster), _ = nearest[far]
    beyond = sorted(name for name, (best, _) in nearest.items() if best[0] > args.radius)
    say(f"{level}: distance is from a logic cell's centre to the nearest cluster's centre (the mean of its "
        + ("unused " if used else "") + "cells' centres)")
    if used and beyond:
        before = nearest_clusters({name: reached[name] for name in beyond}, whole)
        for name in beyond:
            (now, now_cluster), _ = nearest[name]
            (then, then_cluster), _ = before[name]
            say(f"{level}: {plain(name)} is {now:.1f} um from cluster c{now_cluster:02d}, beyond {args.radius:g} um, "
                f"and was {then:.1f} um from c{then_cluster:02d} before its spares were used")
    checks.expect("radius", distance <= args.radius,
                  f"farthest logic cell {plain(far)} is {distance:.1f} um from cluster c{cluster:02d}, within {args.radius:g} um",
                  f"farthest logic cell {plain(far)} is {distance:.1f} um from cluster c{cluster:02d}, beyond {args.radius:g} um "
                  f"({len(beyond)} cells beyond)")

    # Check where the spares stand
    barred = [(f"{kind} placement blockage", box) for kind, box in layout["blockages"]]
    if level in PARTITION_OF:
        partitions = {name: box for name, box in macros.items()
                      if PARTITION_NAME.match(plain(name)) and components[name][0] == PARTITION_OF[level]}
        if len(partitions) < 2:
            raise CheckError(f"found {len(partitions)} partition instances u_channel* at the top")
        channels = partition_channels(partitions)
        if not channels:
            raise CheckError(f"no channel found between the {len(partitions)} partition instances")
        for label, box in channels:
            say(f"{level}: channel {label}: ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")
        barred += [(f"channel {label}", box) for label, box in channels]
    for x1, y1, x2, y2 in args.keepout:
        if x2 <= x1 or y2 <= y1:
            raise CheckError(f"keep-out {x1:g} {y1:g} {x2:g} {y2:g} is not a rectangle")
        barred.append((f"keep-out ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})", (x1, y1, x2, y2)))
    barred += [(f"macro {plain(name)}", box) for name, box in macros.items()]
    say(f"{level}: {len(layout['blockages'])} placement blockages, {len(args.keepout)} keep-outs and "
        f"{len(macros)} macros bar spares")
    misplaced = defaultdict(list)
    for name, comp in sorted(spares.items()):
        box = box_of(comp, masters)
        if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
            misplaced["outside the die"].append(name)
        for label, area in barred:
            if overlaps(box, area):
                misplaced[label].append(name)
    for label, names in sorted(misplaced.items()):
        say(f"{level}: {len(names)} spares in {label}: {', '.join(names)}")
    checks.expect("places", not misplaced, "no spare in a blockage, channel, keep-out or macro",
                  f"{sum(len(names) for names in misplaced.values())} spares misplaced: "
                  + "; ".join(f"{len(names)} in {label}" for label, names in sorted(misplaced.items())))


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a final layout against their table and targets.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("table", help="spares table of the level (LEVEL_spares.csv)")
    parser.add_argument("--radius", type=float, required=True, help="largest distance in um from a logic cell to a cluster")
    parser.add_argument("--share", type=float, default=1.0, help="least share of spares among the placed cells, in percent")
    parser.add_argument("--keepout", type=float, nargs=4, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"),
                        help="rectangle in um where no spare may stand (repeatable)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a block besides the kit's (default at the top: the partition's abstract beside the DEF's build)")
    parser.add_argument("--spares-used", help="spares that an ECO uses (cluster,name,master,function)")
    parser.add_argument("--fault", choices=["remove_cluster", "resize", "spare_listed", "spare_unlisted"],
                        help="plant a fault in what is read; the check fails if the fault fails a check that the input passes")
    args = parser.parse_args()
    start = time.time()
    checks = Checks(quiet=False)
    clean = None

    try:
        # Read the masters
        lefs = list(KIT_LEFS)
        extra_lefs = list(args.lef)
        if args.level in PARTITION_OF and not extra_lefs:
            build = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(args.def_file))))
            partition = PARTITION_OF[args.level]
            extra_lefs.append(os.path.join(build, partition, "abstract", f"{partition}.lef"))
        masters = {}
        for path in lefs + extra_lefs:
            count = read_lef(path, masters)
            say(f"read {count} masters from {path}")

        # Read the layout and the table
        say(f"{args.level}: reading {args.def_file}")
        layout = read_def(args.def_file)
        if layout["design"] != args.level:
            raise CheckError(f"{args.def_file} holds design {layout['design']}, not {args.level}")
        unknown = sorted({comp[0] for comp in layout["components"].values() if comp[0] not in masters})
        if unknown:
            raise CheckError(f"no LEF for masters {unknown[:5]}")
        die = layout["die"]
        say(f"{args.level}: {len(layout['components'])} components, {len(layout['nets'])} nets, "
            f"{len(layout['blockages'])} placement blockage rectangles, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
        say(f"{args.level}: reading {args.table}")
        table = read_table(args.table)
        say(f"{args.level}: {len(table)} spares in the table")
        used = {}
        if args.spares_used:
            say(f"{args.level}: reading {args.spares_used}")
            used = read_used(args.spares_used)

        # Check the input as read, then plant the fault
        # A fault counts as caught only where it fails a check that the input
        # as read passes, so a layout that already fails can't hide it.
        if args.fault:
            say(f"{args.level}: checking the input as read, before the fault")
            clean = Checks(quiet=True)
            check_level(args, layout, table, masters, clean, used)
            say(f"{args.level}: the input as read fails {sorted(clean.failed) or 'no check'}")
            logic = sort_components(layout["components"], masters)[1]
            plant_fault(args.fault, layout, table, masters, logic, used)
        check_level(args, layout, table, masters, checks, used)
    except CheckError as error:
        checks.fail("run", str(error))
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        checks.fail("run", f"can't check: {type(error).__name__}: {error}")

    # A check that could not run exits 2, apart from one that ran and failed
    elapsed = f"in {time.time() - start:.0f} s"
    if "run" in checks.failed:
        say(f"{args.level}: FAIL, the check could not run {elapsed}")
        return 2
    if args.fault:
        caught = sorted(set(checks.failed) - set(clean.failed))
        if not caught:
            say(f"{args.level}: PASS, so the planted fault {args.fault} was not caught {elapsed}")
            return 0
        say(f"{args.level}: FAIL with the planted fault {args.fault}, caught by the checks {', '.join(caught)} {elapsed}")
        return 1
    if checks.failed:
        say(f"{args.level}: FAIL, {len(checks.failed)} failures {elapsed}")
        return 1
    say(f"{args.level}: PASS {elapsed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
