// Pulse widths of A crossings

module pulse_width (
    input  wire        clock,
    input  wire        gated_clock,
    input  wire        reset_n,
    input  wire        run_registered,
    input  wire        valid_in,
    input  wire [15:0] rise_a_in,
    input  wire [15:0] fall_a_in,
    input  wire [15:0] fall_b_in,
    input  wire [15:0] runt_before_in,
    input  wire [15:0] distance_before,
    output reg         valid_out,
    output reg  [15:0] rise_a,
    output reg  [15:0] fall_a,
    output reg  [15:0] fall_b,
    output reg  [15:0] runt_before,
    output reg  [15:1] head,
    output reg  [15:0] head_width,
    output wire [63:4] local_widths
);

    wire [15:0] cross_a;
    wire [15:1] reversed_cross;
    wire [15:1] word_head;
    wire [3:0]  reversed_index;
    wire [3:0]  head_index;
    wire [4:0]  low_sum;
    wire [11:0] high_next;
    wire        saturate;
    wire [15:0] word_head_width;

    assign cross_a = rise_a_in | fall_a_in;

    // Mark the first A crossing, whose pulse started in an earlier word.
    // A crossing in lane 0 is always the first one.
    genvar lane;
    generate
        for (lane = 1; lane < 16; lane = lane + 1) begin : g_head
            assign word_head[lane] = cross_a[lane] & ~|cross_a[lane - 1:0];
            assign reversed_cross[lane] = cross_a[15 - lane];
        end
    endgenerate

    // Find the first crossing's lane as the last one in reversed order
    highest_lane u_head_index (
        .lanes (reversed_cross),
        .index (reversed_index)
    );

    assign head_index = ~reversed_index;

    // Add the head lane to the carried distance, saturating at 65535.
    // The upper bits are incremented beside the encoder and picked by the carry.
    assign low_sum = {1'b0, distance_before[3:0]} + {1'b0, head_index};
    assign high_next = distance_before[15:4] + 12'd1;
    assign saturate = low_sum[4] & (&distance_before[15:4]);
    assign word_head_width = saturate ? 16'hffff : {low_sum[4] ? high_next : distance_before[15:4], low_sum[3:0]};

    // Measure the other crossings from the previous crossing in the word.
    // Each lane keeps only the bits that its width can take, lane 1 is always 1.
    assign local_widths[7:4] = 4'd1;

    generate
        for (lane = 2; lane < 16; lane = lane + 1) begin : g_local
            localparam BITS = (lane < 4) ? 2 : (lane < 8) ? 3 : 4;
            localparam TOP = (1 << BITS) - 1;
            localparam [BITS - 1:0] LANE = lane;
            localparam [TOP:0] BELOW = (1 << lane) - 1;

            wire [TOP:1]      earlier_cross;
            wire [BITS - 1:0] previous_index;
            reg  [BITS - 1:0] width;

            assign earlier_cross = cross_a[TOP:1] & BELOW[TOP:1];

            highest_lane #(
                .INDEX_BITS (BITS)
            ) u_previous (
                .lanes (earlier_cross),
                .index (previous_index)
            );

            always @(posedge gated_clock) begin
                width <= LANE - previous_index;
            end

            assign local_widths[4 * lane +: BITS] = width;

            if (BITS < 4) begin : g_upper
                assign local_widths[4 * lane + 3 -: 4 - BITS] = {(4 - BITS){1'b0}};
            end
        end
    endgenerate

    always @(posedge gated_clock) begin
        rise_a <= rise_a_in;
        fall_a <= fall_a_in;
        fall_b <= fall_b_in;
        runt_before <= runt_before_in;
        head <= word_head;
        head_width <= word_head_width;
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
