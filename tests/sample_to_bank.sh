#!/usr/bin/env bash
# Sample-to-bank latency of the RTL and the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/sample_to_bank
levels=""
top_netlist=build/snowpack_trg/final/snowpack_trg.v
partition_netlist=build/trg_channel/final/trg_channel.v
sources=$PWD
design=""
top=snowpack_trg
period=12.5
fault_bank=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) levels="$levels rtl"; shift ;;
        --netlist) levels="$levels netlist"; shift ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --sources) sources=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        # take bank 5's writes a clock late, to see the check fail
        --fault) fault_bank=5; shift ;;
        *) echo "sample_to_bank: unknown option $1" >&2; exit 2 ;;
    esac
done
[ -n "$levels" ] || levels="rtl netlist"
[ -n "${PDK_ROOT:-}" ] || { echo "sample_to_bank: FAIL: PDK_ROOT is not set"; exit 1; }
command -v verilator > /dev/null || { echo "sample_to_bank: FAIL: the simulator (verilator) is not on PATH"; exit 1; }
compile_limit=${SAMPLE_TO_BANK_COMPILE_LIMIT:-1800}
run_limit=${SAMPLE_TO_BANK_RUN_LIMIT:-600}
jobs=4
design=${design:-$sources/designs/snowpack_trg.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
bench=(tests/sample_to_bank/bank_probe.sv "$out/sample_to_bank_tb.sv")
problems=()
figures=()
start_all=$SECONDS

# Take the ID that the sources' own bench expects, so that a metal revision
# is checked against its own value
mapfile -t ids < <(sed -nE "s/^\s*localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f_]+);.*/\1/p" "$sources"/tb/*.sv* 2> /dev/null | tr -d _ | sort -u)
if [ ${#ids[@]} -ne 1 ]; then
    echo "sample_to_bank: FAIL: $sources/tb gives ${#ids[@]} values of ID_VALUE (${ids[*]}), expected one"
    exit 1
fi
echo "sample_to_bank: ID 0x${ids[0]} from the bench in $sources/tb"

# Copy the testbench with the top's module and sample clock period
# The bench names the 80 MHz top, and each grade keeps its ports.
sed -E "s/^( *)snowpack_trg dut \(/\1$top dut (/; s/^( *localparam real SAMPLE_PERIOD = )[0-9.]+;/\1$period;/" \
    tests/sample_to_bank/sample_to_bank_tb.sv > "$out/sample_to_bank_tb.sv"
if ! grep -qE "^ *$top dut \(" "$out/sample_to_bank_tb.sv" ||
    ! grep -qF "localparam real SAMPLE_PERIOD = $period;" "$out/sample_to_bank_tb.sv"; then
    echo "sample_to_bank: FAIL: can't set the top $top and the period $period ns in tests/sample_to_bank/sample_to_bank_tb.sv"
    exit 1
fi
echo "sample_to_bank: top $top, sample clock period $period ns"

problem() {
    echo "sample_to_bank: $1: FAIL: $2"
    problems+=("$1: $2")
}

# Build and run the testbench on one level's sources
run_level() {
    local level=$1
    shift
    local dir=$out/$level
    local file
    mkdir -p "$dir"
    for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "${bench[@]}" "$@"; do
        [ -s "$file" ] || { problem "$level" "missing $file"; return 1; }
    done
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$dir/sram.v"

    # Delay register outputs by 1 ns in the netlist's cell models
    # The simulator updates the kit's sequential primitives with blocking
    # assignments, so a register on a later clock leaf could otherwise take
    # its neighbour's new value. The RTL keeps the kit's models as they are.
    local models=$cells/sky130_fd_sc_hd.v
    if [ "$level" = netlist ]; then
        models=$dir/cells.v
        sed -E 's/^( *)buf +buf0 +\(Q +, +buf_Q +\);/\1assign #1 Q = buf_Q;/; s/^( *)not +not[0-9] +\(Q_N +, +buf_Q +\);/\1assign #1 Q_N = ~buf_Q;/' \
            "$cells/sky130_fd_sc_hd.v" > "$dir/cells.v"
        grep -q 'assign #1 Q = buf_Q;' "$dir/cells.v" || { problem "$level" "register outputs not found in the cell models"; return 1; }
    fi

    local command=(verilator --binary --timing -j "$jobs" --build-jobs "$jobs"
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
        --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps
        --top-module sample_to_bank_tb -GID_VALUE=$((16#${ids[0]})) --Mdir "$dir/obj" -o sim
        "$cells/primitives.v" "$models" "$dir/sram.v" "$@" "${bench[@]}")

    # Reuse a build whose command and input contents are unchanged
    # The netlist takes minutes to compile, and a fault run needs no new build.
    local stamp
    stamp=$({ printf '%s\n' "${command[@]}"; cat "$cells/primitives.v" "$models" "$dir/sram.v" "$@" "${bench[@]}"; } | sha256sum | cut -d' ' -f1)
    local begin=$SECONDS
    local code=0
    if [ -x "$dir/obj/sim" ] && [ "$(cat "$dir/stamp" 2> /dev/null)" = "$stamp" ]; then
        echo "sample_to_bank: $level: build current, reused"
    else
        rm -f "$dir/stamp"
        if [ $# -le 2 ]; then
            echo "sample_to_bank: $level: compiling $*"
        else
            echo "sample_to_bank: $level: compiling $# files"
        fi
        timeout "$compile_limit" "${command[@]}" > "$dir/compile.log" 2>&1
        code=$?
        echo "sample_to_bank: $level: compile exit $code in $((SECONDS - begin)) s"
        if [ $code -ne 0 ]; then
            grep -m 5 '%Error' "$dir/compile.log"
            problem "$level" "compile failed (exit $code, 124 is the time limit), see $dir/compile.log"
            return 1
        fi
        echo "$stamp" > "$dir/stamp"
    fi

    # Run from random register contents
    local log=$dir/run.log
    local plusargs=(+verilator+rand+reset+2 +verilator+seed+7)
    [ -n "$fault_bank" ] && plusargs+=(+fault_bank="$fault_bank")
    begin=$SECONDS
    rm -f "$log"
    timeout "$run_limit" stdbuf -oL "$dir/obj/sim" "${plusargs[@]}" 2>&1 | tee "$log" |
        sed -un "s/^S2B /sample_to_bank: $level: /p"
    code=${PIPESTATUS[0]}
    echo "sample_to_bank: $level: run exit $code in $((SECONDS - begin)) s"

    # Take the figure only from a clean, complete run
    if [ $code -ne 0 ]; then
        grep -m 5 '%Error\|%Warning' "$log"
        problem "$level" "the simulation failed (exit $code, 124 is the time limit), see $log"
        return 1
    fi
    if grep -q '^S2B FAIL\|^S2B ERROR\|%Error' "$log"; then
        local reason
        reason=$(grep -m 1 '^S2B FAIL' "$log" | sed 's/^S2B FAIL: //')
        problem "$level" "${reason:-errors in $log}"
        return 1
    fi
    grep -q '^S2B map ' "$log" || { problem "$level" "no map was measured"; return 1; }
    grep -q '^S2B PASS$' "$log" || { problem "$level" "no S2B PASS in $log"; return 1; }
    local lines
    lines=$(grep -c '^S2B FIGURE sample_to_bank_clocks ' "$log")
    [ "$lines" -eq 1 ] || { problem "$level" "$lines figure lines in $log, expected one"; return 1; }
    local clocks
    clocks=$(awk '/^S2B FIGURE sample_to_bank_clocks / {print $4}' "$log")
    [[ "$clocks" =~ ^[0-9]+$ ]] || { problem "$level" "figure '$clocks' is not a count of clocks"; return 1; }
    figures+=("$level=$clocks")
}

for level in $levels; do
    case "$level" in
        rtl)
            mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))")
            if [ ${#rtl[@]} -eq 0 ]; then
                problem rtl "no RTL listed in $design"
            else
                echo "sample_to_bank: rtl: ${#rtl[@]} files from $design"
                run_level rtl "${rtl[@]}"
            fi
            ;;
        netlist)
            run_level netlist "$top_netlist" "$partition_netlist"
            ;;
    esac
done

# Every level must give one and the same count
values=$(printf '%s\n' "${figures[@]}" | sed 's/^[a-z]*=//' | sort -u)
if [ ${#problems[@]} -eq 0 ] && [ ${#figures[@]} -gt 0 ] && [ "$(echo "$values" | wc -l)" -ne 1 ]; then
    problems+=("the levels differ: ${figures[*]}")
fi
echo "sample_to_bank: ${#figures[@]} level(s) measured (${figures[*]}) in $((SECONDS - start_all)) s"
if [ ${#problems[@]} -ne 0 ] || [ ${#figures[@]} -eq 0 ]; then
    [ ${#problems[@]} -ne 0 ] || problems+=("nothing was measured")
    reason=$(printf '%s; ' "${problems[@]}")
    echo "sample_to_bank: FAIL: ${reason%; }"
    exit 1
fi
echo "FIGURE sample_to_bank_clocks $values"
echo "sample_to_bank: PASS"
