#!/usr/bin/env bash
# Proof that the 100 MHz grade's restructured units equal the frozen ones
#
# The grade moves the carry-free part of the carried state's work ahead of
# its registers, into the comparator stage. With that part put back in front
# of the grade's carried state, the pair must equal the frozen carried state
# register for register, so the state registers are matched by name and
# Yosys proves every next state and output equal. The comparator stage then
# registers exactly that part's value of the flags that the frozen stage
# registers, which the bench's runs cover.
set -uo pipefail
cd "$(dirname "$0")/.."

out=$PWD/build/unit_proof
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2; shift 2 ;;
        # swap the two crossing lanes of the distance in the grade's copy
        --fault) fault=distance; shift ;;
        *) echo "unit_proof: unknown option $1" >&2; exit 2 ;;
    esac
done
command -v yosys > /dev/null || { echo "unit_proof: FAIL, no yosys"; exit 2; }
for file in rtl/channel/carried_state.v rtl/channel/event_prefix.v rtl/channel/event_reduce.v rtl/channel/highest_lane.v \
    rtl_100/channel/carried_state.v rtl_100/channel/lane_events.v; do
    [ -s "$file" ] || { echo "unit_proof: FAIL, no $file"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# Copy the grade's carried state, with the fault if asked
grade_state=$out/carried_state_100.v
cp rtl_100/channel/carried_state.v "$grade_state"
if [ "$fault" = distance ]; then
    sed -i 's/next_distance = 16.d16 - {12.d0, later_index};/next_distance = 16'"'"'d16 - {12'"'"'d0, first_index};/' "$grade_state"
    cmp -s "$grade_state" rtl_100/channel/carried_state.v && { echo "unit_proof: FAIL, the fault did not apply"; exit 2; }
fi

# Put the lane events back in front of the grade's carried state
cat > "$out/grade_state.v" <<'EOF'
module grade_state (
    input  wire        clock,
    input  wire        gated_clock,
    input  wire        reset_n,
    input  wire        run_registered,
    input  wire        slope,
    input  wire        valid_in,
    input  wire [15:0] set_a,
    input  wire [15:0] clear_a,
    input  wire [15:0] set_b,
    input  wire [15:0] clear_b,
    input  wire        start_a,
    input  wire        start_b,
    output wire        valid_out,
    output wire [15:0] rise_a,
    output wire [15:0] fall_a,
    output wire [15:0] fall_b,
    output wire [15:0] runt_before,
    output wire [15:0] distance_before
);
    wire [15:0] any_a;
    wire [15:0] last_a;
    wire [15:0] any_b;
    wire [15:0] last_b;
    wire [3:0]  word_any_runt;
    wire [3:0]  word_last_runt;
    wire        first_value_a;
    wire [3:0]  first_index;
    wire        later_found;
    wire [3:0]  later_index;

    lane_events u_events (
        .slope (slope), .set_a (set_a), .clear_a (clear_a), .set_b (set_b), .clear_b (clear_b),
        .any_a (any_a), .last_a (last_a), .any_b (any_b), .last_b (last_b),
        .word_any_runt (word_any_runt), .word_last_runt (word_last_runt), .first_value_a (first_value_a),
        .first_index (first_index), .later_found (later_found), .later_index (later_index)
    );

    carried_state u_state (
        .clock (clock), .gated_clock (gated_clock), .reset_n (reset_n), .run_registered (run_registered),
        .slope (slope), .valid_in (valid_in), .any_a (any_a), .last_a (last_a), .any_b (any_b), .last_b (last_b),
        .word_any_runt (word_any_runt), .word_last_runt (word_last_runt), .first_value_a (first_value_a),
        .first_index (first_index), .later_found (later_found), .later_index (later_index),
        .start_a (start_a), .start_b (start_b), .valid_out (valid_out), .rise_a (rise_a), .fall_a (fall_a),
        .fall_b (fall_b), .runt_before (runt_before), .distance_before (distance_before)
    );
endmodule
EOF

# Prove the pair equal to the frozen carried state, register by register
cat > "$out/proof.ys" <<EOF
read_verilog rtl/channel/carried_state.v rtl/channel/event_prefix.v rtl/channel/event_reduce.v rtl/channel/highest_lane.v
rename carried_state frozen_state
read_verilog $grade_state rtl_100/channel/lane_events.v $out/grade_state.v
hierarchy -check
proc
flatten
opt_clean
cd grade_state
rename u_state.started started
rename u_state.state_a state_a
rename u_state.state_b state_b
rename u_state.runt_state runt_state
rename u_state.distance distance
cd ..
async2sync
equiv_make frozen_state grade_state equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF
echo "unit_proof: carried state of the 100 MHz grade against the frozen one${fault:+, with the fault $fault}"
if yosys -q -l "$out/proof.log" "$out/proof.ys" > "$out/yosys.out" 2>&1; then
    grep -E "Found [0-9]+ \\\$equiv cells|are proven" "$out/proof.log" | sed 's/^ */unit_proof: /'
    echo "unit_proof: PASS"
    exit 0
fi
if grep -q "unproven \$equiv cells" "$out/yosys.out" "$out/proof.log"; then
    grep -E "are proven|Unproven \\\$equiv" "$out/proof.log" | head -5 | sed 's/^ */unit_proof: /'
    echo "unit_proof: FAIL, the units differ"
    exit 1
fi
tail -n 5 "$out/yosys.out"
echo "unit_proof: FAIL, the proof did not run"
exit 2
