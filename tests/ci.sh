#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/status"
mkdir -p "$out/status"
start_all=$SECONDS

# Run one check, keep its log and write its status
check() {
    local name="$1"
    shift
    echo "ci: $name started"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$out/status/$name"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "failed $((SECONDS - start))" >"$out/status/$name"
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# Check that a sign-off run ended with the verdict it may end with
signoff_partial() {
    local log="$1"
    shift
    signoff run "$@" | tee "$log.full"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    tail -n 1 "$log.full" | grep -qE "^SIGNOFF (PARTIAL|PASS|OPEN)" || { echo "no verdict"; return 1; }
}

# Thread counts and phases
# The 80 MHz top's mutant check runs alone in the second phase, because its
# proofs must finish within the command's CPU limit of 20 s. The first phase
# runs the function checks of the grade and of the partition (7 + 4 + 4
# threads), the third the state proof and the register file's bench beside
# the 80 MHz flows. Each count is pinned, so that the lanes together stay
# within the machine's 15 cores and a run repeats. The flows keep the
# Makefile's own thread count.
top_threads=8
grade_top_threads=7
partition_threads=4
early_threads=4

# Names of every check, in the order of the summary
names=(grade_source frozen_inputs function_snowpack_trg state_proof register_file_bench function_trg_channel
    flow_trg_channel equivalence_trg_channel floorplan_trg_channel early_trg_channel views_trg_channel
    flow_snowpack_trg floorplan_snowpack_trg early_snowpack_trg
    function_snowpack_trg_100 function_trg_channel_100 flow_trg_channel_100 equivalence_trg_channel_100
    floorplan_trg_channel_100 early_trg_channel_100)

# Check that a check has passed
has_passed() {
    grep -q ^passed "$out/status/$1" 2>/dev/null
}

# Flows, equivalence, floorplan and early checks of the 80 MHz levels
# Each step needs the one before it, so a failed step ends the lane and the
# steps after it count as failed.
flow_lane() {
    check flow_trg_channel make ci-flow
    has_passed flow_trg_channel || return
    check equivalence_trg_channel make equivalence-trg_channel
    check floorplan_trg_channel make floorplan-check-trg_channel
    check early_trg_channel signoff_partial "$out/early_trg_channel" \
        signoff/trg_channel.toml --early build/trg_channel/def/trg_channel_3_place.def -j "$early_threads" \
        --out "$out/early_trg_channel_run"
    check views_trg_channel make final-trg_channel abstract-trg_channel
    has_passed views_trg_channel || return
    check flow_snowpack_trg make place-snowpack_trg checks-snowpack_trg
    has_passed flow_snowpack_trg || return
    check floorplan_snowpack_trg make floorplan-check-snowpack_trg
    check early_snowpack_trg signoff_partial "$out/early_snowpack_trg" \
        signoff/snowpack_trg.toml --early build/snowpack_trg/def/snowpack_trg_3_place.def -j "$early_threads" \
        --out "$out/early_snowpack_trg_run"
}

# Early check of the grade's partition on the DEF of its placement
grade_early() {
    make --no-print-directory def-trg_channel_100 || return 1
    signoff_partial "$out/early_trg_channel_100" signoff/trg_channel_100.toml \
        --early build/trg_channel_100/def/trg_channel_100_3_place.def -j "$early_threads" \
        --out "$out/early_trg_channel_100_run"
}

# Flow of the grade's partition through global placement, with its checks
grade_flow_lane() {
    check flow_trg_channel_100 make --no-print-directory place-trg_channel_100 checks-trg_channel_100
    has_passed flow_trg_channel_100 || return
    check equivalence_trg_channel_100 make equivalence-trg_channel_100
    check floorplan_trg_channel_100 make floorplan-check-trg_channel_100
    check early_trg_channel_100 grade_early
}

# Patched bench copies of both grades, which the design descriptions name
check grade_source make --no-print-directory grade-src

# Phase 1, lane 1: function checks of the grade's top
check function_snowpack_trg_100 signoff_partial "$out/function_snowpack_trg_100" \
    signoff/snowpack_trg_100.toml --only lock,design,bench,coverage,mutants -j "$grade_top_threads" \
    --out "$out/signoff_snowpack_trg_100" &

# Phase 1, lane 2: function checks of the partition
check function_trg_channel signoff_partial "$out/function_trg_channel" \
    signoff/trg_channel.toml --only lock,design,bench,coverage,mutants -j "$partition_threads" \
    --out "$out/signoff_trg_channel" &

# Phase 1, lane 3: function checks of the grade's partition, its flow, and
# the record of the 80 MHz stage inputs
grade_partition_lane() {
    check function_trg_channel_100 signoff_partial "$out/function_trg_channel_100" \
        signoff/trg_channel_100.toml --only lock,design,bench,coverage,mutants -j "$partition_threads" \
        --out "$out/signoff_trg_channel_100"
    grade_flow_lane
    check frozen_inputs make --no-print-directory frozen-inputs
}
grade_partition_lane &
wait

# Phase 2: function checks of the 80 MHz top, alone
check function_snowpack_trg signoff_partial "$out/function_snowpack_trg" \
    signoff/snowpack_trg.toml --only lock,design,bench,coverage,mutants -j "$top_threads" \
    --out "$out/signoff_snowpack_trg"

# Phase 3: the sample control's state proof and the register file's bench,
# beside the 80 MHz flows
unit_lane() {
    check state_proof make --no-print-directory state-proof
    check register_file_bench make --no-print-directory register-file-bench
}
unit_lane &
flow_lane &
wait

# Summarize, counting a check with no status as failed
passed=0
failed=0
for name in "${names[@]}"; do
    status=$(cat "$out/status/$name" 2>/dev/null || echo "failed -")
    read -r verdict seconds <<<"$status"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
        echo "ci: passed: $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "ci: failed: $name${seconds:+ ($seconds s)}"
    fi
done
echo "ci: took $((SECONDS - start_all)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
