// Highest set lane

module highest_lane #(
    parameter INDEX_BITS = 4
) (
    input  wire [(1 << INDEX_BITS) - 1:1] lanes,
    output wire [INDEX_BITS - 1:0]        index
);

    localparam TOP = (1 << INDEX_BITS) - 1;

    wire [TOP:1] highest;

    // Keep the highest set lane, lane 0 alone gives index 0
    genvar lane;
    genvar position;
    generate
        for (lane = 1; lane <= TOP; lane = lane + 1) begin : g_lane
            if (lane == TOP) begin : g_top
                assign highest[lane] = lanes[lane];
            end else begin : g_below
                assign highest[lane] = lanes[lane] & ~|lanes[TOP:lane + 1];
            end
        end

        // Encode its index
        for (position = 0; position < INDEX_BITS; position = position + 1) begin : g_bit
            wire [TOP:1] members;

            for (lane = 1; lane <= TOP; lane = lane + 1) begin : g_member
                assign members[lane] = highest[lane] & (((lane >> position) & 1) == 1);
            end

            assign index[position] = |members;
        end
    endgenerate

endmodule
