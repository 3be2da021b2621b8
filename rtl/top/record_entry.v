// Record FIFO entry

module record_entry (
    input  wire        clock,
    input  wire        scan_en,
    input  wire        load,
    input  wire [43:0] clock_time_in,
    input  wire [47:0] positions_in,
    input  wire [7:0]  dropped_in,
    input  wire        lane_load,
    input  wire [3:0]  lane_in,
    input  wire        fraction_load,
    input  wire [5:0]  fraction_in,
    output wire [47:0] time_out,
    output reg  [47:0] positions_out,
    output reg  [7:0]  dropped_out,
    output reg  [5:0]  fraction_out
);

    wire        entry_clock;
    wire        detail_clock;
    reg  [43:0] clock_time_held;
    reg  [3:0]  lane_held;

    // Clock the entry only when it is written
    clock_gate u_entry_gate (
        .CLK  (clock),
        .GATE (load),
        .SCE  (scan_en),
        .GCLK (entry_clock)
    );

    always @(posedge entry_clock) begin
        clock_time_held <= clock_time_in;
        positions_out <= positions_in;
        dropped_out <= dropped_in;
    end

    // Lane and fraction arrive later than the rest
    clock_gate u_detail_gate (
        .CLK  (clock),
        .GATE (lane_load | fraction_load),
        .SCE  (scan_en),
        .GCLK (detail_clock)
    );

    always @(posedge detail_clock) begin
        if (lane_load) begin
            lane_held <= lane_in;
        end
        if (fraction_load) begin
            fraction_out <= fraction_in;
        end
    end

    assign time_out = {clock_time_held, lane_held};

endmodule
