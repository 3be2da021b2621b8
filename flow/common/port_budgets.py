#!/usr/bin/env python3
"""Port budgets of a level by interface and mode"""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/common/port_budgets.py"
INTERFACES = [
    ("samples", r"smp[0-9]*_(data|valid)"),
    ("selection", r"sel_\w+"),
    ("configuration", r"cfg_\w+"),
    ("run", r"run"),
    ("reset", r"rst_\w+"),
    ("event", r"evt_\w+"),
    ("record", r"rec_\w+"),
    ("fraction", r"frac\w*"),
    ("read", r"rd_\w+"),
    ("trigger", r"trig_\w+"),
    ("register", r"reg_\w+"),
    ("scan", r"scan_(in|out)"),
    ("test", r"scan_en|test_mode"),
    ("clock", r"clk_\w+"),
]
PORTS = r"\[get_ports \{([^}]+)\}\]"


class BudgetError(Exception):
    pass


def say(message):
    print(f"port_budgets: {message}", flush=True)


def base_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def interface_of(port):
    base = base_of(port)
    for name, pattern in INTERFACES:
        if re.fullmatch(pattern, base):
            return name
    return base


# Write bus bits as ranges, in the order of first appearance
def compress(ports):
    buses = {}
    for port in ports:
        match = re.match(r"^(.*)\[([0-9]+)\]$", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, []).append(index)
    names = []
    for base, indices in buses.items():
        numbered = sorted(index for index in indices if index is not None)
        if not numbered:
            names.append(base)
        elif numbered == list(range(numbered[0], numbered[-1] + 1)):
            names.append(f"{base}[{numbered[-1]}:{numbered[0]}]" if len(numbered) > 1 else f"{base}[{numbered[0]}]")
        else:
            names.append(f"{base}[{','.join(str(index) for index in numbered)}]")
    return " ".join(names)


# Join the written SDC's continued lines into statements
def sdc_statements(path):
    statement = ""
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("#") and not statement:
            continue
        if line.endswith("\\"):
            statement += line[:-1] + " "
            continue
        statement += line
        if statement.strip():
            yield " ".join(statement.split())
        statement = ""
    if statement.strip():
        yield " ".join(statement.split())


# Read one mode's clocks and port constraints
def read_mode(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"missing SDC {path}")
    mode = {"clocks": {}, "clock_ports": set(), "uncertainty": {}, "derate": {}, "ports": {}}

    def port(name):
        return mode["ports"].setdefault(name, {"delay": {}, "clock": None})

    for statement in sdc_statements(path):
        command = statement.split()[0]
        if command == "create_clock":
            match = re.search(r"-name (\S+) -period ([0-9.]+)", statement)
            if not match:
                raise BudgetError(f"{path.name}: can't read {statement[:100]}")
            mode["clocks"][match.group(1)] = float(match.group(2))
            mode["clock_ports"].update(re.findall(PORTS, statement))
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)", statement)
            if match:
                mode["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        elif command == "set_timing_derate":
            match = re.match(r"set_timing_derate -(early|late) ([0-9.]+)$", statement)
            if match:
                mode["derate"][match.group(1)] = float(match.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]"
                                 r"((?: -(?:max|min|rise|fall|add_delay|clock_fall))*)"
                                 r"(?: -reference_pin \[get_pins \{[^}]+\}\])? " + PORTS, statement)
            if not match:
                raise BudgetError(f"{path.name}: can't read {statement[:120]}")
            direction, value, clock, options, name = match.groups()
            entry = port(name)
            entry["direction"] = direction
            entry["clock"] = clock
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            for side in sides:
                entry["delay"][side] = float(value)
        elif command in ("set_max_delay", "set_false_path") and re.search(r"-from (\[list )?\[get_ports", statement):
            if re.search(r" -(to|through) ", statement):
                raise BudgetError(f"{path.name}: can't read {statement[:120]}")
            names = re.findall(PORTS, statement)
            if command == "set_max_delay":
                value = re.search(r" ([0-9.]+)$", statement)
                if not value:
                    raise BudgetError(f"{path.name}: can't read {statement[:120]}")
                for name in names:
                    port(name)["bound"] = float(value.group(1))
            elif statement.startswith("set_false_path -hold "):
                for name in names:
                    port(name)["no_hold"] = True
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) " + PORTS, statement)
            if match:
                port(match.group(2))["case"] = match.group(1)
        elif command == "set_driving_cell":
            match = re.search(r"-lib_cell (\S+) .*" + PORTS + "$", statement)
            if match:
                entry = port(match.group(2))
                entry["driver"] = match.group(1)
                entry.setdefault("direction", "input")
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load ([0-9.]+) " + PORTS, statement)
            if match:
                entry = port(match.group(2))
                entry["load"] = float(match.group(1)) * 1000
                entry.setdefault("direction", "output")
        elif command == "set_max_transition":
            match = re.fullmatch(r"set_max_transition ([0-9.]+) " + PORTS, statement)
            if match:
                port(match.group(2))["slew"] = float(match.group(1))
    if not mode["clocks"]:
        raise BudgetError(f"{path.name}: no clock")
    if not any(entry["delay"] for entry in mode["ports"].values()):
        raise BudgetError(f"{path.name}: no input or output delay")
    return mode


def number(value):
    return "-" if value is None else f"{value:.3f}"


def span(values):
    values = sorted(set(value for value in values if value is not None))
    if not values:
        return None
    return values[0] if len(values) == 1 else (values[0], values[-1])


def show(value):
    if isinstance(value, tuple):
        return f"{value[0]:.3f}-{value[1]:.3f}"
    return number(value)


# Write the table of budgets by interface and mode
def write_table(level, modes, sources, out):
    findings = []
    ports = {}
    for mode_name, mode in modes.items():
        for name, entry in mode["ports"].items():
            if name in mode["clock_ports"]:
                continue
            timed = entry["delay"] or "case" in entry or "bound" in entry
            if not timed:
                findings.append(f"{mode_name}: port {name} has no budget, constant or bound")
            ports.setdefault(name, {})[mode_name] = entry
    if not ports:
        raise BudgetError("no ports with budgets")

    groups = {}
    for name, by_mode in ports.items():
        first = next(iter(by_mode.values()))
        clocks = sorted({entry["clock"] for entry in by_mode.values() if entry["clock"]})
        key = (interface_of(name), first.get("direction", "-"), ",".join(clocks) or "-", "" if clocks else base_of(name))
        groups.setdefault(key, []).append(name)

    mode_names = list(modes)
    lines = [
        f"# Generated by {SCRIPT} from {', '.join(Path(source).name for source in sources)}. Do not edit.",
        f"# Port budgets of {level} in ns, against the clock at the register nearest its mean arrival",
    ]
    for mode_name, mode in modes.items():
        clocks = ", ".join(
            f"{clock} {period:.3f} ns (setup uncertainty {number(mode['uncertainty'].get((clock, 'setup')))}, "
            f"hold {number(mode['uncertainty'].get((clock, 'hold')))})" for clock, period in mode["clocks"].items())
        derate = f", derate {number(mode['derate'].get('early'))} early and {number(mode['derate'].get('late'))} late" \
            if mode["derate"] else ""
        lines.append(f"# {mode_name}: {clocks}{derate}")
    lines.append("#")
    header = f"{'interface':14} {'direction':9} {'clock':10} {'count':>5}"
    for mode_name in mode_names:
        header += f" {mode_name + ' max':>12} {mode_name + ' min':>12}"
    header += f" {'load_ff':>7} {'slew_ns':>7} {'driver':24} ports and notes"
    lines.append(header)
    order = {name: index for index, (name, pattern) in enumerate(INTERFACES)}
    for key in sorted(groups, key=lambda key: (order.get(key[0], len(order)), key[0], key[1], key[3])):
        interface, direction, clock, alone = key
        names = groups[key]
        row = f"{interface:14} {direction:9} {clock:10} {len(names):5}"
        notes = []
        for mode_name in mode_names:
            entries = [ports[name].get(mode_name, {"delay": {}}) for name in names]
            maximum = span(entry["delay"].get("max") for entry in entries)
            minimum = span(entry["delay"].get("min") for entry in entries)
            row += f" {show(maximum):>12} {show(minimum):>12}"
            bound = span(entry.get("bound") for entry in entries)
            if bound is not None:
                hold = " with no hold check" if all(entry.get("no_hold") for entry in entries) else ""
                notes.append(f"{mode_name}: max delay {show(bound)} ns from the pin{hold}")
            cases = sorted({entry["case"] for entry in entries if "case" in entry})
            if cases:
                notes.append(f"{mode_name}: held at {'/'.join(cases)}")
        entries = [entry for name in names for entry in ports[name].values()]
        load = span(entry.get("load") for entry in entries)
        slew = span(entry.get("slew") for entry in entries)
        drivers = sorted({entry["driver"] for entry in entries if entry.get("driver")})
        row += f" {show(load) if load is not None else '-':>7} {show(slew) if slew is not None else '-':>7} " \
               f"{','.join(drivers) or '-':24} {compress(names)}"
        if notes:
            row += "; " + "; ".join(notes)
        lines.append(row)
    Path(out).write_text("\n".join(lines) + "\n") if out else sys.stdout.write("\n".join(lines) + "\n")
    return len(groups), len(ports), findings


def main():
    parser = argparse.ArgumentParser(description="Table of a level's port budgets by interface and mode, from its written SDC")
    parser.add_argument("--level", required=True, help="design name")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="a mode's written SDC")
    parser.add_argument("--out", help="table file (default: standard output)")
    parser.add_argument("--fault", choices=["drop-port"], help="drop every constraint of smp_valid or smp0_valid")
    options = parser.parse_args()

    try:
        modes = {}
        sources = []
        for item in options.sdc:
            mode_name, separator, file_name = item.partition("=")
            if not separator or not mode_name or mode_name in modes:
                raise BudgetError(f"give each mode once as MODE=FILE, not {item}")
            say(f"reading {mode_name} from {file_name}")
            modes[mode_name] = read_mode(Path(file_name))
            sources.append(file_name)
        if options.fault == "drop-port":
            for mode in modes.values():
                for name in ("smp_valid", "smp0_valid"):
                    if name in mode["ports"]:
                        mode["ports"][name] = {"delay": {}, "clock": None, "direction": "input"}
                        say(f"fault: dropped the constraints of {name}")
        groups, count, findings = write_table(options.level, modes, sources, options.out)
        for finding in findings:
            say(f"finding: {finding}")
        if findings:
            say(f"FAIL, {len(findings)} ports without a budget")
            if options.out:
                Path(options.out).unlink(missing_ok=True)
            return 1
        say(f"{options.level}: {count} ports in {groups} interfaces and directions"
            + (f", written to {options.out}" if options.out else ""))
        return 0
    except (BudgetError, OSError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
