#!/usr/bin/env python3
"""Static scan chain trace of the gate-level netlists."""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict

HEADER = ["chain", "clock", "block", "block_chain", "block_length", "own_length", "length", "first", "last"]

REGISTER = re.compile(r"^sky130_fd_sc_hd__(s|e|se)?df\w*_\d+$")
PASSIVE = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|dlyb\w*|clkdlybuf\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(s?dlclkp|dlclkp)\w*_\d+$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
SPARE = re.compile(r"^spare_c\d+_")
SPARE_NAME = re.compile(r"^spare_c(\d+)_\w+$")
SPARE_REASON = "spare, on no chain until an ECO uses it"
USED_HEADER = ["cluster", "name", "master", "function"]
FAULTS = ("spare_listed", "spare_unlisted")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Parse the modules of a structural netlist
def read_netlist(path):
    if not os.path.isfile(path):
        raise TraceError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise TraceError(f"{path}: expected a module, found {tokens[position]!r}")
        module, position = read_module(tokens, position + 1, path)
        modules[module["name"]] = module
    if not modules:
        raise TraceError(f"{path}: no module")
    return modules


def read_module(tokens, position, path):
    module = {"name": tokens[position], "ports": {}, "ranges": {}, "instances": []}

    def statement(start):
        end = start
        depth = 0
        while end < len(tokens):
            token = tokens[end]
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return tokens[start:end], end + 1
            end += 1
        raise TraceError(f"{path}: module {module['name']} does not end")

    _, position = statement(position)
    while True:
        if position >= len(tokens):
            raise TraceError(f"{path}: module {module['name']} has no endmodule")
        if tokens[position] == "endmodule":
            return module, position + 1
        words, position = statement(position)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = [word for word in words[1:] if word not in ("wire", "reg", "signed")]
            span = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                span = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in [word for word in rest if word != ","]:
                if span:
                    module["ranges"][name] = span
                if keyword in ("input", "output", "inout"):
                    module["ports"][name] = keyword
        elif keyword == "assign":
            equal = words.index("=")
            targets = expand(words[1:equal], module, path)
            sources = expand(words[equal + 1:], module, path)
            if len(targets) != len(sources):
                raise TraceError(f"{path}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                module["instances"].append(("assign", f"assign{len(module['instances'])}", {"X": [target], "A": [source]}))
        else:
            module["instances"].append(read_instance(words, module, path))


def read_instance(words, module, path):
    cell = words[0]
    index = 1
    if words[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(words[index], 0)
            index += 1
            if depth == 0:
                break
    name = words[index]
    if words[index + 1] != "(" or words[-1] != ")":
        raise TraceError(f"{path}: can't read the instance {plain(name)} of {cell}")
    body = words[index + 2:-1]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise TraceError(f"{path}: instance {plain(name)} has a connection by order")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = expand(body[position + 3:end], module, path)
        position = end + 1
    return cell, name, pins


# Turn an expression into a list of net bits, most significant first
def expand(words, module, path):
    bits = []
    position = 0
    words = [word for word in words if word not in ("{", "}")]
    while position < len(words):
        word = words[position]
        if word == ",":
            position += 1
            continue
        if "'" in word:
            width = int(word.split("'")[0] or 1)
            bits.extend([None] * width)
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == "]":
                bits.append(f"{word}[{words[position + 2]}]")
                position += 4
            elif words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                raise TraceError(f"{path}: can't read {' '.join(words)}")
            continue
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            raise TraceError(f"{path}: can't read {' '.join(words)}")
        if word in module["ranges"]:
            high, low = module["ranges"][word]
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(word)
        position += 1
    return bits


class Level:
    """One module's nets, loads and drivers, with its registers and chains."""

    def __init__(self, module, modules, partition):
        self.module = module
        self.modules = modules
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        for name, direction in module["ports"].items():
            for bit in self.port_bits(module, name):
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads[bit].append(("PORT", bit))
        for cell, name, pins in module["instances"]:
            self.cells[name] = cell
            for pin, bits in pins.items():
                for pin_bit, net in self.pin_bits(cell, pin, bits):
                    if net is None:
                        continue
                    self.pin_net[(name, pin_bit)] = net
                    if self.is_output(cell, pin):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.registers = sorted(name for name, cell in self.cells.items() if REGISTER.match(cell))
        self.spares = [name for name in self.registers if SPARE.match(plain(name))]
        self.partitions = sorted(name for name, cell in self.cells.items() if cell == partition and cell != module["name"])
        self.register_set = set(self.registers)
        self.partition_set = set(self.partitions)
        self.index_outputs()

    @staticmethod
    def port_bits(module, name):
        if name not in module["ranges"]:
            return [name]
        high, low = module["ranges"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules and pin in self.modules[cell]["ranges"]:
            names = self.port_bits(self.modules[cell], pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise TraceError(f"pin {pin} of a {cell} takes {len(names)} bits, {len(bits)} given")
        return zip(names, bits)

    def is_output(self, cell, pin):
        if cell == "assign":
            return pin == "X"
        if cell in self.modules:
            return self.modules[cell]["ports"].get(pin) == "output"
        if cell.startswith("sky130_fd_sc_hd__"):
            return pin in CELL_OUTPUTS
        return pin.startswith("dout")

    def passive(self, inst):
        cell = self.cells.get(inst, "")
        return cell == "assign" or PASSIVE.match(cell) is not None

    # Loads that nets reach through buffers, inverters and delay cells
    def reach(self, nets):
        found, seen = [], set(nets)
        while nets:
            following = []
            for each in nets:
                for inst, pin in self.loads.get(each, []):
                    if inst != "PORT" and pin == "A" and self.passive(inst):
                        for output in self.outputs[inst]:
                            if output not in seen:
                                seen.add(output)
                                following.append(output)
                    else:
                        found.append((inst, pin))
            nets = following
        return found

    def index_outputs(self):
        self.outputs = defaultdict(list)
        for (inst, pin), net in self.pin_net.items():
            if pin in ("X", "Y", "Q", "Q_N") and self.is_output(self.cells[inst], pin):
                self.outputs[inst].append(net)

    # Port that a clock net comes from, through buffers and clock gates
    def clock_root(self, net):
        for _ in range(128):
            source = self.driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PORT":
                return pin
            cell = self.cells[inst]
            if self.passive(inst):
                net = self.pin_net.get((inst, "A"))
            elif CLOCK_GATE.match(cell):
                net = self.pin_net.get((inst, "CLK"))
            else:
                return None
        return None


# Follow one chain of a level from its scan_in port
def walk(level, chain, partition_chains):
    steps = []
    port = f"scan_in[{chain}]"
    if level.driver.get(port) != ("PORT", port):
        raise TraceError(f"no input port {port}")
    nets = [port]
    limit = len(level.registers) + len(level.partitions) + 2
    while len(steps) <= limit:
        found = level.reach(nets)
        successors = [(inst, pin) for inst, pin in found if
                      (inst == "PORT" and pin.startswith("scan_out[")) or
                      (inst != "PORT" and pin == "SCD" and inst in level.register_set) or
                      (inst in level.partition_set and pin.startswith("scan_in["))]
        if len(successors) != 1:
            names = [f"{plain(inst)}/{pin}" for inst, pin in successors[:4]]
            place = f"after {plain(steps[-1][1])}" if steps else f"at scan_in[{chain}]"
            raise TraceError(f"chain {chain} {'forks' if successors else 'stops'} {place}, step {len(steps)}, "
                             f"with {len(successors)} scan loads {names}")
        inst, pin = successors[0]
        if inst == "PORT":
            if pin != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {pin}")
            return steps
        if pin == "SCD":
            steps.append(("own", inst))
            nets = level.outputs.get(inst, [])
            continue
        bit = int(re.search(r"\[(\d+)\]", pin).group(1))
        if partition_chains.get(bit) is None:
            raise TraceError(f"chain {chain} enters {plain(inst)} at {pin}, which has no traced chain")
        steps.append(("block", inst, bit))
        net = level.pin_net.get((inst, f"scan_out[{bit}]"))
        if net is None:
            raise TraceError(f"chain {chain}: {plain(inst)}/scan_out[{bit}] is not connected")
        nets = [net]
    raise TraceError(f"chain {chain} loops")


# Trace every chain of a level, and list its registers in shift order
def trace_level(name, modules, partition, partition_chains, partition_registers, faults):
    if name not in modules:
        raise TraceError(f"no module {name} in the netlist")
    module = modules[name]
    for port in ("scan_in", "scan_out"):
        if port not in module["ranges"]:
            raise TraceError(f"{name} has no {port} bus")
    high, low = module["ranges"]["scan_in"]
    if module["ranges"]["scan_out"] != (high, low) or low != 0:
        raise TraceError(f"{name} scan_in and scan_out differ in width")
    level = Level(module, modules, partition)
    print(f"scan_trace: {name}: {len(level.cells)} instances, {len(level.registers)} registers, "
          f"{len(level.partitions)} partitions", flush=True)

    chains = {}
    for chain in range(high + 1):
        try:
            steps = walk(level, chain, partition_chains or {})
        except TraceError as error:
            faults.append(f"{name}: {error}")
            chains[chain] = None
            continue
        own = [step[1] for step in steps if step[0] == "own"]
        blocks = [step for step in steps if step[0] == "block"]
        registers, clocks = [], set()
        for step in steps:
            if step[0] == "own":
                registers.append(plain(step[1]))
                clocks.add(level.clock_root(level.pin_net.get((step[1], "CLK"))))
            else:
                _, inst, bit = step
                inner = partition_chains[bit]
                registers.extend(f"{plain(inst)}/{register}" for register in inner["registers"])
                for root in inner["clocks"]:
                    clocks.add(level.clock_root(level.pin_net.get((inst, root))) if root else None)
        chains[chain] = {
            "registers": registers,
            "own": own,
            "block": plain(blocks[0][1]) if blocks else "",
            "block_chain": str(blocks[0][2]) if blocks else "",
            "block_length": sum(len(partition_chains[step[2]]["registers"]) for step in blocks),
            "blocks": len(blocks),
            "clocks": clocks,
        }
    spares = set(level.spares)
    every = {"registers": [plain(register) for register in level.registers if register not in spares],
             "spares": [plain(register) for register in level.spares]}
    for inst in level.partitions:
        for part in ("registers", "spares"):
            every[part].extend(f"{plain(inst)}/{register}" for register in partition_registers[part])
    return level, chains, every


def read_table(path, chains):
    if not os.path.isfile(path):
        raise TraceError(f"no chain table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        raise TraceError(f"{path}: header is not {','.join(HEADER)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(HEADER):
            raise TraceError(f"{path} line {number}: {len(row)} fields, {len(HEADER)} expected")
        entry = dict(zip(HEADER, (field.strip() for field in row)))
        try:
            chain = int(entry["chain"])
            for field in ("block_length", "own_length", "length"):
                entry[field] = int(entry[field])
        except ValueError:
            raise TraceError(f"{path} line {number}: a number field is not a number") from None
        if chain in table:
            raise TraceError(f"{path} line {number}: chain {chain} given twice")
        if entry["length"] != entry["block_length"] + entry["own_length"]:
            raise TraceError(f"{path} line {number}: length {entry['length']} is not block_length plus own_length")
        table[chain] = entry
    missing = sorted(set(chains) - set(table))
    extra = sorted(set(table) - set(chains))
    if missing or extra:
        raise TraceError(f"{path}: rows missing for chains {missing}, rows for chains that don't exist {extra}")
    return table


# Compare a level's chains with its table
def compare(name, chains, table, every, used, faults):
    print(f"scan_trace: {name}: chain  clock       block        length  block   own  first .. last", flush=True)
    for chain, found in sorted(chains.items()):
        if found is None:
            print(f"scan_trace: {name}: {chain:5d}  not traced", flush=True)
            continue
        row = table[chain]
        own = found["own"]
        measured = {
            "clock": sorted(str(clock) for clock in found["clocks"]),
            "block": found["block"],
            "block_chain": found["block_chain"],
            "block_length": found["block_length"],
            "own_length": len(own),
            "length": len(found["registers"]),
            "first": plain(own[0]) if own else "",
            "last": plain(own[-1]) if own else "",
        }
        print(f"scan_trace: {name}: {chain:5d}  {'/'.join(measured['clock']) or '-':10s}  "
              f"{(measured['block'] + ':' + measured['block_chain']) if measured['block'] else '-':11s}  "
              f"{measured['length']:6d}  {measured['block_length']:5d}  {measured['own_length']:4d}  "
              f"{measured['first'] or '-'} .. {measured['last'] or '-'}", flush=True)
        if found["blocks"] > 1:
            faults.append(f"{name}: chain {chain} passes through {found['blocks']} partitions, the table holds one")
        if measured["clock"] and measured["clock"] != [row["clock"]]:
            faults.append(f"{name}: chain {chain} shifts on {measured['clock']}, table gives {row['clock']}")
        for field in HEADER[2:]:
            want = plain(row[field]) if isinstance(row[field], str) else row[field]
            if measured[field] != want:
                faults.append(f"{name}: chain {chain} {field} is {measured[field]!r}, table gives {want!r}")
    membership(name, chains, every, used, faults)


# Hold every register to exactly one chain, and every unused spare flop to none
# A spare flop that an ECO uses counts as a register of the design.
def membership(name, chains, every, used, faults, quiet=False):
    place = {}
    count = Counter()
    for chain, found in chains.items():
        for register in (found or {}).get("registers", []):
            count[register] += 1
            place[register] = chain
    spares = [register for register in every["spares"] if register not in used]
    registers = every["registers"] + [register for register in every["spares"] if register in used]
    off = [register for register in registers if count[register] != 1]
    known = set(registers)
    spare_set = set(spares)
    chained_spares = [register for register in count if register in spare_set]
    stray = [register for register in count if register not in known and register not in spare_set]
    if not quiet:
        in_use = len(registers) - len(every["registers"])
        print(f"scan_trace: {name}: {sum(count.values())} registers on {len(chains)} chains, {len(registers)} in the design "
              + (f"({in_use} of them spare flops in use) " if in_use else "")
              + f"besides {len(spares)} spare flops", flush=True)

        # List the spare flops in use, and those that the chains leave out
        for register in sorted(known - set(every["registers"])):
            where = f"on chain {place[register]}" if register in place else "on no chain"
            print(f"scan_trace: {name}: {register}: spare in use ({used[register]}), {where}", flush=True)
        for register in spares:
            if register not in count:
                print(f"scan_trace: {name}: {register}: {SPARE_REASON}", flush=True)
    if off:
        faults.append(f"{name}: {len(off)} registers not on exactly one chain {off[:3]}")
    if chained_spares:
        faults.append(f"{name}: {len(chained_spares)} spare flops on a chain {chained_spares[:3]}")
    if stray:
        faults.append(f"{name}: {len(stray)} chain registers that are not in the design {stray[:3]}")


# Read the spare cells that an ECO uses
def read_used(path):
    if not os.path.isfile(path):
        raise TraceError(f"no list of used spares {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != USED_HEADER:
        raise TraceError(f"{path}: header is not {','.join(USED_HEADER)}")
    used = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(USED_HEADER):
            raise TraceError(f"{path} line {number}: {len(row)} fields, {len(USED_HEADER)} expected")
        entry = dict(zip(USED_HEADER, (field.strip() for field in row)))
        match = SPARE_NAME.match(entry["name"])
        cluster = re.fullmatch(r"c?(\d+)", entry["cluster"])
        if not match or not cluster or int(match.group(1)) != int(cluster.group(1)):
            raise TraceError(f"{path} line {number}: {entry['name']} is not a spare of cluster {entry['cluster']}")
        if entry["name"] in used:
            raise TraceError(f"{path} line {number}: {entry['name']} given twice")
        used[entry["name"]] = entry
    return used


# Check the used spares against the netlist, and keep the flops among them
def used_flops(name, level, used, faults):
    flops = {}
    for spare, entry in sorted(used.items()):
        cell = next((level.cells[inst] for inst in (spare, "\\" + spare) if inst in level.cells), None)
        if cell is None:
            faults.append(f"{name}: the used spare {spare} is not in the netlist")
        elif cell != entry["master"]:
            faults.append(f"{name}: the used spare {spare} is a {cell}, the list gives {entry['master']}")
        elif REGISTER.match(cell):
            flops[spare] = entry["function"] or "no function given"
    print(f"scan_trace: {name}: {len(used)} spare cells in use, {len(flops)} of them flops", flush=True)
    return flops


# Plant a fault in the list of used spares
def plant_fault(fault, every, used, chains):
    on_chain = {register for found in chains.values() if found for register in found["registers"]}
    changed = dict(used)
    if fault == "spare_listed":
        spare = next((register for register in every["spares"] if register not in used and "/" not in register
                      and register not in on_chain), None)
        if spare is None:
            raise TraceError("no unused spare flop for the fault spare_listed")
        changed[spare] = "listed by the fault"
        return changed, f"{spare} listed as in use while it stays on no chain"
    if fault == "spare_unlisted":
        spare = next((register for register in sorted(used) if register in on_chain), None)
        if spare is None:
            raise TraceError("no used spare flop on a chain for the fault spare_unlisted")
        del changed[spare]
        return changed, f"{spare} left off the list while it is on a chain"
    raise TraceError(f"unknown fault {fault}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the netlists and compare them with the chain tables.")
    parser.add_argument("--partition", default="trg_channel", help="the partition's module (default trg_channel)")
    parser.add_argument("--top", default="snowpack_trg", help="the top's module (default snowpack_trg)")
    parser.add_argument("--level", action="append", help="level to check, the partition or the top (default both)")
    parser.add_argument("--channel-netlist", help="default build/PARTITION/final/PARTITION.v")
    parser.add_argument("--top-netlist", help="default build/TOP/final/TOP.v")
    parser.add_argument("--channel-table", help="default build/PARTITION/final/PARTITION_scan_chains.csv")
    parser.add_argument("--top-table", help="default build/TOP/final/TOP_scan_chains.csv")
    parser.add_argument("--top-spares-used", help="spare cells that an ECO of the top uses (cluster,name,master,function)")
    parser.add_argument("--fault", action="append", choices=FAULTS, default=[],
                        help="plant a fault in the top's used spares; the trace fails unless each is caught")
    args = parser.parse_args()
    partition, top = args.partition, args.top
    levels = args.level or [partition, top]
    unknown = [level for level in levels if level not in (partition, top)]
    if unknown:
        parser.error(f"--level {unknown[0]} is neither {partition} nor {top}")
    args.channel_netlist = args.channel_netlist or f"build/{partition}/final/{partition}.v"
    args.top_netlist = args.top_netlist or f"build/{top}/final/{top}.v"
    args.channel_table = args.channel_table or f"build/{partition}/final/{partition}_scan_chains.csv"
    args.top_table = args.top_table or f"build/{top}/final/{top}_scan_chains.csv"
    faults = []
    start = time.time()

    try:
        # Trace the partition, which the top's chains pass through
        print(f"scan_trace: reading {args.channel_netlist}", flush=True)
        partition_modules = read_netlist(args.channel_netlist)
        _, partition_chains, partition_every = trace_level(partition, partition_modules, partition, None, None, faults)
        if partition in levels:
            table = read_table(args.channel_table, partition_chains)
            compare(partition, partition_chains, table, partition_every, {}, faults)

        # Trace the top with the partition in each of its places
        if top in levels:
            print(f"scan_trace: reading {args.top_netlist}", flush=True)
            top_modules = read_netlist(args.top_netlist)
            top_modules[partition] = partition_modules[partition]
            top_level, top_chains, top_every = trace_level(top, top_modules, partition, partition_chains, partition_every, faults)
            used = {}
            if args.top_spares_used:
                print(f"scan_trace: reading {args.top_spares_used}", flush=True)
                used = used_flops(top, top_level, read_used(args.top_spares_used), faults)
            else:
                print(f"scan_trace: {top}: no list of used spares, so every spare flop counts as unused", flush=True)
            table = read_table(args.top_table, top_chains)
            compare(top, top_chains, table, top_every, used, faults)

            # Plant each fault in the used spares, and check that it fails
            # A fault counts as caught only where the input as read passes.
            clean = []
            membership(top, top_chains, top_every, used, clean, quiet=True)
            for fault in args.fault:
                changed, text = plant_fault(fault, top_every, used, top_chains)
                print(f"scan_trace: fault planted: {fault}: {text}", flush=True)
                found = []
                membership(top, top_chains, top_every, changed, found, quiet=True)
                if clean:
                    faults.append(f"the fault {fault} can't be judged, since the input as read fails")
                elif found:
                    print(f"scan_trace: the fault {fault} was caught: {found[0]}", flush=True)
                else:
                    faults.append(f"the fault {fault} was not caught")
        elif args.fault:
            raise TraceError(f"the faults {args.fault} need the level {top}")
    except TraceError as error:
        faults.append(str(error))
    except (OSError, ValueError, IndexError, KeyError) as error:
        faults.append(f"can't trace: {type(error).__name__}: {error}")

    for fault in faults:
        print(f"scan_trace: FAIL: {fault}", flush=True)
    print(f"scan_trace: {'PASS' if not faults else 'FAIL'} ({' '.join(levels)}) in {time.time() - start:.0f} s", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
