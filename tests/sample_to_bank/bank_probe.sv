// Bank write probe

module bank_probe (
    input wire        clk0,
    input wire        csb0,
    input wire        web0,
    input wire [31:0] din0
);

    // Report what port 0 takes at each of its clock edges
    always @(posedge clk0) begin
        sample_to_bank_tb.port0_edge($sformatf("%m"), csb0, web0, din0);
    end

endmodule

// Bind by module name, so that the RTL and the flattened netlist are watched alike
bind sky130_sram_2kbyte_1rw1r_32x512_8 bank_probe u_bank_probe (
    .clk0 (clk0),
    .csb0 (csb0),
    .web0 (web0),
    .din0 (din0)
);
