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

# Thread counts
# The three lanes below run side by side. Each count is pinned, since the
# mutant check's proofs have a CPU time limit that a loaded machine can push
# a proof past, and a run repeats only at a fixed count. The function checks
# spend most of their time compiling the bench, one large file at a time, so
# they load the machine lightly until their mutant runs. The top's proofs
# come last, after the partition's check has ended. The flows keep the
# Makefile's own thread count.
top_threads=8
partition_threads=5

# Names of every check, in the order of the summary
names=(function_snowpack_trg function_revision_2 function_trg_channel flow_trg_channel equivalence_trg_channel
    floorplan_trg_channel early_trg_channel views_trg_channel flow_snowpack_trg
    floorplan_snowpack_trg early_snowpack_trg)

# Design and bench checks of the top's metal revision, on its patched copy
revision_function() {
    make --no-print-directory eco-rtl LEVEL=snowpack_trg ECO=revision_2 || return 1
    make --no-print-directory state-proof || return 1
    signoff_partial "$out/function_revision_2" signoff/snowpack_trg_revision_2.toml \
        --only lock,design,bench -j "$top_threads" --out "$out/signoff_revision_2"
}

# Lane 1: function checks of the top, then of its metal revision
top_lane() {
    check function_snowpack_trg signoff_partial "$out/function_snowpack_trg" \
        signoff/snowpack_trg.toml --only lock,design,bench,coverage,mutants -j "$top_threads" \
        --out "$out/signoff_snowpack_trg"
    check function_revision_2 revision_function
}
top_lane &

# Lane 2: function checks of the partition
check function_trg_channel signoff_partial "$out/function_trg_channel" \
    signoff/trg_channel.toml --only lock,design,bench,coverage,mutants -j "$partition_threads" \
    --out "$out/signoff_trg_channel" &

# Lane 3: flows, equivalence, floorplan and early checks, one after another
# Each step needs the one before it, so a failed step ends the lane and the
# steps after it count as failed.
flow_lane() {
    check flow_trg_channel make ci-flow
    [ -f "$out/status/flow_trg_channel" ] && grep -q ^passed "$out/status/flow_trg_channel" || return
    check equivalence_trg_channel make equivalence-trg_channel
    check floorplan_trg_channel make floorplan-check-trg_channel
    check early_trg_channel signoff_partial "$out/early_trg_channel" \
        signoff/trg_channel.toml --early build/trg_channel/def/trg_channel_3_place.def --out "$out/early_trg_channel_run"
    check views_trg_channel make final-trg_channel abstract-trg_channel
    grep -q ^passed "$out/status/views_trg_channel" || return
    check flow_snowpack_trg make place-snowpack_trg checks-snowpack_trg
    grep -q ^passed "$out/status/flow_snowpack_trg" || return
    check floorplan_snowpack_trg make floorplan-check-snowpack_trg
    check early_snowpack_trg signoff_partial "$out/early_snowpack_trg" \
        signoff/snowpack_trg.toml --early build/snowpack_trg/def/snowpack_trg_3_place.def --out "$out/early_snowpack_trg_run"
}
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
