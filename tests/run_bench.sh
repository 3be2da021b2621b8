#!/usr/bin/env bash
# Top-level testbench runs in Verilator
set -u
cd "$(dirname "$0")/.."
root=$PWD
build=$root/build/bench
only=""
corrupt=""
jobs=4
design=designs/snowpack_trg.json
while [ $# -gt 0 ]; do
  case "$1" in
    --only) only=$2; shift 2 ;;
    # spoil expected record N of every case, to see the runs fail
    --corrupt-expected) corrupt=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

# Take the sources and the runs from the design description
mapfile -t sources < <(python3 -c "import json,sys; d=json.load(open('$design')); print('\n'.join(d['files'] + d['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; d=json.load(open('$design')); print('\n'.join(d['bench']['plusargs']))")
period=$(python3 -c "import json; d=json.load(open('$design')); print(d['clocks'][0]['period_ns'])")
mapfile -t includes < <(python3 -c "import json; d=json.load(open('$design')); print('\n'.join('-I' + path for path in d['bench']['inc']))")

# Copy the kit's models, with the SRAM's access printing turned off
mkdir -p "$build/models"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$build/models/sram.v"

# Build; Verilator redoes only what changed
echo "building the bench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module snowpack_trg_tb "${includes[@]}" --Mdir "$build/obj" -o bench \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build/models/sram.v" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "the bench did not build; see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run
passed=0
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [ "$name" != "$only" ] && [[ "$name" != test=$only* ]]; then
    continue
  fi
  extra=()
  [ -n "$corrupt" ] && extra=(+corrupt_expected="$corrupt")
  log="$build/run.$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $entry "${extra[@]}" +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %6.1f s %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-28s %6.1f s, see %s\n" "$name" "$seconds" "$log"
    grep -m 5 "MISMATCH\|BENCH FAIL\|%Error" "$log" | sed 's/^/     /'
  fi
done
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
