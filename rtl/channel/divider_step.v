// Restoring divider step

module divider_step (
    input  wire [7:0] remainder_in,
    input  wire [7:0] divisor,
    output wire       quotient_bit,
    output wire [7:0] remainder_out
);

    wire [8:0] shifted;
    wire [7:0] difference;

    // Compare twice the remainder with the divisor
    assign shifted = {remainder_in, 1'b0};
    assign quotient_bit = shifted >= {1'b0, divisor};

    // Keep the difference where it fits, it is then below the divisor
    assign difference = shifted[7:0] - divisor;
    assign remainder_out = quotient_bit ? difference : shifted[7:0];

endmodule
