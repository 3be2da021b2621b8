#!/usr/bin/env bash
# Scan shift simulation of the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/scan_shift
partition=trg_channel
top=snowpack_trg
levels=""
channel_netlist=""
top_netlist=""
channel_table=""
top_table=""
top_used=""
while [ $# -gt 0 ]; do
    case "$1" in
        --partition) partition=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --level) levels=$2; shift 2 ;;
        --channel-netlist) channel_netlist=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --channel-table) channel_table=$2; shift 2 ;;
        --top-table) top_table=$2; shift 2 ;;
        --top-spares-used) top_used=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
    esac
done
levels=${levels:-"$partition $top"}
channel_netlist=${channel_netlist:-build/$partition/final/$partition.v}
if [ -z "$top_netlist" ]; then
    top_netlist=build/$top/final/$top.v
    [ -f "$top_netlist" ] || top_netlist=build/$top/results/sky130hd/$top/base/6_final.v
fi
channel_table=${channel_table:-build/$partition/final/${partition}_scan_chains.csv}
top_table=${top_table:-build/$top/final/${top}_scan_chains.csv}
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
# Spare flops are on no chain until an ECO uses one, so only those named in
# the list of used spares ($2, if given) count.
count_registers() {
    local used=""
    if [ -n "${2:-}" ]; then
        used=$(awk -F, 'NR > 1 {print $2}' "$2" | tr -d ' \r' | tr '\n' ' ')
    fi
    grep -E '^\s*sky130_fd_sc_hd__s?e?df[a-z0-9]*_[0-9]+\s' "$1" |
        awk -v used="$used" 'BEGIN { split(used, names, " "); for (i in names) listed[names[i]] = 1 }
            { name = $2; sub(/^\\/, "", name) }
            name !~ /^spare_c[0-9]+_/ || name in listed { count++ }
            END { print count + 0 }'
}

# Write the chain and length columns of a chain table
table_lengths() {
    local header="chain,clock,block,block_chain,block_length,own_length,length,first,last"
    [ -s "$1" ] || { echo "no chain table $1"; return 1; }
    [ "$(head -n 1 "$1" | tr -d '\r ')" = "$header" ] || { echo "$1 does not start with $header"; return 1; }
    awk -F, 'NR > 1 && NF { if ($1 !~ /^[0-9]+$/ || $7 !~ /^[0-9]+$/) { bad = 1 } print $1, $7 }
             END { exit bad }' "$1" | sort -n -k 1,1 > "$2" ||
        { echo "$1 has a chain or length that is not a number"; return 1; }
    [ -s "$2" ] || { echo "$1 has no rows"; return 1; }
}

# Give the shift depth for a table: its longest chain with a margin of at
# least 64 cycles, on a multiple of 64
table_depth() {
    awk 'BEGIN { longest = 0 } $2 > longest { longest = $2 } END { print int((longest + 64 + 63) / 64) * 64, longest }'
}

# Compare the lengths that the shift measured with the table's
compare_lengths() {
    local level=$1
    local table=$2
    local measured chain length
    mapfile -t measured < "$out/$level/lengths"
    [ "${#measured[@]}" -eq "$(wc -l < "$table")" ] ||
        fail "$level: the shift measured ${#measured[@]} chains, the table has $(wc -l < "$table")"
    while read -r chain length; do
        if [ "${measured[$chain]:-}" != "$length" ]; then
            fail "$level: chain $chain shifts ${measured[$chain]:-no} registers, the table gives $length"
        else
            echo "scan_shift: $level: chain $chain length $length as in the table"
        fi
    done < "$table"
}

# Build and run one level's testbench
run_level() {
    local level=$1
    local bench=$2
    local depth=$3
    shift 3
    local dir=$out/$level
    rm -rf "$dir"
    mkdir -p "$dir"
    for file in "$@"; do
        [ -s "$file" ] || { fail "$level: missing $file"; return 1; }
    done
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$dir/sram.v"

    # Copy the testbench with the level's module under test
    # The benches name the 80 MHz modules, and each grade keeps their ports.
    sed -E "s/^( *)[A-Za-z_][A-Za-z0-9_]* dut \(/\1$level dut (/" "tests/scan/$bench.sv" > "$dir/$bench.sv"
    grep -qE "^ *$level dut \(" "$dir/$bench.sv" || { fail "$level: no design under test in tests/scan/$bench.sv"; return 1; }

    # Delay every register output by 1 ns in a copy of the cell models
    # The simulator updates the kit's sequential primitives with blocking
    # assignments and ignores their UNIT_DELAY, so a register whose clock
    # leaf settles later would take its neighbour's new bit and shorten the chain.
    sed -E 's/^( *)buf +buf0 +\(Q +, +buf_Q +\);/\1assign #1 Q = buf_Q;/; s/^( *)not +not[0-9] +\(Q_N +, +buf_Q +\);/\1assign #1 Q_N = ~buf_Q;/' \
        "$cells/sky130_fd_sc_hd.v" > "$dir/cells.v"
    grep -q 'assign #1 Q = buf_Q;' "$dir/cells.v" || { fail "$level: register outputs not found in the cell models"; return 1; }

    echo "scan_shift: $level: compiling $* with a shift depth of $depth"
    local start=$SECONDS
    timeout "$compile_limit" verilator --binary --timing -j "$jobs" --build-jobs "$jobs" \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
        --top-module "$bench" -GDEPTH="$depth" --Mdir "$dir/obj" -o sim \
        "$cells/primitives.v" "$dir/cells.v" "$dir/sram.v" \
        "$@" tests/scan/scan_driver.sv "$dir/$bench.sv" > "$dir/compile.log" 2>&1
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
    echo "scan_shift: $level: run exit $code in $((SECONDS - start)) s, $((3 * (2 * depth + 64))) shift cycles in 3 passes"
    if [ $code -ne 0 ] || ! grep -q '^SCAN PASS' "$dir/run.log"; then
        tail -n 5 "$dir/run.log"
        fail "$level: shift failed (exit $code, 124 is the time limit)"
        return 1
    fi
    grep '^SCAN chain' "$dir/run.log" | awk '{print $5}' > "$dir/lengths"
}

# Trace the chains in the netlists and compare them with the tables
# The top's trace also plants faults in its list of used spares: an unused
# spare flop listed, and where a spare flop is in use, that flop unlisted.
trace_levels=()
for level in $levels; do
    trace_levels+=(--level "$level")
done
if [[ " $levels " == *" $top "* ]]; then
    trace_levels+=(--fault spare_listed)
    if [ -n "$top_used" ]; then
        [ -s "$top_used" ] || fail "missing $top_used"
        trace_levels+=(--top-spares-used "$top_used")
        grep -qE ',sky130_fd_sc_hd__s?e?df[a-z0-9]*_[0-9]+,' "$top_used" && trace_levels+=(--fault spare_unlisted)
    fi
fi
echo "scan_shift: tracing the chains of $levels"
python3 tests/scan_trace.py --partition "$partition" --top "$top" "${trace_levels[@]}" \
    --channel-netlist "$channel_netlist" --top-netlist "$top_netlist" \
    --channel-table "$channel_table" --top-table "$top_table" > "$out/trace.log" 2>&1
code=$?
sed 's/^scan_trace: /scan_shift: trace: /' "$out/trace.log"
[ $code -eq 0 ] || fail "the chain trace does not match the tables (exit $code)"

# Check the partition
if [[ " $levels " == *" $partition "* ]]; then
    table=$out/${partition}_table_lengths
    if message=$(table_lengths "$channel_table" "$table"); then
        read -r depth longest < <(table_depth < "$table")
        echo "scan_shift: $partition: longest chain $longest in the table, shift depth $depth, $((2 * depth + 64)) cycles a pass"
        if run_level "$partition" channel_scan_tb "$depth" "$channel_netlist"; then
            compare_lengths "$partition" "$table"
            registers=$(count_registers "$channel_netlist")
            total=$(awk '{sum += $1} END {print sum + 0}' "$out/$partition/lengths")
            echo "scan_shift: $partition: $total registers on chains, $registers in the netlist"
            [ "$total" -eq "$registers" ] || fail "$partition: chains hold $total of $registers registers"
        fi
    else
        fail "$partition: $message"
    fi
fi

# Check the top with the partition netlist in its four places
if [[ " $levels " == *" $top "* ]]; then
    table=$out/${top}_table_lengths
    if message=$(table_lengths "$top_table" "$table"); then
        read -r depth longest < <(table_depth < "$table")
        echo "scan_shift: $top: longest chain $longest in the table, shift depth $depth, $((2 * depth + 64)) cycles a pass"
        if run_level "$top" top_scan_tb "$depth" "$top_netlist" "$channel_netlist"; then
            compare_lengths "$top" "$table"
            own=$(count_registers "$top_netlist" "$top_used")
            part=$(count_registers "$channel_netlist")
            total=$(awk '{sum += $1} END {print sum + 0}' "$out/$top/lengths")
            in_use=""
            if [ -n "$top_used" ]; then
                in_use=" ($(($(count_registers "$top_netlist" "$top_used") - $(count_registers "$top_netlist"))) of them spare flops in use)"
            fi
            echo "scan_shift: $top: $total registers on chains, $own in the top$in_use and $part in each of 4 partitions"
            [ "$total" -eq $((own + 4 * part)) ] ||
                fail "$top: chains hold $total of $((own + 4 * part)) registers"
        fi
    else
        fail "$top: $message"
    fi
fi

if [ $faults -eq 0 ]; then
    echo "scan_shift: PASS ($levels)"
else
    echo "scan_shift: FAIL ($faults faults)"
fi
[ $faults -eq 0 ]
