#!/usr/bin/env bash
# Four-state reset check of the top in poppy
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/four_state
replace=()
netlist=0
source_root=$PWD
design=""
top=snowpack_trg
period=12.5
top_netlist=build/snowpack_trg/final/snowpack_trg.v
partition_netlist=build/trg_channel/final/trg_channel.v
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=1; shift ;;
        --sources) source_root=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --replace) replace+=("$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "four_state: unknown option $1" >&2; exit 2 ;;
    esac
done
limit=${FOUR_STATE_LIMIT:-900}
design=${design:-$source_root/designs/snowpack_trg.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
faults=0

# List the kit's models, the design and the testbench
# A --replace ORIGINAL=COPY swaps one RTL file for a copy, to show a fault.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$out/sram.v"
# Take the final netlists of both levels with --netlist, else the RTL
if [ $netlist -eq 1 ]; then
    sources=("$top_netlist" "$partition_netlist")
    echo "four_state: the final netlists ${sources[*]}"
else
    [ -s "$design" ] || { echo "four_state: FAIL: missing $design"; exit 1; }
    mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))")
    if [ ${#sources[@]} -eq 0 ]; then
        echo "four_state: FAIL: no RTL listed in $design"
        exit 1
    fi
    echo "four_state: ${#sources[@]} RTL files from $design"
fi
for pair in "${replace[@]}"; do
    original=${pair%%=*}
    copy=${pair#*=}
    found=0
    for index in "${!sources[@]}"; do
        if [ "${sources[$index]}" = "$original" ]; then
            sources[$index]=$copy
            found=1
        fi
    done
    [ $found -eq 1 ] || { echo "four_state: FAIL: $original is not among the sources"; exit 1; }
    echo "four_state: $original replaced by $copy"
done

# Copy the testbench with the top's module and sample clock period
# The bench names the 80 MHz top, and each grade keeps its ports.
sed -E "s/^( *)snowpack_trg dut \(/\1$top dut (/; s/^( *localparam SAMPLE_PERIOD = )[0-9.]+;/\1$period;/" \
    tests/four_state/four_state_tb.sv > "$out/four_state_tb.sv"
grep -qE "^ *$top dut \(" "$out/four_state_tb.sv" && grep -qF "localparam SAMPLE_PERIOD = $period;" "$out/four_state_tb.sv" ||
    { echo "four_state: FAIL: can't set the top $top and the period $period ns in tests/four_state/four_state_tb.sv"; exit 1; }
echo "four_state: top $top, sample clock period $period ns"
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "--timescale 1ns/1ps"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$out/sram.v"
    printf '%s\n' "${sources[@]}"
    echo "$out/four_state_tb.sv"
} > "$out/files.f"
while read -r file; do
    case "$file" in
        -*) ;;
        *) [ -s "$file" ] || { echo "four_state: FAIL: missing $file"; exit 1; } ;;
    esac
done < "$out/files.f"

# Run from X in functional mode and with the reset bypass
for mode in func test_mode; do
    plusargs=()
    [ "$mode" = test_mode ] && plusargs=(+test_mode)
    log=$out/$mode.log
    echo "four_state: $mode: running"
    start=$SECONDS
    timeout "$limit" poppy sim -f "$out/files.f" --top four_state_tb --seed 1 --threads 4 "${plusargs[@]}" > "$log" 2>&1
    code=$?
    grep '^FOUR_STATE' "$log" | sed "s/^/four_state: $mode: /"
    echo "four_state: $mode: exit $code in $((SECONDS - start)) s"
    if [ $code -ne 0 ] || ! grep -q '^FOUR_STATE PASS' "$log"; then
        grep -v '^FOUR_STATE' "$log" | grep -m 5 -i 'error\|fail' | sed "s/^/four_state: $mode: /"
        echo "four_state: $mode: FAILED (exit $code, 124 is the time limit), see $log"
        faults=$((faults + 1))
    fi
done

if [ $faults -eq 0 ]; then
    echo "four_state: PASS"
else
    echo "four_state: FAIL ($faults of 2 runs)"
fi
[ $faults -eq 0 ]
