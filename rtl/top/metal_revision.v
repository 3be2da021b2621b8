// Metal revision field

module metal_revision #(
    parameter [3:0] REVISION = 4'd1
) (
    output wire [3:0] revision
);

    genvar index;

    // Give each bit a tie cell of its own
    // The bit takes the cell's high or low output, so a metal-only change can
    // move it from one to the other without touching the base layers.
    generate
        for (index = 0; index < 4; index = index + 1) begin : bits
            wire high;
            wire low;

            (* keep *)
            sky130_fd_sc_hd__conb_1 u_tie (
                .HI (high),
                .LO (low)
            );

            assign revision[index] = REVISION[index] ? high : low;
        end
    endgenerate

endmodule
