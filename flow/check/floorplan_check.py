#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Targets of each level
# The partition's rows may fill to 72%, the most that routed clean on met1 to
# met4. The top's bound is for a placed layout: with a 300 um spine its rows
# were 25.5% full and global routing overflowed, with 420 um 21.9%. The dies
# keep the requirements' 2:1 and about 1.3:1, and the bank gap the
# specification's 100 um.
# A chain through a partition may run on through the top's clk_sample flops to
# its port. The partition's share of each chain comes from its chain table.
TARGETS = {
    "trg_channel": {
        "aspect": (1.95, 2.05),
        "max_row_utilization": 0.72,
        "edges": [
            (r"smp_data\[\d+\]|smp_valid", "west"),
            (r".*", "east"),
        ],
        "lane_order": ("smp_data", "smp_valid", "west"),
        "scan_chains": {0: "clk_sample", 1: "clk_sample"},
        "pass_through": {},
        "max_supply_layer": "met4",
    },
    "snowpack_trg": {
        "aspect": (1.25, 1.35),
        "max_row_utilization": 0.25,
        "edges": [
            (r"smp[0-3]_.*", "west"),
            (r"trig_.*|rd_.*", "east"),
            (r"reg_.*|clk_reg|rst_reg_n", "north"),
            (r"clk_sample|rst_sample_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
        ],
        "lane_order": None,
        "scan_chains": {8: "clk_sample", 9: "clk_sample", 10: "clk_reg"},
        "pass_through": {2 * c + k: (f"u_channel{c}", k) for c in range(4) for k in range(2)},
        "pass_through_clock": "clk_sample",
        "max_chain_length": ("clk_sample", 1400),
        "max_supply_layer": "met5",
        "partitions": r"u_channel([0-3])",
        "partition_orient": "N",
        "max_partition_channel": 40.0,
        "bank_master": "sky130_sram_2kbyte_1rw1r_32x512_8",
        "bank_row_orients": ["FS", "N", "FS", "N"],
        "bank_gap": (90.0, 110.0),
        "sram_grid": 6.9,
        "sram_top_offset": (0.6, 1.0),
    },
}

# The 100 MHz grade keeps the 80 MHz floorplans
TARGETS["trg_channel_100"] = TARGETS["trg_channel"]
TARGETS["snowpack_trg_100"] = TARGETS["snowpack_trg"]

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
SPARE = re.compile(r"^spare_c\d+_")
SPARE_REASON = "spare, on no chain until an ECO uses it"
TAP_ROW = 14.0


class Report:
    def __init__(self):
        self.faults = 0

    def ok(self, text):
        print(f"check: ok    {text}", flush=True)

    def fault(self, text):
        print(f"check: FAULT {text}", flush=True)
        self.faults += 1

    def expect(self, good, text):
        (self.ok if good else self.fault)(text)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"check: FAIL, no file {path}")
    with open(path) as handle:
        return handle.read()


# Read the flow's settings through the flow's own makefile
def settings(config, names):
    command = ["make", "-s", "-f", os.path.join(FLOW_HOME, "Makefile"), f"DESIGN_CONFIG={config}",
               "WORK_HOME=/tmp/floorplan_check"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode:
        sys.exit(f"check: FAIL, the settings of {config} can't be read:\n{result.stderr}")
    found = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            found[name] = value.strip()
    return found


# Read masters from LEF: size, class and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            pins = {}
            for pin, text in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", text)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {name}", start.end())
    return [item.strip() for item in text[start.end():end].split(";") if item.strip().startswith("-")]


# Read the parts of a DEF that the checks need
def read_def(path):
    text = read(path)
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    dbu = design["dbu"]
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(int(x) / dbu, int(y) / dbu, int(count), int(step) / dbu) for x, y, count, step in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["components"] = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
        else:
            name, master = item.split()[1:3]
            design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")
    design["pins"] = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu) if placed else None,
            "net": net.group(1) if net else name,
        }
    design["nets"] = {}
    design["wire_layers"] = set()
    for item in section(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
    design["special"] = defaultdict(list)
    for item in section(text, "SPECIALNETS"):
        name = item.split()[1]
        for layer, width, coords in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?((?:\( [-\d* ]+ \) ?)+)", item):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", coords)
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2 / dbu
                design["special"][name].append((layer, min(int(x0), int(x1)) / dbu - half, min(int(y0), int(y1)) / dbu - half,
                                                max(int(x0), int(x1)) / dbu + half, max(int(y0), int(y1)) / dbu + half))
    return design


def box_of(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def edge_of(point, die):
    x, y = point
    gaps = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 2.0 else "inside"


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# Check utilization, halos and the tap rule
def check_placement(design, masters, targets, halo, report):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    low, high = targets["aspect"]
    report.expect(low <= aspect <= high, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1 ({low:g} to {high:g})")
    rows_area = sum(count * step * 2.72 for _, _, count, step in design["rows"])
    macros = {name: box_of(comp, masters) for name, comp in design["components"].items()
              if masters.get(comp[0], {}).get("class", "").startswith("BLOCK")}
    cells = {name: comp for name, comp in design["components"].items() if name not in macros
             and masters[comp[0]]["class"] != "CORE SPACER" and not re.search(r"__(fill|decap)", comp[0])}
    unplaced = [name for name, comp in design["components"].items() if comp[1] == "UNPLACED"]
    report.expect(not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    cell_area = sum(masters[comp[0]]["size"][0] * masters[comp[0]]["size"][1] for comp in cells.values())
    utilization = cell_area / rows_area if rows_area else 1.0
    report.expect(utilization <= targets["max_row_utilization"],
                  f"row utilization {utilization:.1%} (at most {targets['max_row_utilization']:.0%}), "
                  f"{len(cells)} cells, {cell_area:.0f} um2 in {rows_area:.0f} um2 of rows")
    if not macros:
        return macros
    keep_outs = {name: (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for name, box in macros.items()}
    inside = [name for name, comp in cells.items() for macro, area in keep_outs.items()
              if overlaps(box_of(comp, masters), area)]
    report.expect(not inside, f"no cell within the {halo[0]:g} x {halo[1]:g} um halos ({len(inside)} found {inside[:3]})")
    rows_in = [row for row in design["rows"] for area in keep_outs.values()
               if overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + 2.72), area)]
    report.expect(not rows_in, f"no row under a macro or its halo ({len(rows_in)} found)")
    short = [row for row in design["rows"] if row[2] * row[3] < TAP_ROW]
    report.expect(not short, f"no row segment under {TAP_ROW:g} um, where taps are missing ({len(short)} found)")
    grid = 0.005
    off_grid = [name for name, comp in design["components"].items() if name in macros and
                (abs(comp[2] / grid - round(comp[2] / grid)) > 1e-3 or abs(comp[3] / grid - round(comp[3] / grid)) > 1e-3)]
    report.expect(not off_grid, f"macros on the {grid} um manufacturing grid ({off_grid[:3]} off)")
    return macros


# Check the partitions and banks against the plan
def check_macros(design, masters, targets, macros, report):
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] + 2.72 for r in design["rows"]))
    comps = design["components"]
    partitions = {}
    for name in macros:
        match = re.fullmatch(targets["partitions"], name.replace("\\", ""))
        if match:
            partitions[int(match.group(1))] = name
    banks = {name: box for name, box in macros.items() if comps[name][0] == targets["bank_master"]}
    report.expect(sorted(partitions) == [0, 1, 2, 3], f"four partitions found by name ({sorted(partitions)})")
    report.expect(len(banks) == 8, f"eight banks found by master ({len(banks)})")
    if sorted(partitions) != [0, 1, 2, 3] or len(banks) != 8:
        return partitions

    # Partitions
    boxes = [macros[partitions[index]] for index in range(4)]
    orients = [comps[partitions[index]][4] for index in range(4)]
    report.expect(all(o == targets["partition_orient"] for o in orients), f"partitions unrotated ({orients})")
    report.expect(len({round(box[0], 3) for box in boxes}) == 1, "partitions in one column")
    report.expect(all(box[2] < min(b[0] for b in banks.values()) for box in boxes), "partitions west of the banks")
    channels = [boxes[index + 1][1] - boxes[index][3] for index in range(3)]
    report.expect(all(0 <= c <= targets["max_partition_channel"] for c in channels),
                  f"partition 0 to 3 stacked south to north with channels {[round(c, 2) for c in channels]} "
                  f"(at most {targets['max_partition_channel']:g} um)")

    # Banks
    ordered = sorted(banks, key=lambda name: (round(banks[name][1]), banks[name][0]))
    rows = [ordered[index:index + 2] for index in range(0, 8, 2)]
    for row, names in enumerate(rows):
        orients = [comps[name][4] for name in names]
        want = targets["bank_row_orients"][row]
        report.expect(all(o == want for o in orients), f"bank row {row} oriented {want} ({orients})")
        report.expect(abs(banks[names[0]][1] - banks[names[1]][1]) < 0.01, f"bank row {row} level")
    gaps = [banks[names[1]][0] - banks[names[0]][2] for names in rows]
    low, high = targets["bank_gap"]
    report.expect(all(low <= gap <= high for gap in gaps), f"bank column gap {gaps[0]:.2f} um ({low:g} to {high:g})")
    low, high = targets["sram_top_offset"]
    offsets = [round(box[3] % targets["sram_grid"], 3) for box in banks.values()]
    report.expect(all(low <= offset <= high for offset in offsets),
                  f"bank top edges {sorted(set(offsets))} um above a {targets['sram_grid']} um line ({low:g} to {high:g})")

    # Margins to the core's edges: flush, or wide enough for tapped rows
    halo = targets["halo"]
    for name, box in macros.items():
        for gap, side in ((box[0] - core[0], "west"), (core[2] - box[2], "east"),
                          (box[1] - core[1], "south"), (core[3] - box[3], "north")):
            if side in ("west", "east") and 0.01 < gap < TAP_ROW + halo[0]:
                report.fault(f"{name} leaves {gap:.2f} um to the core's {side} edge")
    return partitions


# Check which edge each port is on, and the lanes' order
def check_pins(design, masters, targets, partitions, macros, max_layer, report):
    die = design["die"]
    wrong, layers = [], []
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        want = next(edge for pattern, edge in targets["edges"] if re.fullmatch(pattern, name.replace("\\", "")))
        have = edge_of(pin["at"], die)
        if have != want:
            wrong.append(f"{name} on {have}, wanted {want}")
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(max_layer):
            layers.append(f"{name} on {pin['layer']}")
    report.expect(not wrong, f"{len(design['pins'])} pins on their edges ({len(wrong)} wrong: {wrong[:3]})")
    report.expect(not layers, f"pins at most on {max_layer} ({layers[:3]})")
    if targets["lane_order"]:
        bus, last, edge = targets["lane_order"]
        bits = sorted((bit_of(name), pin["at"][1]) for name, pin in design["pins"].items()
                      if name.startswith(bus + "[") and pin["at"])
        ys = [y for _, y in bits]
        top = design["pins"].get(last, {}).get("at")
        report.expect(ys == sorted(ys) and top and top[1] > ys[-1],
                      f"{bus} in lane order from the south, {last} at the north end")
    for index, name in partitions.items():
        box = macros[name]
        away = [pin for pin, data in design["pins"].items() if pin.startswith(f"smp{index}_") and data["at"]
                and not box[1] <= data["at"][1] <= box[3]]
        report.expect(not away, f"smp{index}_* beside {name} ({len(away)} away)")


# Check the routing layers in the settings and in the layout
def check_layers(design, config, targets, macros, report):
    report.expect(config.get("MIN_ROUTING_LAYER", "met1") == "met1" and config.get("MAX_ROUTING_LAYER") == "met4",
                  f"signals on met1 to met4 ({config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')})")
    clock_layer = config.get("MIN_CLK_ROUTING_LAYER", "met1")
    report.expect(clock_layer in LAYERS[1:5], f"clocks from {clock_layer} up to met4")
    high = [layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("met4")]
    report.expect(not high, f"no signal wire above met4 ({high})")
    supply_layers = {shape[0] for shapes in design["special"].values() for shape in shapes}
    limit = targets["max_supply_layer"]
    above = [layer for layer in supply_layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(limit)]
    report.expect(supply_layers and not above, f"supply straps at most on {limit} ({sorted(supply_layers)})")
    if limit == "met5":
        for name, box in macros.items():
            for net in ("VDD", "VSS"):
                crossing = [s for s in design["special"].get(net, []) if s[0] == "met5"
                            and s[1] <= box[0] and s[3] >= box[2] and box[1] <= s[2] <= box[3]]
                if not crossing:
                    report.fault(f"no met5 {net} strap crosses {name}")
        report.ok(f"met5 straps of both supplies cross all {len(macros)} macros")


# Trace each scan chain from its input port to its output port
def check_scan(design, masters, targets, block_lengths, used, report):
    comps = design["components"]
    pin_net, loads, driver = {}, defaultdict(list), {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
            else:
                direction = masters.get(comps.get(inst, ("?",))[0], {}).get("pins", {}).get(pin, "INPUT")
            if (inst == "PIN") == (direction == "INPUT"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return comps[inst][0] if inst in comps else ""

    def is_flop(inst):
        return re.search(r"__(s|e|se)?df\w*_\d+$", master(inst)) is not None

    def is_buffer(inst):
        return re.search(r"__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master(inst)) is not None

    # Loads that a net reaches through buffers and inverters
    def reach(net, depth=16):
        found, nets = [], [net]
        for _ in range(depth):
            following = []
            for each in nets:
                for load in loads.get(each, []):
                    if load[0] != "PIN" and is_buffer(load[0]) and load[1] == "A":
                        output = "Y" if "Y" in masters[master(load[0])]["pins"] else "X"
                        following.append(pin_net.get((load[0], output)))
                    else:
                        found.append(load)
            nets = [each for each in following if each]
            if not nets:
                break
        return found

    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            inputs = [candidate for candidate in ("CLK", "A") if (inst, candidate) in pin_net]
            if not inputs:
                return None
            net = pin_net[(inst, inputs[0])]
        return None

    # Follow SCD successors from a net to the port that ends the chain
    def follow(net, port):
        order = []
        while net is not None and len(order) <= len(flops):
            found = reach(net)
            scd = [load for load in found if load[1] == "SCD"]
            ports = [load for load in found if load[0] == "PIN" and load[1].startswith("scan_out[")]
            if len(scd) == 1 and not ports:
                order.append(scd[0][0])
                net = pin_net.get((scd[0][0], "Q"))
                continue
            return order, not scd and ports == [("PIN", port)]
        return order, False

    # Check the clock and the last register of a chain's own part
    def check_own(chain, clock, order):
        for inst in order:
            on_chain[inst] += 1
        roots = {clock_root(pin_net.get((inst, "CLK"))) for inst in order}
        report.expect(roots == {clock}, f"chain {chain} shifts on {clock} alone ({sorted(str(r) for r in roots)})")
        last = order[-1]
        functional = [load for load in reach(pin_net.get((last, "Q"), "")) if load[1] != "SCD" and load[0] != "PIN"]
        first_stage = "first_stage" in last or (len(functional) == 1 and functional[0][1] == "D" and is_flop(functional[0][0]))
        report.expect(not first_stage, f"chain {chain} ends on {last.replace(chr(92), '')}, no synchronizer's first stage")

    flops = [name for name in comps if is_flop(name)]
    plain = [name for name in flops if "SCD" not in masters.get(master(name), {}).get("pins", {})]
    report.expect(not plain, f"{len(flops)} registers all scan flops ({len(plain)} plain: {plain[:3]})")
    on_chain = defaultdict(int)
    lengths = {}
    for chain, clock in sorted(targets["scan_chains"].items()):
        order, ended = follow(pin_net.get(("PIN", f"scan_in[{chain}]")), f"scan_out[{chain}]")
        report.expect(ended and order, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(order)} flops")
        if order:
            check_own(chain, clock, order)
        lengths[chain] = (clock, 0, len(order))

    # Chains through a partition may go on through the top's own flops
    for chain, (inst, bit) in sorted(targets["pass_through"].items()):
        clock = targets["pass_through_clock"]
        into = (inst, f"scan_in[{bit}]") in reach(pin_net.get(("PIN", f"scan_in[{chain}]"), ""))
        order, ended = follow(pin_net.get((inst, f"scan_out[{bit}]")), f"scan_out[{chain}]")
        report.expect(into and ended, f"chain {chain} passes through {inst} chain {bit}, then {len(order)} flops to scan_out[{chain}]")
        if order:
            check_own(chain, clock, order)
        block = None if isinstance(block_lengths, str) else block_lengths.get(bit)
        lengths[chain] = (clock, block, len(order))
    # Leave the unused spare flops out, which no chain may hold
    # A spare flop that an ECO uses is a register like any other.
    spares = [name for name in flops if SPARE.match(name.replace(chr(92), "")) and name.replace(chr(92), "") not in used]
    for name in spares:
        if not on_chain[name]:
            print(f"check: exempt {name}: {SPARE_REASON}", flush=True)
    for name in sorted(name for name in flops if name.replace(chr(92), "") in used):
        print(f"check: spare in use {name} ({used[name.replace(chr(92), '')]}), on {on_chain[name]} of the chains", flush=True)
    chained = [name for name in spares if on_chain[name]]
    report.expect(not chained, f"{len(spares)} spare flops on no chain ({len(chained)} on one: {chained[:3]})")
    missing = [name for name in flops if on_chain[name] != 1 and name not in spares]
    report.expect(not missing, f"every register on exactly one chain ({len(missing)} not: {[m.replace(chr(92), '') for m in missing[:3]]})")

    # Chain lengths, with the partition's share from its chain table
    if "max_chain_length" in targets:
        clock, limit = targets["max_chain_length"]
        if isinstance(block_lengths, str):
            report.fault(f"chains through a partition can't be held to {limit}: {block_lengths}")
        for chain, (chain_clock, block, own) in sorted(lengths.items()):
            if chain_clock != clock or block is None and isinstance(block_lengths, str):
                continue
            if block is None:
                report.fault(f"chain {chain} length unknown, the partition's table has no chain {targets['pass_through'][chain][1]}")
                continue
            report.expect(block + own <= limit, f"chain {chain} holds {block + own} registers "
                          f"({block} in the partition, {own} own), at most {limit} on {clock}")


# Read the partition's chain lengths from its chain table, or say why not
def read_block_table(path):
    if not path:
        return "no SCAN_BLOCK_TABLE setting"
    path = os.path.join(ROOT, path)
    if not os.path.isfile(path):
        return f"no partition chain table {path}"
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    try:
        lengths = {int(row["chain"]): int(row["length"]) for row in rows}
    except (KeyError, TypeError, ValueError):
        return f"the chains and lengths of {path} can't be read"
    return lengths or f"{path} has no rows"


# Read the spare cells that an ECO uses, by name with their function
def read_used(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["cluster", "name", "master", "function"]
    if not rows or [field.strip() for field in rows[0]] != header:
        sys.exit(f"check: FAIL, {path} does not start with {','.join(header)}")
    used = {}
    for row in rows[1:]:
        if "".join(row).strip():
            if len(row) != len(header) or not SPARE.match(row[1].strip()):
                sys.exit(f"check: FAIL, {path} has a row that is not a spare: {row}")
            used[row[1].strip()] = row[3].strip() or "no function given"
    return used


# Put a known fault into the design, which the checks must catch
def plant_fault(design, fault):
    die = design["die"]
    if fault == "pin_edge":
        for name, pin in sorted(design["pins"].items()):
            if pin["at"] and edge_of(pin["at"], die) == "west":
                pin["at"] = (die[2], pin["at"][1])
                print(f"check: fault planted, {name} moved to the east edge")
                return
    if fault == "scan_break":
        for net, terms in sorted(design["nets"].items()):
            for term in terms:
                if term[1] == "SCD" and not SPARE.match(term[0].replace(chr(92), "")):
                    terms.remove(term)
                    print(f"check: fault planted, {term[0].replace(chr(92), '')} SCD taken off {net}")
                    return
    sys.exit(f"check: FAIL, no place for the fault {fault}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--config", help="the level's config.mk (default flow/LEVEL/config.mk)")
    parser.add_argument("--fault", choices=["pin_edge", "scan_break"], help="plant a fault, and pass only if it is caught")
    parser.add_argument("--spares-used", help="spare cells that an ECO uses (cluster,name,master,function)")
    args = parser.parse_args()

    config_path = os.path.abspath(args.config or os.path.join(ROOT, "flow", args.level, "config.mk"))
    read(config_path)
    names = ["SC_LEF", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER",
             "MACRO_PLACE_HALO", "SCAN_CHAINS", "SCAN_FIRST_CHAIN", "SCAN_BLOCK_TABLE"]
    config = settings(config_path, names)
    targets = dict(TARGETS[args.level])

    # Read the layout and its masters
    print(f"check: {args.level} in {args.def_file}", flush=True)
    design = read_def(args.def_file)
    masters = read_lefs(config["SC_LEF"].split() + config.get("ADDITIONAL_LEFS", "").split())
    unknown = {comp[0] for comp in design["components"].values() if comp[0] not in masters}
    if unknown:
        sys.exit(f"check: FAIL, no LEF for {sorted(unknown)[:5]}")
    if args.fault:
        plant_fault(design, args.fault)

    # Check the scan settings against the targets
    report = Report()
    chains = {}
    first = int(config.get("SCAN_FIRST_CHAIN") or 0)
    for entry in config.get("SCAN_CHAINS", "").split():
        clock, count = entry.split(":")
        for index in range(int(count)):
            chains[first + len(chains)] = clock
    report.expect(chains == targets["scan_chains"], f"SCAN_CHAINS gives chains {chains}")

    halo = tuple(float(v) for v in (config.get("MACRO_PLACE_HALO") or "0 0").split())
    targets["halo"] = halo
    macros = check_placement(design, masters, targets, halo, report)
    partitions = check_macros(design, masters, targets, macros, report) if "partitions" in targets else {}
    check_pins(design, masters, targets, partitions, macros, config.get("MAX_ROUTING_LAYER", "met4"), report)
    check_layers(design, config, targets, macros, report)
    block_lengths = read_block_table(config.get("SCAN_BLOCK_TABLE")) if targets["pass_through"] else {}
    used = {}
    if args.spares_used:
        if not os.path.isfile(args.spares_used):
            sys.exit(f"check: FAIL, no file {args.spares_used}")
        used = read_used(args.spares_used)
        missing = sorted(name for name in used if name not in design["components"])
        report.expect(not missing, f"{len(used)} spares in use, all in the layout ({missing[:3]} missing)")
    check_scan(design, masters, targets, block_lengths, used, report)

    # Report
    if args.fault:
        if report.faults:
            print(f"check: PASS, the planted fault was caught ({report.faults} faults)")
            return 0
        print("check: FAIL, the planted fault was not caught")
        return 1
    if report.faults:
        print(f"check: FAIL, {report.faults} faults")
        return 1
    print("check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
