// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam SAMPLE_PERIOD = 12.5;
    localparam REGISTER_PERIOD = 20.0;
    localparam SAMPLE_RESET_CYCLES = 16;
    localparam REGISTER_RESET_CYCLES = 10;
    localparam RUN_CYCLES = 400;

    reg          clk_sample;
    reg          clk_reg;
    reg          rst_sample_n;
    reg          rst_reg_n;
    reg          test_mode;
    reg  [127:0] smp_data [0:3];
    reg  [3:0]   smp_valid;
    reg          reg_req;
    reg  [7:0]   reg_addr;

    wire         trig_valid;
    wire [1:0]   trig_channel;
    wire [47:0]  trig_time;
    wire [5:0]   trig_frac;
    wire         rd_req_ready;
    wire         rd_rsp_valid;
    wire [31:0]  rd_rsp_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [10:0]  scan_out;

    integer unknowns;
    integer checking;
    integer acks;
    integer cycle;
    integer lane;
    integer channel;

    snowpack_trg dut (
        .smp0_data    (smp_data[0]),
        .smp0_valid   (smp_valid[0]),
        .smp1_data    (smp_data[1]),
        .smp1_valid   (smp_valid[1]),
        .smp2_data    (smp_data[2]),
        .smp2_valid   (smp_valid[2]),
        .smp3_data    (smp_data[3]),
        .smp3_valid   (smp_valid[3]),
        .trig_valid   (trig_valid),
        .trig_channel (trig_channel),
        .trig_time    (trig_time),
        .trig_frac    (trig_frac),
        .rd_req_valid (1'b0),
        .rd_req_ready (rd_req_ready),
        .rd_req_addr  (12'd0),
        .rd_rsp_valid (rd_rsp_valid),
        .rd_rsp_ready (1'b1),
        .rd_rsp_data  (rd_rsp_data),
        .reg_req      (reg_req),
        .reg_write    (1'b0),
        .reg_addr     (reg_addr),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_sample_n),
        .clk_reg      (clk_reg),
        .rst_reg_n    (rst_reg_n),
        .scan_en      (1'b0),
        .test_mode    (test_mode),
        .scan_in      (11'd0),
        .scan_out     (scan_out)
    );

    // Run both clocks from unrelated phases
    initial begin
        clk_sample = 1'b0;
        forever #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
    end

    initial begin
        clk_reg = 1'b0;
        #3.1;
        forever #(REGISTER_PERIOD / 2) clk_reg = ~clk_reg;
    end

    // Check the sample side's outputs
    always @(negedge clk_sample) begin
        if (checking) begin
            if ($isunknown({trig_valid, rd_req_ready, rd_rsp_valid, scan_out})) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("FOUR_STATE unknown at %0t: trig_valid %b rd_req_ready %b rd_rsp_valid %b scan_out %b",
                             $time, trig_valid, rd_req_ready, rd_rsp_valid, scan_out);
                end
            end
        end
    end

    // Check the register side's outputs, and read data with its acknowledge
    always @(negedge clk_reg) begin
        if (checking) begin
            if ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("FOUR_STATE unknown at %0t: reg_ack %b reg_rdata %h", $time, reg_ack, reg_rdata);
                end
            end
            if (reg_ack === 1'b1) begin
                acks = acks + 1;
                $display("FOUR_STATE read 0x%h gave 0x%h", reg_addr, reg_rdata);
            end
        end
    end

    // Stream random samples on every channel
    always @(posedge clk_sample) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                smp_data[channel][32 * lane +: 32] <= $urandom;
            end
        end
        smp_valid <= 4'b1111;
    end

    // Read one register and wait for its acknowledge
    task read_register(input [7:0] address);
        integer wait_cycles;
        begin
            @(posedge clk_reg);
            #1;
            reg_addr = address;
            reg_req = 1'b1;
            wait_cycles = 0;
            while (reg_ack !== 1'b1 && wait_cycles < 50) begin
                @(posedge clk_reg);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            reg_req = 1'b0;
            @(posedge clk_reg);
        end
    endtask

    initial begin
        unknowns = 0;
        checking = 0;
        acks = 0;
        test_mode = $test$plusargs("test_mode");
        reg_req = 1'b0;
        reg_addr = 8'd0;
        smp_valid = 4'b0000;
        for (channel = 0; channel < 4; channel = channel + 1) begin
            smp_data[channel] = 128'd0;
        end
        $display("FOUR_STATE test_mode %0d", test_mode);

        // Assert both resets for their minimum length
        rst_sample_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (SAMPLE_RESET_CYCLES) @(posedge clk_sample);
        #(REGISTER_RESET_CYCLES * REGISTER_PERIOD - SAMPLE_RESET_CYCLES * SAMPLE_PERIOD + 1);
        @(negedge clk_sample);
        rst_sample_n = 1'b1;
        rst_reg_n = 1'b1;
        checking = 1;
        $display("FOUR_STATE resets released at %0t", $time);

        // Run disarmed, reading ID and STATUS once resumed
        repeat (40) @(posedge clk_sample);
        read_register(8'h00);
        read_register(8'h02);
        for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
            @(posedge clk_sample);
        end

        if (acks != 2) begin
            $display("FOUR_STATE %0d of 2 register reads acknowledged", acks);
            unknowns = unknowns + 1;
        end
        if (unknowns == 0) begin
            $display("FOUR_STATE PASS");
        end else begin
            $error("FOUR_STATE FAIL: %0d unknown checks", unknowns);
        end
        $finish;
    end

endmodule
