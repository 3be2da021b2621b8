// Partition scan shift testbench

`timescale 1ns / 1ps

module channel_scan_tb #(
    parameter DEPTH = 2048
);

    wire       clock;
    wire       reset_n;
    wire       scan_en;
    wire       test_mode;
    wire [1:0] scan_in;
    wire [1:0] scan_out;

    scan_driver #(
        .CHAINS (2),
        .DEPTH  (DEPTH)
    ) u_driver (
        .clock     (clock),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Hold every functional input at 0
    trg_channel dut (
        .clk_sample   (clock),
        .rst_sample_n (reset_n),
        .run          (1'b0),
        .smp_data     (128'd0),
        .smp_valid    (1'b0),
        .cfg_valid    (1'b0),
        .cfg_addr     (4'd0),
        .cfg_data     (32'd0),
        .evt_valid    (),
        .evt_mask     (),
        .rec_valid    (),
        .rec_data     (),
        .sel_valid    (1'b0),
        .sel_lane     (4'd0),
        .frac_valid   (),
        .frac         (),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

endmodule
