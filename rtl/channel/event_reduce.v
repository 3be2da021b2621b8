// Latest event of a word

module event_reduce (
    input  wire [15:0] event_in,
    input  wire [15:0] value_in,
    output wire        any_out,
    output wire        last_out
);

    wire [31:1] any_node;
    wire [31:1] last_node;

    // Place lane i at leaf 16 + i
    assign any_node[31:16] = event_in;
    assign last_node[31:16] = value_in;

    // Merge each pair, the later lane wins
    genvar node;
    generate
        for (node = 1; node < 16; node = node + 1) begin : g_node
            assign any_node[node] = any_node[2 * node + 1] | any_node[2 * node];
            assign last_node[node] = any_node[2 * node + 1] ? last_node[2 * node + 1] : last_node[2 * node];
        end
    endgenerate

    assign any_out = any_node[1];
    assign last_out = last_node[1];

endmodule
