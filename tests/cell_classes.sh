#!/usr/bin/env bash
# Cell classes of the top
set -uo pipefail
cd "$(dirname "$0")/.."

build=build
top=snowpack_trg
partition=trg_channel
out=""
db=""
synth_netlist=""
spef=""
partition_lib=""
workload_saif=""
idle_saif=""
spares_used=""
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
kit_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
sdc=""
scope=snowpack_trg_tb/dut
saif_floor_pct=95
default_floor_pct=95
session_limit_s=240
while [ $# -gt 0 ]; do
    case "$1" in
        --build) build=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --db) db=$2; shift 2 ;;
        --synth-netlist) synth_netlist=$2; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --kit-lib) kit_lib=$2; shift 2 ;;
        --sram-lib) sram_lib=$2; shift 2 ;;
        --partition-lib) partition_lib=$2; shift 2 ;;
        --sdc) sdc=$2; shift 2 ;;
        --workload-saif) workload_saif=$2; shift 2 ;;
        --idle-saif) idle_saif=$2; shift 2 ;;
        --spares-used) spares_used=$2; shift 2 ;;
        --saif-scope) scope=$2; shift 2 ;;
        --saif-floor-pct) saif_floor_pct=$2; shift 2 ;;
        --session-limit-s) session_limit_s=$2; shift 2 ;;
        *) echo "cell_classes: unknown option $1" >&2; exit 2 ;;
    esac
done

# Take each input left unnamed from the build folder
results=$build/$top/results/sky130hd/$top/base
out=${out:-$build/cell_classes}
db=${db:-$results/6_final.odb}
synth_netlist=${synth_netlist:-$results/1_2_yosys.v}
spef=${spef:-$build/signoff/$top/parasitics/tt_025C_1v80.spef}
partition_lib=${partition_lib:-$build/$partition/abstract/${partition}_typical.lib}
sdc=${sdc:-flow/$top/func.sdc}
workload_saif=${workload_saif:-$build/idle_ratio/workload.saif}
idle_saif=${idle_saif:-$build/idle_ratio/idle.saif}
start=$SECONDS

fail() {
    echo "cell_classes: FAIL: $*"
    exit 1
}

# Check every input first
# The session reads its own database, so it comes from make as POWER_SESSION.
session=${POWER_SESSION:-}
[ -n "$session" ] || fail "no layout session: run make cell-classes, or set POWER_SESSION"
command -v "${session%% *}" > /dev/null || fail "no layout session: ${session%% *} is not on PATH"
command -v timeout > /dev/null || fail "timeout is not on PATH"
for file in "$db" "$kit_lib" "$sram_lib" "$partition_lib" "$synth_netlist" "$sdc" "$spef" "$workload_saif" "$idle_saif" flow/check/cell_classes.tcl; do
    [ -s "$file" ] || fail "missing $file"
done
design=$(sed -n '1,20s/^\*DESIGN *"\(.*\)"/\1/p' "$spef")
[ "$design" = "$top" ] || fail "$spef is the SPEF of '$design', not of $top"
awk -v floor="$saif_floor_pct" 'BEGIN {exit !(floor ~ /^[0-9.]+$/ && floor <= 100)}' || fail "--saif-floor-pct $saif_floor_pct is not a share"
mkdir -p "$out" || fail "can't make $out"
out=$(cd "$out" && pwd)

# Read the names of the spares in use, which form a class of their own
used_names=""
if [ -n "$spares_used" ]; then
    [ -s "$spares_used" ] || fail "missing $spares_used"
    used_names=$(python3 - "$spares_used" <<'PYTHON'
import csv
import re
import sys

with open(sys.argv[1], newline="") as file:
    rows = list(csv.reader(file))
if not rows or [field.strip() for field in rows[0]] != ["cluster", "name", "master", "function"]:
    sys.exit(f"{sys.argv[1]} does not start with cluster,name,master,function")
names = [row[1].strip() for row in rows[1:] if "".join(row).strip()]
wrong = [name for name in names if not re.match(r"^spare_c\d+_\w+$", name)]
if wrong or not names:
    sys.exit(f"{sys.argv[1]} names no spares, or names {wrong[:3]}, which are not spares")
print(" ".join(names))
PYTHON
) || fail "can't read the spares in use from $spares_used"
    echo "cell_classes: $(wc -w <<< "$used_names") spares in use from $spares_used"
fi
echo "cell_classes: database $db"
echo "cell_classes: activity $workload_saif and $idle_saif, scope $scope"
echo "cell_classes: output in $out"

# Run the session once a run, so neither run keeps the other's activity
export CELL_CLASSES_LIBERTY="$kit_lib $sram_lib $partition_lib"
export CELL_CLASSES_DB=$db
export CELL_CLASSES_SYNTH_NETLIST=$synth_netlist
export CELL_CLASSES_SDC=$sdc
export CELL_CLASSES_SPEF=$spef
export CELL_CLASSES_SAIF_SCOPE=$scope
export CELL_CLASSES_OUT=$out
export CELL_CLASSES_SPARES_USED=$used_names
export CELL_CLASSES_PARTITION=$partition
for run in workload idle; do
    saif_var=${run}_saif
    parts="classes.tsv clock.tsv clock_kinds.tsv gates.tsv prefixes.tsv summary.tsv instances.tsv nets.txt power.rpt"
    for part in session.log $parts; do
        rm -f "$out/${run}_$part"
    done
    log=$out/${run}_session.log
    session_start=$SECONDS
    CELL_CLASSES_RUN=$run CELL_CLASSES_SAIF=${!saif_var} \
        timeout "$session_limit_s" $session flow/check/cell_classes.tcl > "$log" 2>&1
    code=$?
    echo "cell_classes: $run: session exit $code in $((SECONDS - session_start)) s, log $log"
    grep -E "^cell_classes: $run: (activity|[0-9]+ instances|[0-9]+ spare cells|standard cells|FAIL)" "$log"
    [ $code -ne 124 ] || fail "$run: the session ran over $session_limit_s s"
    grep -q "^cell_classes: $run: done" "$log" && [ $code -eq 0 ] || fail "$run: the session did not finish (exit $code), see $log"
    for part in $parts; do
        [ -s "$out/${run}_$part" ] || fail "$run: the session wrote no $out/${run}_$part"
    done
done
cmp -s "$out/workload_instances.tsv" "$out/idle_instances.tsv" || fail "the two runs put instances in different classes"

# Check the sums, read the activity and write the report
python3 - "$out" "$workload_saif" "$idle_saif" "$scope" "$saif_floor_pct" "$default_floor_pct" "$db" "$top" <<'PYTHON'
import csv
import re
import sys

out, workload_saif, idle_saif, scope, floor, default_floor, db, top = sys.argv[1:]
floor = float(floor)
default_floor = float(default_floor)
runs = ("workload", "idle")
saif_of = {"workload": workload_saif, "idle": idle_saif}
failures = []


def fail(message):
    print(f"cell_classes: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


# Read the top-level nets of a SAIF and each net's times
def saif_nets(path):
    want = scope.split("/")
    stack, nets, duration = [], {}, None
    entry = re.compile(r"^\((\S+)\s+(.*)\)$")
    value = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(("instance", text.split(None, 1)[1] if " " in text else ""))
            elif text == "(NET":
                stack.append(("net", ""))
            elif text.startswith("(DURATION"):
                duration = int(text.strip("()").split()[1])
            elif text.startswith("(") and text.count("(") == text.count(")"):
                if stack and stack[-1][0] == "net" and [name for kind, name in stack if kind == "instance"] == want:
                    match = entry.match(text)
                    if not match:
                        fail(f"{path}: unparsed net line {text[:80]}")
                    nets[match.group(1).replace("\\", "")] = {key: int(count) for key, count in value.findall(match.group(2))}
            else:
                opened = text.count("(") - text.count(")")
                if opened > 0:
                    stack.append(("section", text))
                for _ in range(-opened):
                    if not stack:
                        fail(f"{path}: unbalanced parentheses")
                    stack.pop()
    if not nets:
        fail(f"{path}: no nets under scope {scope}")
    return nets, duration


# Read both runs
classes, summary, clock, kinds, gates, report, activity = {}, {}, {}, {}, {}, {}, {}
for run in runs:
    classes[run] = read_table(f"{out}/{run}_classes.tsv")
    clock[run] = read_table(f"{out}/{run}_clock.tsv")
    kinds[run] = read_table(f"{out}/{run}_clock_kinds.tsv")
    stems = read_table(f"{out}/{run}_prefixes.tsv")
    gates[run] = read_table(f"{out}/{run}_gates.tsv")
    with open(f"{out}/{run}_summary.tsv") as file:
        summary[run] = dict(line.rstrip("\n").split("\t") for line in file if line.strip())
    groups = {}
    with open(f"{out}/{run}_power.rpt") as file:
        for line in file:
            fields = line.split()
            if len(fields) == 6 and fields[0] in ("Macro", "Total"):
                groups[fields[0]] = [float(field) for field in fields[1:5]]
    if set(groups) != {"Macro", "Total"}:
        fail(f"{run}: no Macro or Total line in {out}/{run}_power.rpt")
    report[run] = groups
    with open(f"{out}/{run}_nets.txt") as file:
        db_nets = [line.strip() for line in file if line.strip()]
    nets, duration = saif_nets(saif_of[run])
    activity[run] = {"nets": nets, "duration": duration, "db_nets": len(db_nets),
                     "found_nets": sum(1 for net in db_nets if net in nets)}

# Check that both runs hold the same classes
keys = [(row["group"], row["class"], row["rule"], row["count"], row["area_um2"]) for row in classes["workload"]]
if keys != [(row["group"], row["class"], row["rule"], row["count"], row["area_um2"]) for row in classes["idle"]]:
    fail("the two runs give different class tables")
if [row["gate"] for row in gates["workload"]] != [row["gate"] for row in gates["idle"]]:
    fail("the two runs give different clock gates")

# Check the instance total and each run's power against its report
instances = sum(int(row["count"]) for row in classes["workload"])
database = int(summary["workload"]["database_instances"])
if instances != database:
    failures.append(f"the classes hold {instances} instances, the database {database}")
power = {}
for run in runs:
    cells = [sum(float(row[f"{part}_w"]) for row in classes[run] if row["group"] != "macro") for part in ("internal", "switching", "leakage", "total")]
    macros = [sum(float(row[f"{part}_w"]) for row in classes[run] if row["group"] == "macro") for part in ("internal", "switching", "leakage", "total")]
    reported = report[run]["Total"][3] - report[run]["Macro"][3]
    power[run] = {"cells": cells, "macros": macros, "reported": reported}
    if abs(cells[3] - reported) > 0.001 * abs(reported):
        failures.append(f"{run}: standard cells {cells[3] * 1e3:.6f} mW by class, {reported * 1e3:.6f} mW by the report less macros")
    if abs(macros[3] - report[run]["Macro"][3]) > 0.001 * abs(report[run]["Macro"][3]) + 1e-12:
        failures.append(f"{run}: macros {macros[3] * 1e3:.6f} mW by class, {report[run]['Macro'][3] * 1e3:.6f} mW in the report")

# Check the clock section against the class table
for run in runs:
    for clock_name in {row["clock"] for row in kinds[run]}:
        by_kind = sum(float(row["total_w"]) for row in kinds[run] if row["clock"] == clock_name)
        whole = [float(row["total_w"]) for row in clock[run] if row["clock"] == clock_name and row["branch"] == "(all)"]
        if len(whole) != 1 or abs(whole[0] - by_kind) > 0.001 * abs(by_kind) + 1e-12:
            failures.append(f"{run}: the {clock_name} tree sums to {by_kind * 1e3:.6f} mW by kind and {[value * 1e3 for value in whole]} mW by branch")
    tree_rows = sum(float(row["total_w"]) for row in classes[run] if row["group"] == "clock tree")
    tree_kinds = sum(float(row["total_w"]) for row in kinds[run] if row["kind"] in ("buffers", "inverters"))
    if abs(tree_rows - tree_kinds) > 0.001 * abs(tree_rows) + 1e-12:
        failures.append(f"{run}: clock tree rows hold {tree_rows * 1e3:.6f} mW, the clock section {tree_kinds * 1e3:.6f} mW")

# Check each run's activity against the floor
notes = []
for run in runs:
    pins = int(summary[run]["saif_pins"])
    counted = int(summary[run]["counted_pins"])
    entry = activity[run]
    entry["pin_pct"] = 100.0 * pins / counted if counted else 0.0
    entry["net_pct"] = 100.0 * entry["found_nets"] / entry["db_nets"] if entry["db_nets"] else 0.0
    entry["pins"], entry["counted"] = pins, counted
    for kind in ("pin", "net"):
        if entry[f"{kind}_pct"] < floor:
            failures.append(f"{run}: the SAIF annotates {entry[f'{kind}_pct']:.2f}% of top-level {kind}s, under the floor of {floor:g}%")
    if counted > pins:
        diodes = int(summary[run]["unannotated_diode_pins"])
        notes.append(f"{run}: {counted - pins} pins have no activity of their own in the SAIF ({diodes} of them antenna diode pins, "
                     "which the simulated netlist leaves out). Their activity is propagated from the annotated pins and the inputs' defaults.")
if floor < default_floor:
    notes.append(f"The activity floor is lowered to {floor:g}% (default {default_floor:g}%), so the netlist may differ from the simulated one and unannotated pins carry propagated activity.")

# Find the share of time each gate's enable is 1
missing_enables = []
for row in gates["workload"]:
    for run in runs:
        times = activity[run]["nets"].get(row["enable_net"])
        if times is None or sum(times.get(key, 0) for key in ("T0", "T1", "TX")) == 0:
            row[f"{run}_on"] = None
            missing_enables.append(f"{row['gate']} ({run})")
        else:
            row[f"{run}_on"] = times.get("T1", 0) / sum(times.get(key, 0) for key in ("T0", "T1", "TX"))
if missing_enables:
    message = f"no SAIF times for the enables of {len(missing_enables)} gates, first {missing_enables[0]}"
    if floor < default_floor:
        notes.append(message)
    else:
        failures.append(message)


# Format the figures
def mw(value):
    return f"{float(value) * 1e3:.5f}"


def share(value):
    return "-" if value is None else f"{100 * value:.1f}"


lines = []
emit = lines.append

# Write the header and the activity
emit(f"Cell classes of {top}")
emit("")
emit(f"Database: {db}")
emit(f"Instances: {database} in the database, {instances} in the classes")
emit(f"Synthesized netlist: {summary['workload']['synthesized_instances']} instances, {summary['workload']['synthesized_kept']} of them in the database")
emit(f"Clock nets: {summary['workload']['clock_nets']}, of which {summary['workload']['missed_clock_nets']} of type CLOCK lie outside the trees traced from the clock ports")
for run in runs:
    entry = activity[run]
    emit(f"Activity, {run}: {saif_of[run]}, {entry['duration']} time units, SAIF on {entry['pins']} of {entry['counted']} top-level pins "
         f"({entry['pin_pct']:.2f}%) and {entry['found_nets']} of {entry['db_nets']} nets ({entry['net_pct']:.2f}%), floor {floor:g}%")
for note in notes:
    emit(f"Note: {note}")
emit("Name stems of the cells that the layout added:")
for group in dict.fromkeys(row["group"] for row in stems):
    emit(f"  {group}: " + ", ".join(f"{row['stem']}* {row['count']}" for row in stems if row["group"] == group))
emit("Power is at tt_025C_1v80 in mW, and area in um2 from the LEF masters. As in report_power, the partitions'")
emit("row holds the switching power of the nets that their outputs drive, and the macros stay out of the standard cells.")
emit("")

# Write the class table
head = f"{'group':<13} {'class':<56} {'rule':<40} {'count':>7} {'area':>13}"
parts = f"{'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"
emit(f"{'':<13} {'':<56} {'':<40} {'':>7} {'':>13}  {'workload':<43}  {'idle':<43}")
emit(f"{head}  {parts}  {parts}")
emit("-" * len(f"{head}  {parts}  {parts}"))
idle_rows = {(row["group"], row["class"], row["rule"]): row for row in classes["idle"]}
for row in classes["workload"]:
    idle = idle_rows[(row["group"], row["class"], row["rule"])]
    values = " ".join(f"{mw(row[f'{part}_w']):>10}" for part in ("internal", "switching", "leakage", "total"))
    idle_values = " ".join(f"{mw(idle[f'{part}_w']):>10}" for part in ("internal", "switching", "leakage", "total"))
    emit(f"{row['group']:<13} {row['class']:<56} {row['rule']:<40} {row['count']:>7} {float(row['area_um2']):>13.1f}  {values}  {idle_values}")
emit("-" * len(f"{head}  {parts}  {parts}"))
for label, selected in (("standard cells", lambda row: row["group"] != "macro"), ("macros", lambda row: row["group"] == "macro"), ("all", lambda row: True)):
    count = sum(int(row["count"]) for row in classes["workload"] if selected(row))
    area = sum(float(row["area_um2"]) for row in classes["workload"] if selected(row))
    sums = {run: [sum(float(row[f"{part}_w"]) for row in classes[run] if selected(row)) for part in ("internal", "switching", "leakage", "total")] for run in runs}
    emit(f"{'total':<13} {label:<56} {'':<40} {count:>7} {area:>13.1f}  " + " ".join(f"{mw(value):>10}" for value in sums["workload"])
         + "  " + " ".join(f"{mw(value):>10}" for value in sums["idle"]))
for run in runs:
    emit(f"Check, {run}: standard cells {power[run]['cells'][3] * 1e3:.6f} mW by class against {power[run]['reported'] * 1e3:.6f} mW "
         f"from report_power less macros ({report[run]['Total'][3] * 1e3:.6f} - {report[run]['Macro'][3] * 1e3:.6f})")
emit("")

# Write the clock tree by clock and by branch
emit("Clock tree by clock and by gated branch")
emit("Sinks are register clock pins, gate CLK pins and macro clock pins. Cells per sink counts buffers and inverters.")
emit("Leaf fan-out is over the cells that drive register clock pins, and levels count tree buffers and inverters")
emit("from the port to the deepest register. A branch's power counts its gate and its own tree cells.")
emit("")
layers = ("met1", "met2", "met3", "met4", "met5")
emit(f"{'clock':<11} {'branch':<54} {'regs':>5} {'gates':>5} {'macro':>5} {'bufs':>5} {'invs':>5} {'cells/sink':>10} "
     f"{'leaf min/mean/max':>18} {'levels':>6} " + " ".join(f"{layer + ' um':>10}" for layer in layers)
     + f" {'wire um':>10} {'work mW':>9} {'idle mW':>9}")
idle_clock = {(row["clock"], row["branch"]): row for row in clock["idle"]}
for row in clock["workload"]:
    sinks = int(row["registers"]) + int(row["gates"]) + int(row["macros"])
    cells = int(row["buffers"]) + int(row["inverters"])
    per_sink = f"{cells / sinks:.3f}" if sinks else "-"
    wire = [float(row[f"{layer}_um"]) for layer in layers]
    leaf = f"{row['leaf_min']}/{row['leaf_mean']}/{row['leaf_max']}"
    emit(f"{row['clock']:<11} {row['branch']:<54} {row['registers']:>5} {row['gates']:>5} {row['macros']:>5} "
         f"{row['buffers']:>5} {row['inverters']:>5} {per_sink:>10} {leaf:>18} {row['levels']:>6} "
         + " ".join(f"{value:>10.1f}" for value in wire)
         + f" {sum(wire):>10.1f} {mw(row['total_w']):>9} {mw(idle_clock[(row['clock'], row['branch'])]['total_w']):>9}")
    if float(row["li1_um"]) > 0 or int(row["other_sinks"]):
        emit(f"{'':<11} {'':<54} also {row['li1_um']} um on li1 and {row['other_sinks']} other sinks")
emit("")
emit(f"{'':<11} {'':<24} {'':>6} {'':>10}  {'workload':<43}  {'idle':<43}")
emit(f"{'clock':<11} {'kind':<24} {'count':>6} {'area':>10}  {parts}  {parts}")
idle_kinds = {(row["clock"], row["kind"]): row for row in kinds["idle"]}
for row in kinds["workload"]:
    idle = idle_kinds[(row["clock"], row["kind"])]
    emit(f"{row['clock']:<11} {row['kind']:<24} {row['count']:>6} {float(row['area_um2']):>10.1f}  "
         + " ".join(f"{mw(row[f'{part}_w']):>10}" for part in ("internal", "switching", "leakage", "total")) + "  "
         + " ".join(f"{mw(idle[f'{part}_w']):>10}" for part in ("internal", "switching", "leakage", "total")))
emit("")

# Write the gates of the idle run, those mostly on first
emit("Clock gates in the idle run")
emit("On is the share of time the GATE pin's net is 1, T1/(T0+T1+TX) in each SAIF. Registers count every register behind")
emit("the gate. Tree power counts the gate and the tree cells behind it, register power the registers behind it.")
emit("")
ordered = sorted(gates["workload"], key=lambda row: (-(row["idle_on"] or 0) if (row["idle_on"] or 0) > 0.5 else 1, row["gate"]))
emit(f"{'gate':<54} {'clock':<10} {'enable net':<32} {'idle on %':>9} {'work on %':>9} {'regs':>5} {'macros':>6} {'tree mW':>9} {'regs mW':>9}")
idle_gates = {row["gate"]: row for row in gates["idle"]}
mostly_on = 0
for row in ordered:
    if (row["idle_on"] or 0) > 0.5:
        mostly_on += 1
    idle = idle_gates[row["gate"]]
    emit(f"{row['gate']:<54} {row['clock']:<10} {row['enable_net']:<32} {share(row['idle_on']):>9} {share(row['workload_on']):>9} "
         f"{row['registers']:>5} {row['macros']:>6} {mw(idle['tree_total_w']):>9} {mw(idle['register_total_w']):>9}")
emit(f"{mostly_on} of {len(ordered)} gates are enabled for more than half the idle window.")

emit("")
for message in failures:
    emit(f"FAIL: {message}")
emit("Result: " + ("FAIL" if failures else "PASS, every sum and the activity floor hold"))

with open(f"{out}/cell_classes.txt", "w") as file:
    file.write("\n".join(lines) + "\n")

# Write one CSV row a class
with open(f"{out}/cell_classes.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["group", "class", "rule", "count", "area_um2"]
                    + [f"{run}_{part}_mw" for run in runs for part in ("internal", "switching", "leakage", "total")])
    for row in classes["workload"]:
        idle = idle_rows[(row["group"], row["class"], row["rule"])]
        writer.writerow([row["group"], row["class"], row["rule"], row["count"], row["area_um2"]]
                        + [f"{float(source[f'{part}_w']) * 1e3:.9g}" for source in (row, idle) for part in ("internal", "switching", "leakage", "total")])

# Print the summary
for run in runs:
    entry = activity[run]
    print(f"cell_classes: {run}: SAIF on {entry['pin_pct']:.2f}% of top-level pins and {entry['net_pct']:.2f}% of nets (floor {floor:g}%)")
for note in notes:
    print(f"cell_classes: note: {note}")
groups = {}
for row in classes["workload"]:
    groups.setdefault(row["group"], [0, 0.0, 0.0])
    groups[row["group"]][0] += int(row["count"])
    groups[row["group"]][1] += float(row["total_w"])
for row in classes["idle"]:
    groups[row["group"]][2] += float(row["total_w"])
print(f"cell_classes: {'group':<13} {'count':>7} {'workload mW':>12} {'idle mW':>10}")
for group, (count, workload, idle) in groups.items():
    print(f"cell_classes: {group:<13} {count:>7} {workload * 1e3:>12.4f} {idle * 1e3:>10.4f}")
for run in runs:
    print(f"cell_classes: {run}: standard cells {power[run]['cells'][3] * 1e3:.6f} mW by class, {power[run]['reported'] * 1e3:.6f} mW by report_power less macros")
print(f"cell_classes: {instances} instances in classes, {database} in the database")
print(f"cell_classes: {mostly_on} of {len(ordered)} clock gates enabled for more than half the idle window")
print(f"cell_classes: wrote {out}/cell_classes.txt and {out}/cell_classes.csv")
for message in failures:
    print(f"cell_classes: FAIL: {message}")
sys.exit(1 if failures else 0)
PYTHON
code=$?
echo "cell_classes: took $((SECONDS - start)) s"
[ $code -eq 0 ] || exit 1
echo "cell_classes: PASS"
