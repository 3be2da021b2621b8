#!/usr/bin/env bash
# Scan shift simulation of the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/scan_shift
levels="trg_channel snowpack_trg"
channel_netlist=build/trg_channel/final/trg_channel.v
top_netlist=build/snowpack_trg/final/snowpack_trg.v
[ -f "$top_netlist" ] || top_netlist=build/snowpack_trg/results/sky130hd/snowpack_trg/base/6_final.v
while [ $# -gt 0 ]; do
    case "$1" in
        --level) levels=$2; shift 2 ;;
        --channel-netlist) channel_netlist=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
    esac
done
compile_limit=${SCAN_COMPILE_LIMIT:-1800}
run_limit=${SCAN_RUN_LIMIT:-2400}
jobs=${SCAN_JOBS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
faults=0

fail() {
    echo "scan_shift: FAIL: $*"
    faults=$((faults + 1))
}

# Count the registers of one netlist
count_registers() {
    grep -cE '^\s*sky130_fd_sc_hd__s?e?df[a-z0-9]*_[0-9]+\s' "$1"
}

# Build and run one level's testbench
run_level() {
    local level=$1
    local bench=$2
    shift 2
    local dir=$out/$level
    rm -rf "$dir"
    mkdir -p "$dir"
    for file in "$@"; do
        [ -s "$file" ] || { fail "$level: missing $file"; return 1; }
    done
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$dir/sram.v"

    # Delay every register output by 1 ns in a copy of the cell models
    # The simulator updates the kit's sequential primitives with blocking
    # assignments and ignores their UNIT_DELAY, so a register whose clock
    # leaf settles later would take its neighbour's new bit and shorten the chain.
    sed -E 's/^( *)buf +buf0 +\(Q +, +buf_Q +\);/\1assign #1 Q = buf_Q;/; s/^( *)not +not[0-9] +\(Q_N +, +buf_Q +\);/\1assign #1 Q_N = ~buf_Q;/' \
        "$cells/sky130_fd_sc_hd.v" > "$dir/cells.v"
    grep -q 'assign #1 Q = buf_Q;' "$dir/cells.v" || { fail "$level: register outputs not found in the cell models"; return 1; }

    echo "scan_shift: $level: compiling $*"
    local start=$SECONDS
    timeout "$compile_limit" verilator --binary --timing -j "$jobs" --build-jobs "$jobs" \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
        --top-module "$bench" --Mdir "$dir/obj" -o sim \
        "$cells/primitives.v" "$dir/cells.v" "$dir/sram.v" \
        "$@" tests/scan/scan_driver.sv "tests/scan/$bench.sv" > "$dir/compile.log" 2>&1
    local code=$?
    echo "scan_shift: $level: compile exit $code in $((SECONDS - start)) s"
    if [ $code -ne 0 ]; then
        tail -n 20 "$dir/compile.log"
        fail "$level: compile failed (exit $code, 124 is the time limit)"
        return 1
    fi

    # Start from random register contents, as the tester's chip does
    start=$SECONDS
    timeout "$run_limit" "$dir/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$dir/run.log" 2>&1
    code=$?
    grep '^SCAN' "$dir/run.log" | sed "s/^/scan_shift: $level: /"
    echo "scan_shift: $level: run exit $code in $((SECONDS - start)) s"
    if [ $code -ne 0 ] || ! grep -q '^SCAN PASS' "$dir/run.log"; then
        tail -n 5 "$dir/run.log"
        fail "$level: shift failed (exit $code, 124 is the time limit)"
        return 1
    fi
    grep '^SCAN chain' "$dir/run.log" | awk '{print $5}' > "$dir/lengths"
}

# Check the partition
if [[ " $levels " == *" trg_channel "* ]]; then
    if run_level trg_channel channel_scan_tb "$channel_netlist"; then
        registers=$(count_registers "$channel_netlist")
        total=$(awk '{sum += $1} END {print sum + 0}' "$out/trg_channel/lengths")
        echo "scan_shift: trg_channel: $total registers on chains, $registers in the netlist"
        [ "$total" -eq "$registers" ] || fail "trg_channel: chains hold $total of $registers registers"
    fi
fi

# Check the top with the partition netlist in its four places
if [[ " $levels " == *" snowpack_trg "* ]]; then
    if run_level snowpack_trg top_scan_tb "$top_netlist" "$channel_netlist"; then
        mapfile -t top < "$out/snowpack_trg/lengths"
        own=$(count_registers "$top_netlist")
        total=$((top[8] + top[9] + top[10]))
        echo "scan_shift: snowpack_trg: $total top registers on chains 8 to 10, $own in the netlist"
        [ "$total" -eq "$own" ] || fail "snowpack_trg: chains 8 to 10 hold $total of $own registers"
        if [ -s "$out/trg_channel/lengths" ]; then
            mapfile -t part < "$out/trg_channel/lengths"
            for chain in 0 1 2 3 4 5 6 7; do
                expected=${part[$((chain % 2))]}
                [ "${top[$chain]}" -eq "$expected" ] ||
                    fail "snowpack_trg: chain $chain is ${top[$chain]} long, partition chain $((chain % 2)) is $expected"
            done
        else
            fail "snowpack_trg: no partition lengths to compare chains 0 to 7 with"
        fi
    fi
fi

if [ $faults -eq 0 ]; then
    echo "scan_shift: PASS ($levels)"
else
    echo "scan_shift: FAIL ($faults faults)"
fi
[ $faults -eq 0 ]
