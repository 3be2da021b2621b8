#!/usr/bin/env bash
# Idle power ratio of the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/idle_ratio
top=snowpack_trg
partition=trg_channel
top_netlist=""
partition_netlist=""
top_parasitics=""
partition_parasitics=""
sdc=""
sources=$PWD
design=""
limit_pct=15
saif_floor_pct=95
parasitic_floor_pct=98
idle_from_ns=38000
workload_from_ns=12000
reuse=0
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --top-parasitics) top_parasitics=$2; shift 2 ;;
        --partition-parasitics) partition_parasitics=$2; shift 2 ;;
        --limit-pct) limit_pct=$2; shift 2 ;;
        --saif-floor-pct) saif_floor_pct=$2; shift 2 ;;
        --parasitic-floor-pct) parasitic_floor_pct=$2; shift 2 ;;
        --idle-from-ns) idle_from_ns=$2; shift 2 ;;
        --workload-from-ns) workload_from_ns=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --sources) sources=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --sdc) sdc=$2; shift 2 ;;
        --reuse-activity) reuse=1; shift ;;
        *) echo "idle_ratio: unknown option $1" >&2; exit 2 ;;
    esac
done
top_netlist=${top_netlist:-build/$top/final/$top.v}
partition_netlist=${partition_netlist:-build/$partition/final/$partition.v}
top_parasitics=${top_parasitics:-build/signoff/$top/parasitics}
partition_parasitics=${partition_parasitics:-build/signoff/$partition/parasitics}
sdc=${sdc:-flow/$top/func.sdc}
design=${design:-$sources/designs/snowpack_trg.json}

# Take the power session from the environment, as make does
# openroad alone is the fallback, but its SAIF reader misses every instance
# with an escaped name (each register here), so the activity floor fails there.
session=${POWER_SESSION:-openroad -exit -no_init -threads 1}
simulate=tools/gate_activity.sh
mkdir -p "$out"
start=$SECONDS

fail() {
    echo "idle_ratio: FAIL: $*"
    exit 1
}

# Take the typical corner, the only one the SRAM is characterized at
corner=tt_025C_1v80
top_spef=$top_parasitics/$corner.spef
partition_spef=$partition_parasitics/$corner.spef
kit=$PDK_ROOT/sky130A/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
export POWER_LIBERTY="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
export POWER_LEFS="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
export POWER_TOP=$top
export POWER_SDC=$sdc
export POWER_TOP_NETLIST=$top_netlist
export POWER_PARTITION_NETLIST=$partition_netlist
export POWER_TOP_SPEF=$top_spef
export POWER_PARTITION_SPEF=$partition_spef
export POWER_SAIF_SCOPE=snowpack_trg_tb/dut

# Check every input first
for file in "$top_netlist" "$partition_netlist" "$top_spef" "$partition_spef" $POWER_LIBERTY $POWER_LEFS "$POWER_SDC" "$simulate"; do
    [ -s "$file" ] || fail "missing $file"
done
command -v "${session%% *}" > /dev/null || fail "no power session: ${session%% *} is not on PATH"
for pair in "$top_spef $top" "$partition_spef $partition"; do
    read -r spef level <<< "$pair"
    named=$(sed -n '1,20s/^\*DESIGN *"\(.*\)"/\1/p' "$spef")
    [ "$named" = "$level" ] || fail "$spef is the SPEF of '$named', not of $level"
done
echo "idle_ratio: netlists $top_netlist ($(date -r "$top_netlist" '+%F %T')) and $partition_netlist ($(date -r "$partition_netlist" '+%F %T'))"
echo "idle_ratio: parasitics $top_spef and $partition_spef"

# Take the bench from the sources' design description
bench=$(python3 -c "import json, os, sys; print(os.path.join(sys.argv[1], json.load(open(sys.argv[2]))['bench']['files'][0]))" \
    "$PWD" "$design") || fail "no bench in $design"
echo "idle_ratio: bench $bench"

# Reuse a run only when it passed, is newer than both netlists, names them and the bench, and has the same window
# The simulation names every file by its full path.
current() {
    local run=$1
    local from_var=${run}_from_ns
    [ -s "$out/$run.saif" ] && [ "$out/$run.log" -nt "$top_netlist" ] && [ "$out/$run.log" -nt "$partition_netlist" ] &&
        grep -qxF "$(realpath "$top_netlist")" "$out/$run.f" && grep -qxF "$(realpath "$partition_netlist")" "$out/$run.f" &&
        grep -qxF "$(realpath "$bench")" "$out/$run.f" &&
        grep -qF "activity from ${!from_var} ns" "$out/$run.sim.log" &&
        grep -q '^BENCH PASS' "$out/$run.log" && ! grep -q 'BENCH FAIL' "$out/$run.log"
}
runs=""
for run in idle workload; do
    if [ $reuse -eq 1 ] && current "$run"; then
        echo "idle_ratio: $run: reusing the run in $out/$run.log"
    else
        runs="$runs $run"
    fi
done

# Simulate the runs side by side
[ -z "$runs" ] || echo "idle_ratio: simulating$runs, idle from $idle_from_ns ns and workload from $workload_from_ns ns"
sim_start=$SECONDS
for run in $runs; do
    from_var=${run}_from_ns
    "$simulate" --test "$run" --from-ns "${!from_var}" --top-netlist "$top_netlist" \
        --partition-netlist "$partition_netlist" --sources "$sources" --design "$design" --out "$out" \
        > "$out/$run.sim.log" 2>&1 &
    eval "${run}_pid=$!"
done
faults=0
for run in $runs; do
    pid_var=${run}_pid
    wait "${!pid_var}"
    code=$?
    cat "$out/$run.sim.log"
    [ $code -eq 0 ] || { echo "idle_ratio: FAIL: the $run simulation failed (exit $code)"; faults=$((faults + 1)); }
done
[ $faults -eq 0 ] || exit 1
[ -z "$runs" ] || echo "idle_ratio: simulation took $((SECONDS - sim_start)) s"

# Check that each window lies in steady traffic
idle_start=$(awk '/^FIGURE idle_start_ns/ {print $3}' "$out/idle.log")
idle_end=$(awk '/^FIGURE idle_end_ns/ {print $3}' "$out/idle.log")
[ -n "$idle_start" ] && [ -n "$idle_end" ] || fail "the idle run printed no idle_start_ns or idle_end_ns"
awk -v start="$idle_start" -v from="$idle_from_ns" -v end="$idle_end" 'BEGIN {exit !(start <= from && from < end)}' ||
    fail "the idle window starts at $idle_from_ns ns, outside the idle period $idle_start to $idle_end ns"
first_record=$(sed -nE 's/^\[([0-9]+) ps, cycle [0-9]+\] first record.*/\1/p' "$out/workload.log" | head -n 1)
[ -n "$first_record" ] || fail "the workload run printed no first record"
awk -v first="$first_record" -v from="$workload_from_ns" 'BEGIN {exit !(first / 1000 <= from)}' ||
    fail "the workload window starts at $workload_from_ns ns, before the first record at $((first_record / 1000)) ns"
echo "idle_ratio: idle window $idle_from_ns to $idle_end ns, workload window $workload_from_ns ns to the end"

# Report the power of each run
for run in idle workload; do
    echo "idle_ratio: $run: power"
    power_start=$SECONDS
    POWER_RUN=$run POWER_SAIF=$out/$run.saif $session flow/check/power.tcl > "$out/$run.power.log" 2>&1
    code=$?
    echo "idle_ratio: $run: power exit $code in $((SECONDS - power_start)) s"
    grep -q "^power: $run: done" "$out/$run.power.log" ||
        fail "$run: the power report did not finish (exit $code), see $out/$run.power.log"
done

# Read the groups, the banks and both annotations of one report
# Prints sequential, combinational, clock, macro, pad, total and banks in W,
# then the banks counted, the nets, the unannotated drivers and the SAIF counts.
read_report() {
    awk -v run="$1" '
        $1 == "Sequential" && NF == 6 { sequential = $5 }
        $1 == "Combinational" && NF == 6 { combinational = $5 }
        $1 == "Clock" && NF == 6 { clock = $5 }
        $1 == "Macro" && NF == 6 { macro = $5 }
        $1 == "Pad" && NF == 6 { pad = $5 }
        $1 == "Total" && NF == 6 { total = $5 }
        NF == 5 && $5 ~ /u_sram$/ { banks += $4; bank_rows++ }
        $1 == "power:" && $3 == "nets" { nets = $4 }
        $1 == "power:" && $3 == "banks" { bank_count = $4 }
        /^Found [0-9]+ unannotated drivers/ { unannotated_drivers = $2 }
        $1 == "power:" && $3 == "unannotated" && $6 == "loads" { loaded_drivers = $7 + 0; loadless_drivers = $10 + 0 }
        /^Found [0-9]+ partially unannotated drivers/ { partial_drivers = $2 }
        $1 == "saif" && NF == 2 { saif = $2 }
        $1 == "unannotated" && NF == 2 { unannotated = $2 }
        END {
            if (sequential == "" || combinational == "" || clock == "" || macro == "" || pad == "" || total == "" ||
                nets == "" || bank_count == "" || unannotated_drivers == "" || partial_drivers == "" || saif == "" || unannotated == "" ||
                loaded_drivers == "" || loadless_drivers == "")
                exit 1
            print sequential, combinational, clock, macro, pad, total, banks + 0, bank_rows + 0, bank_count, nets,
                unannotated_drivers, partial_drivers, saif, unannotated, loaded_drivers, loadless_drivers
        }' "$out/$1.power.log"
}
for run in idle workload; do
    figures=$(read_report "$run") || fail "$run: a group, annotation or bank line is missing from $out/$run.power.log"
    read -r sequential combinational clock macro pad total banks bank_rows bank_count nets unannotated_drivers partial_drivers saif unannotated loaded_drivers loadless_drivers <<< "$figures"
    [ "$bank_count" -eq 8 ] && [ "$bank_rows" -eq 8 ] || fail "$run: $bank_rows bank rows of $bank_count banks, expected 8"

    # Check both annotations against their floors
    saif_pct=$(awk -v a="$saif" -v u="$unannotated" 'BEGIN {x = 0; if (a + u > 0) x = 100 * a / (a + u); printf "%.2f", x}')
    # A driver without a load has no wire to annotate, so only the others count.
    parasitic_pct=$(awk -v n="$nets" -v d="$loaded_drivers" -v p="$partial_drivers" 'BEGIN {x = 0; if (n > 0) x = 100 * (n - d - p) / n; printf "%.2f", x}')
    echo "idle_ratio: $run: activity on $saif of $((saif + unannotated)) pins ($saif_pct%, floor $saif_floor_pct%)"
    echo "idle_ratio: $run: parasitics on $parasitic_pct% of $nets nets ($loaded_drivers drivers of loads without, $partial_drivers in part, $loadless_drivers drivers of no load; floor $parasitic_floor_pct%)"
    awk -v x="$saif_pct" -v floor="$saif_floor_pct" 'BEGIN {exit !(x >= floor)}' ||
        fail "$run: the activity annotates $saif_pct% of pins, under the floor of $saif_floor_pct%"
    awk -v x="$parasitic_pct" -v floor="$parasitic_floor_pct" 'BEGIN {exit !(x >= floor)}' ||
        fail "$run: parasitics reach $parasitic_pct% of nets, under the floor of $parasitic_floor_pct%"

    # Take the SRAM macros off the total
    # The macro group must be the eight banks alone, so that the difference is the standard cells.
    awk -v m="$macro" -v b="$banks" 'BEGIN {d = m - b; if (d < 0) d = -d; exit !(d <= 0.001 * (m > b ? m : b) + 1e-12)}' ||
        fail "$run: the macro group ($macro W) is not the banks' sum ($banks W)"
    cells=$(awk -v t="$total" -v b="$banks" 'BEGIN {printf "%.6e", t - b}')
    eval "${run}_figures=\"$sequential $combinational $clock $macro $pad $total $cells\""
done

# Print both runs by group and the ratio
read -r -a idle_group <<< "$idle_figures"
read -r -a workload_group <<< "$workload_figures"
printf "idle_ratio: %-16s %12s %12s\n" group "idle mW" "workload mW"
index=0
for group in sequential combinational clock macro pad total "standard cells"; do
    printf "idle_ratio: %-16s %12.4f %12.4f\n" "$group" \
        "$(awk -v x="${idle_group[$index]}" 'BEGIN {print x * 1000}')" \
        "$(awk -v x="${workload_group[$index]}" 'BEGIN {print x * 1000}')"
    index=$((index + 1))
done
ratio=$(awk -v i="${idle_group[6]}" -v w="${workload_group[6]}" 'BEGIN {if (w > 0) printf "%.2f", 100 * i / w}')
[ -n "$ratio" ] || fail "the workload's standard-cell power is not positive"
echo "idle_ratio: standard-cell power idle/workload $ratio% (limit $limit_pct%)"
echo "idle_ratio: took $((SECONDS - start)) s"
awk -v r="$ratio" -v limit="$limit_pct" 'BEGIN {exit !(r <= limit)}' ||
    fail "idle standard-cell power is $ratio% of the workload's, over $limit_pct%"
echo "idle_ratio: PASS"
