#!/usr/bin/env bash
# Read latency of the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/read_latency
top_netlist=build/snowpack_trg/final/snowpack_trg.v
partition_netlist=build/trg_channel/final/trg_channel.v
sources=$PWD
design=""
idle_ratio=build/idle_ratio
log=""
limit=6
while [ $# -gt 0 ]; do
    case "$1" in
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --sources) sources=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --idle-ratio-out) idle_ratio=$2; shift 2 ;;
        *) echo "read_latency: unknown option $1" >&2; exit 2 ;;
    esac
done
design=${design:-$sources/designs/snowpack_trg.json}
start=$SECONDS

fail() {
    echo "read_latency: FAIL: $*"
    exit 1
}

for file in "$top_netlist" "$partition_netlist"; do
    [ -s "$file" ] || fail "missing $file"
done
bench=$(python3 -c "import json, os, sys; print(os.path.join(sys.argv[1], json.load(open(sys.argv[2]))['bench']['files'][0]))" \
    "$PWD" "$design") || fail "no bench in $design"

# Take a workload run that is newer than both netlists and names them and the bench
# A log given by --log must be such a run. Otherwise the idle ratio's run is
# taken where it is current, and a run of its own made where it is not. The
# simulation names every file by its full path.
current() {
    [ -s "$1" ] && [ "$1" -nt "$top_netlist" ] && [ "$1" -nt "$partition_netlist" ] &&
        grep -qxF "$(realpath "$top_netlist")" "${1%.log}.f" 2> /dev/null &&
        grep -qxF "$(realpath "$partition_netlist")" "${1%.log}.f" && grep -qxF "$(realpath "$bench")" "${1%.log}.f"
}
if [ -n "$log" ]; then
    current "$log" || fail "$log is not a workload run of $top_netlist and $partition_netlist with $bench, newer than both netlists"
    echo "read_latency: taking the gate-level workload run in $log"
elif current "$idle_ratio/workload.log"; then
    log=$idle_ratio/workload.log
    echo "read_latency: taking the gate-level workload run in $log"
else
    echo "read_latency: no current gate-level workload run in $idle_ratio, simulating one"
    tools/gate_activity.sh --test workload --top-netlist "$top_netlist" --partition-netlist "$partition_netlist" \
        --sources "$sources" --design "$design" --out "$out" ||
        fail "the workload simulation failed"
    log=$out/workload.log
fi

# Take the figure from a passing run
grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || fail "$log has no BENCH PASS, or a BENCH FAIL"
lines=$(grep -c '^FIGURE read_latency_clocks ' "$log")
[ "$lines" -ne 0 ] || fail "$log has no line FIGURE read_latency_clocks"
[ "$lines" -eq 1 ] || fail "$log has $lines lines FIGURE read_latency_clocks, expected one"
latency=$(awk '/^FIGURE read_latency_clocks / {print $3}' "$log")
[[ "$latency" =~ ^[0-9]+$ ]] || fail "read_latency_clocks '$latency' is not a count of clocks"
echo "read_latency: worst read latency $latency clocks on the final netlists (limit $limit), in $((SECONDS - start)) s"
[ "$latency" -le "$limit" ] || fail "the worst read takes $latency clocks, over $limit"
echo "read_latency: PASS"
