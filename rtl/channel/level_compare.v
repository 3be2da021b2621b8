// Comparator flags

module level_compare (
    input  wire         clock,
    input  wire         gated_clock,
    input  wire         reset_n,
    input  wire         run_registered,
    input  wire [7:0]   level_a,
    input  wire [7:0]   level_b,
    input  wire [8:0]   upper_a,
    input  wire [8:0]   lower_a,
    input  wire [8:0]   upper_b,
    input  wire [8:0]   lower_b,
    input  wire         valid_in,
    input  wire [127:0] samples,
    output reg          valid_out,
    output reg  [15:0]  set_a,
    output reg  [15:0]  clear_a,
    output reg  [15:0]  set_b,
    output reg  [15:0]  clear_b,
    output reg          start_a,
    output reg          start_b
);

    wire [15:0] above_a;
    wire [15:0] below_a;
    wire [15:0] above_b;
    wire [15:0] below_b;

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

    always @(posedge gated_clock) begin
        set_a <= above_a;
        clear_a <= below_a;
        set_b <= above_b;
        clear_b <= below_b;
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
