#!/usr/bin/env bash
# Top-level testbench runs in Poppy
set -u
cd "$(dirname "$0")/.."
build=$PWD/build/bench/poppy
only=""
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --only) only=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$build"

# List the kit's models, the RTL and the bench
design=designs/snowpack_trg.json
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$build/sram.v"
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  python3 -c "import json; d=json.load(open('$design')); print('\n'.join('+incdir+' + path for path in d['bench']['inc']))"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$build/sram.v"
  python3 -c "import json; d=json.load(open('$design')); print('\n'.join(d['files'] + d['bench']['files']))"
} > "$build/files.f"
mapfile -t runs < <(python3 -c "import json; d=json.load(open('$design')); print('\n'.join(d['bench']['plusargs']))")
period=$(python3 -c "import json; d=json.load(open('$design')); print(d['clocks'][0]['period_ns'])")

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != test=$only* ]]; then
    continue
  fi
  # start the resets run from random register contents
  start=()
  case "$entry" in
    *rand+reset*) start=(-initreg "random:$seed") ;;
  esac
  log="$build/run.$name.log"
  echo "running $name"
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top snowpack_trg_tb --seed "$seed" "${start[@]}" $entry +period_ns="$period" > "$log" 2>&1
  code=$?
  verdict=$(grep -v '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $code, last line: $verdict), see $log"
    grep -m 5 "MISMATCH\|BENCH FAIL\|rror" "$log" | sed 's/^/     /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
