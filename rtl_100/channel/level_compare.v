// Comparator flags and lane events

module level_compare (
    input  wire         clock,
    input  wire         gated_clock,
    input  wire         reset_n,
    input  wire         run_registered,
    input  wire         slope,
    input  wire [7:0]   level_a,
    input  wire [7:0]   level_b,
    input  wire [8:0]   upper_a,
    input  wire [8:0]   lower_a,
    input  wire [8:0]   upper_b,
    input  wire [8:0]   lower_b,
    input  wire         valid_in,
    input  wire [127:0] samples,
    output reg          valid_out,
    output reg  [15:0]  any_a,
    output reg  [15:0]  last_a,
    output reg  [15:0]  any_b,
    output reg  [15:0]  last_b,
    output reg  [3:0]   word_any_runt,
    output reg  [3:0]   word_last_runt,
    output reg          first_value_a,
    output reg  [3:0]   first_index,
    output reg          later_found,
    output reg  [3:0]   later_index,
    output reg          start_a,
    output reg          start_b
);

    wire [15:0] above_a;
    wire [15:0] below_a;
    wire [15:0] above_b;
    wire [15:0] below_b;
    wire [15:0] lane_any_a;
    wire [15:0] lane_last_a;
    wire [15:0] lane_any_b;
    wire [15:0] lane_last_b;
    wire [3:0]  lane_any_runt;
    wire [3:0]  lane_last_runt;
    wire        lane_first_value_a;
    wire [3:0]  lane_first_index;
    wire        lane_later_found;
    wire [3:0]  lane_later_index;

    // Compare every lane, a negative lower threshold never clears
    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            assign above_a[lane] = {1'b0, samples[8 * lane +: 8]} > upper_a;
            assign below_a[lane] = ~lower_a[8] & (samples[8 * lane +: 8] < lower_a[7:0]);
            assign above_b[lane] = {1'b0, samples[8 * lane +: 8]} > upper_b;
            assign below_b[lane] = ~lower_b[8] & (samples[8 * lane +: 8] < lower_b[7:0]);
        end
    endgenerate

    // Resolve the word's events before the carry arrives
    // Only the carry-free part of the carried state's work is done here, so
    // that its one-clock loop is left with the selects by the carries.
    lane_events u_events (
        .slope          (slope),
        .set_a          (above_a),
        .clear_a        (below_a),
        .set_b          (above_b),
        .clear_b        (below_b),
        .any_a          (lane_any_a),
        .last_a         (lane_last_a),
        .any_b          (lane_any_b),
        .last_b         (lane_last_b),
        .word_any_runt  (lane_any_runt),
        .word_last_runt (lane_last_runt),
        .first_value_a  (lane_first_value_a),
        .first_index    (lane_first_index),
        .later_found    (lane_later_found),
        .later_index    (lane_later_index)
    );

    always @(posedge gated_clock) begin
        any_a <= lane_any_a;
        last_a <= lane_last_a;
        any_b <= lane_any_b;
        last_b <= lane_last_b;
        word_any_runt <= lane_any_runt;
        word_last_runt <= lane_last_runt;
        first_value_a <= lane_first_value_a;
        first_index <= lane_first_index;
        later_found <= lane_later_found;
        later_index <= lane_later_index;
        start_a <= samples[7:0] >= level_a;
        start_b <= samples[7:0] >= level_b;
    end

    // Register the stage valid
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_out <= 1'b0;
        end else begin
            valid_out <= valid_in & run_registered;
        end
    end

endmodule
