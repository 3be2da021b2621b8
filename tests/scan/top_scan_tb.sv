// Top scan shift testbench

`timescale 1ns / 1ps

module top_scan_tb #(
    parameter DEPTH = 8192
);

    wire        clock;
    wire        reset_n;
    wire        scan_en;
    wire        test_mode;
    wire [10:0] scan_in;
    wire [10:0] scan_out;

    scan_driver #(
        .CHAINS (11),
        .DEPTH  (DEPTH)
    ) u_driver (
        .clock     (clock),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Drive both clocks and both resets together, as the tester does in shift
    snowpack_trg dut (
        .smp0_data    (128'd0),
        .smp0_valid   (1'b0),
        .smp1_data    (128'd0),
        .smp1_valid   (1'b0),
        .smp2_data    (128'd0),
        .smp2_valid   (1'b0),
        .smp3_data    (128'd0),
        .smp3_valid   (1'b0),
        .trig_valid   (),
        .trig_channel (),
        .trig_time    (),
        .trig_frac    (),
        .rd_req_valid (1'b0),
        .rd_req_ready (),
        .rd_req_addr  (12'd0),
        .rd_rsp_valid (),
        .rd_rsp_ready (1'b1),
        .rd_rsp_data  (),
        .reg_req      (1'b0),
        .reg_write    (1'b0),
        .reg_addr     (8'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (),
        .reg_rdata    (),
        .clk_sample   (clock),
        .rst_sample_n (reset_n),
        .clk_reg      (clock),
        .rst_reg_n    (reset_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

endmodule
