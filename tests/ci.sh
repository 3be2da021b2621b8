#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one check and keep its log
check() {
    local name="$1"
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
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

# Pin the thread count, since the mutant check's proofs have a CPU time limit
# that a fully loaded machine can push a proof past, and a run repeats only
# at a fixed count.
threads=8

# Function checks of both levels
check function_trg_channel signoff_partial "$out/function_trg_channel" \
    signoff/trg_channel.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_trg_channel"
check function_snowpack_trg signoff_partial "$out/function_snowpack_trg" \
    signoff/snowpack_trg.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_snowpack_trg"

# Partition flow through global placement, with its checks
check flow_trg_channel make ci-flow

# Equivalence of that netlist to the RTL
check equivalence_trg_channel make equivalence-trg_channel

# Floorplan and scan targets of the placed partition
check floorplan_trg_channel make floorplan-check-trg_channel

# Early constraint check of the placed partition
check early_trg_channel signoff_partial "$out/early_trg_channel" \
    signoff/trg_channel.toml --early build/trg_channel/def/trg_channel_3_place.def --out "$out/early_trg_channel_run"

# Partition views for the top
check views_trg_channel make final-trg_channel abstract-trg_channel

# Top through global placement, with its checks and targets
check flow_snowpack_trg make place-snowpack_trg checks-snowpack_trg
check floorplan_snowpack_trg make floorplan-check-snowpack_trg

# Early constraint check of the placed top
check early_snowpack_trg signoff_partial "$out/early_snowpack_trg" \
    signoff/snowpack_trg.toml --early build/snowpack_trg/def/snowpack_trg_3_place.def --out "$out/early_snowpack_trg_run"

# Summarize
for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
