#!/usr/bin/env bash
# Bench run of the final netlists in Poppy, with activity
set -uo pipefail
cd "$(dirname "$0")/.."

root=$PWD
test_name=""
from_ns=""
sources=$root
design=""
top_netlist=build/snowpack_trg/final/snowpack_trg.v
partition_netlist=build/trg_channel/final/trg_channel.v
out=$PWD/build/gate_activity
threads=1
while [ $# -gt 0 ]; do
    case "$1" in
        --test) test_name=$2; shift 2 ;;
        --from-ns) from_ns=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --sources) sources=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        *) echo "gate_activity: unknown option $1" >&2; exit 2 ;;
    esac
done
limit=${GATE_ACTIVITY_LIMIT:-1800}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
    echo "gate_activity: $test_name: FAIL: $*"
    exit 1
}

[ -n "$test_name" ] || { echo "gate_activity: FAIL: no --test given"; exit 1; }
command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -d "$sources/tests/cases" ] || fail "no folder $sources/tests/cases"
sources=$(cd "$sources" && pwd)
design=${design:-$sources/designs/snowpack_trg.json}
for file in "$top_netlist" "$partition_netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$design"; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Name every file by its full path, since the run starts in the sources
top_netlist=$(realpath "$top_netlist")
partition_netlist=$(realpath "$partition_netlist")

# Find the run, the clock period and the bench in the design description
# The description names its files from the project's root.
entry=$(python3 -c "import json, sys; print(next((e for e in json.load(open('$design'))['bench']['plusargs'] if e.split()[0] == '+test=$test_name'), ''))")
[ -n "$entry" ] || fail "no run +test=$test_name in $design"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
mapfile -t bench < <(python3 -c "import json, os; print('\n'.join(os.path.realpath(os.path.join('$root', f)) for f in json.load(open('$design'))['bench']['files']))")
mapfile -t includes < <(python3 -c "import json, os; print('\n'.join(os.path.realpath(os.path.join('$root', f)) for f in json.load(open('$design'))['bench'].get('inc') or []))")
for file in "${bench[@]}"; do
    [ -s "$file" ] || fail "missing $file, named in $design"
done

# Copy the kit's models for the netlists
# Every register output changes 1 ns after its edge, as in the scan shift
# simulation, so that no register takes its neighbour's new value where their
# clock leaves settle in different steps. The cells also lose `celldefine,
# because poppy writes no activity inside a cell module, and the power
# report takes each cell's activity from its own pins.
models=$out/models_$test_name
mkdir -p "$models"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$models/sram.v"
sed -E 's/^( *)buf +buf0 +\(Q +, +buf_Q +\);/\1assign #1 Q = buf_Q;/; s/^( *)not +not[0-9] +\(Q_N +, +buf_Q +\);/\1assign #1 Q_N = ~buf_Q;/; /`(end)?celldefine/d' \
    "$cells/sky130_fd_sc_hd.v" > "$models/cells.v"
grep -q 'assign #1 Q = buf_Q;' "$models/cells.v" || fail "register outputs not found in the cell models"
! grep -q 'celldefine' "$models/cells.v" || fail "celldefine left in the cell models"

# List the models, both netlists and the bench
files=$out/$test_name.f
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "--timescale 1ns/1ps"
    printf '+incdir+%s\n' "${includes[@]}"
    echo "$cells/primitives.v"
    echo "$models/cells.v"
    echo "$models/sram.v"
    echo "$top_netlist"
    echo "$partition_netlist"
    printf '%s\n' "${bench[@]}"
} > "$files"

# Run from random register contents, with activity of the design from --from-ns if given
# The run starts in the sources, where the bench finds its cases (tests/cases).
log=$out/$test_name.log
saif=$out/$test_name.saif
rm -f "$log" "$saif"
activity=()
if [ -n "$from_ns" ]; then
    activity=(--activity "$saif" --activity-scope snowpack_trg_tb.dut --activity-from "$(python3 -c "print(round($from_ns * 1000))")")
    echo "gate_activity: $test_name: running $entry on $(basename "$top_netlist") and $(basename "$partition_netlist"), activity from $from_ns ns"
else
    echo "gate_activity: $test_name: running $entry on $(basename "$top_netlist") and $(basename "$partition_netlist"), no activity"
fi
echo "gate_activity: $test_name: bench ${bench[*]} in $sources"
start=$SECONDS
# shellcheck disable=SC2086
(cd "$sources" && timeout "$limit" poppy sim -f "$files" --top snowpack_trg_tb --seed 1 -initreg random:1 --threads "$threads" \
    "${activity[@]}" $entry +period_ns="$period") > "$log" 2>&1
code=$?
grep '^FIGURE' "$log" | sed "s/^/gate_activity: $test_name: /"
echo "gate_activity: $test_name: exit $code in $((SECONDS - start)) s"
if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    grep -m 5 'MISMATCH\|BENCH FAIL\|rror' "$log" | sed "s/^/gate_activity: $test_name: /"
    fail "the run failed (exit $code, 124 is the time limit), see $log"
fi
if [ -z "$from_ns" ]; then
    echo "gate_activity: $test_name: PASS"
    exit 0
fi
[ -s "$saif" ] || fail "no activity written to $saif"
duration=$(grep -m 1 -o '(DURATION [0-9]*)' "$saif" | tr -dc 0-9)
[ "${duration:-0}" -gt 0 ] || fail "the activity in $saif covers no time"
echo "gate_activity: $test_name: PASS, activity over $((duration / 1000)) ns in $saif"
