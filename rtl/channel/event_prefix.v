// Latest-event prefix

module event_prefix (
    input  wire [15:0] event_in,
    input  wire [15:0] value_in,
    output wire [15:0] any_out,
    output wire [15:0] last_out
);

    wire [15:0] any_level [0:4];
    wire [15:0] last_level [0:4];

    assign any_level[0] = event_in;
    assign last_level[0] = value_in;

    // Merge spans of 1, 2, 4 and 8 lanes
    genvar level;
    genvar lane;
    generate
        for (level = 0; level < 4; level = level + 1) begin : g_level
            for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
                if (lane >= (1 << level)) begin : g_merge
                    assign any_level[level + 1][lane] = any_level[level][lane] | any_level[level][lane - (1 << level)];
                    assign last_level[level + 1][lane] = any_level[level][lane] ? last_level[level][lane] : last_level[level][lane - (1 << level)];
                end else begin : g_pass
                    assign any_level[level + 1][lane] = any_level[level][lane];
                    assign last_level[level + 1][lane] = last_level[level][lane];
                end
            end
        end
    endgenerate

    assign any_out = any_level[4];
    assign last_out = last_level[4];

endmodule
