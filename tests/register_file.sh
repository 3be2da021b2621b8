#!/usr/bin/env bash
# Register file record handshake bench
set -uo pipefail
cd "$(dirname "$0")/.."

sources=$PWD
out=$PWD/build/register_file
jobs=4
files=()
ids=()
fault=""
faults=0
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) files+=("$2"); shift 2 ;;
        --id) ids+=("$2"); shift 2 ;;
        # tree that gives metal_revision.v and clock_gate.v
        --sources) sources=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        # run the bench with one of its faults, which must make it fail
        --fault) fault=$2; shift 2 ;;
        # run every fault on the first file and pass only if each one is caught
        --faults) faults=1; shift ;;
        *) echo "register_file: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ ${#files[@]} -eq 0 ]; then
    files=(rtl/top/register_file.v rtl_100/top/register_file.v)
    ids=(54524733 54524832)
fi
if [ ${#files[@]} -ne ${#ids[@]} ]; then
    echo "register_file: FAIL: ${#files[@]} files but ${#ids[@]} IDs; give one --id after each --rtl"
    exit 2
fi
start_all=$SECONDS
bench=$PWD/tests/register_file/register_file_tb.sv
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
support=("$sources/rtl/common/clock_gate.v" "$sources/rtl/top/metal_revision.v")
command -v verilator > /dev/null || { echo "register_file: FAIL: verilator is not on PATH"; exit 1; }
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${support[@]}" "$bench" "${files[@]}"; do
    [ -s "$file" ] || { echo "register_file: FAIL: missing $file"; exit 1; }
done

# Build the bench around one register file
# A build whose command and inputs are unchanged is reused.
build() {
    local file=$1
    local dir=$2
    local command=(verilator --binary --timing -j "$jobs" --timescale 1ns/1ps
        -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY=
        --top-module register_file_tb --Mdir "$dir/obj" -o bench
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${support[@]}" "$file" "$bench")
    local stamp
    stamp=$({ printf '%s\n' "${command[@]}"; cat "${support[@]}" "$file" "$bench"; } | sha256sum | cut -d' ' -f1)
    if [ -x "$dir/obj/bench" ] && [ "$(cat "$dir/stamp" 2> /dev/null)" = "$stamp" ]; then
        echo "register_file: $file: build current, reused"
        return 0
    fi
    rm -f "$dir/stamp"
    mkdir -p "$dir"
    local begin=$SECONDS
    if ! timeout 900 "${command[@]}" > "$dir/build.log" 2>&1; then
        grep -m 5 '%Error' "$dir/build.log"
        echo "register_file: $file: the bench did not build, see $dir/build.log"
        return 1
    fi
    echo "$stamp" > "$dir/stamp"
    echo "register_file: $file: built in $((SECONDS - begin)) s"
}

# Run one build, with a fault or none, and judge its log
# The bench passes only with exit 0, BENCH PASS as its last line and no FAIL.
run() {
    local dir=$1
    local id=$2
    local name=$3
    local plusargs=(+id="$id")
    [ -n "$4" ] && plusargs+=(+fault="$4")
    local log=$dir/$name.log
    timeout 300 "$dir/obj/bench" "${plusargs[@]}" > "$log" 2>&1
    local code=$?
    verdict=$(tail -n 1 "$log")
    [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^FAIL\|%Error' "$log"
}

# Folder of each file's build, named by the folder above its own
folder() {
    local name
    name=$(basename "$(dirname "$(dirname "$1")")")
    echo "$out/${name:-rtl}_$(echo "$1" | sha256sum | cut -c1-8)"
}

# Faults of the bench, each on the first file, with the lines that must catch it
if [ $faults -eq 1 ]; then
    dir=$(folder "${files[0]}")
    build "${files[0]}" "$dir" || { echo "0 passed, 1 failed"; exit 1; }
    wrong_id=$(printf '%08X' $(( 16#${ids[0]} ^ 1 )))
    caught=0
    missed=0
    for entry in "late_toggle:FAIL case 1: copy time" "moved_record:FAIL case 1: RECORD" \
        "lost_pop:FAIL case 1: the pop left pop_toggle unchanged" "stopped_clock:FAIL case 1: watchdog" \
        "wrong_id:FAIL identity: ID read" \
        "late_fall:FAIL case 5: STATUS at edge fall+1 read;FAIL case 5: pop_toggle at 1 after the POP at edge fall+1" \
        "stale_offer:FAIL case 6: RECORD0 at edge fall+0 read"; do
        name=${entry%%:*}
        IFS=';' read -ra lines <<< "${entry#*:}"
        if [ "$name" = wrong_id ]; then
            run "$dir" "$wrong_id" "fault_$name" ""
        else
            run "$dir" "${ids[0]}" "fault_$name" "$name"
        fi
        code=$?
        log=$dir/fault_$name.log
        found=0
        for line in "${lines[@]}"; do
            grep -q "^$line" "$log" && found=$((found + 1))
        done
        if [ $code -ne 0 ] && [ "$verdict" = "BENCH FAIL" ] && [ $found -eq ${#lines[@]} ]; then
            caught=$((caught + 1))
            for line in "${lines[@]}"; do
                echo "register_file: fault $name caught: $(grep -m 1 "^$line" "$log")"
            done
        else
            missed=$((missed + 1))
            echo "register_file: fault $name NOT caught, see $log"
        fi
    done
    echo "register_file: faults took $((SECONDS - start_all)) s"
    echo "$caught passed, $missed failed"
    [ $missed -eq 0 ]
    exit
fi

# Build and run each file
passed=0
failed=0
for index in "${!files[@]}"; do
    file=${files[$index]}
    id=${ids[$index]}
    dir=$(folder "$file")
    echo "register_file: $file, ID 0x$id, in $dir"
    if ! build "$file" "$dir"; then
        failed=$((failed + 1))
        continue
    fi
    begin=$SECONDS
    name=run${fault:+_$fault}
    run "$dir" "$id" "$name" "$fault"
    code=$?
    grep -v '^trial .*: pass$\|^BENCH \|failures, .* clk_reg cycles$' "$dir/$name.log" | sed 's/^/    /'
    if [ $code -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $file in $((SECONDS - begin)) s: $(tail -n 2 "$dir/$name.log" | head -n 1)"
    else
        failed=$((failed + 1))
        echo "FAIL $file in $((SECONDS - begin)) s, ends with '$verdict', see $dir/$name.log"
    fi
done
echo "register_file: took $((SECONDS - start_all)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
