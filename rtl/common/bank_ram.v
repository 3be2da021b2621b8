// Record bank

module bank_ram (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [8:0]  write_row,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_row,
    output reg         read_valid,
    output reg  [31:0] read_data
);

    wire        input_clock;
    wire        write_clock;
    wire        read_clock;
    wire        bypass_clock;
    wire        capture_clock;

    reg         write_valid;
    reg  [8:0]  write_row_held;
    reg  [31:0] write_data_held;

    reg         read_pending;
    reg         bypass_hit;
    reg  [31:0] bypass_data;
    wire        bypass_now;

    wire [31:0] port0_data;
    wire [31:0] port1_data;

    // c8 bank input register
    clock_gate u_input_gate (
        .CLK  (clock),
        .GATE (write_enable),
        .SCE  (scan_en),
        .GCLK (input_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= write_enable;
        end
    end

    always @(posedge input_clock) begin
        write_row_held <= write_row;
        write_data_held <= write_data;
    end

    // Clock port 0 only for a write and port 1 only for a read
    clock_gate u_write_gate (
        .CLK  (clock),
        .GATE (write_valid),
        .SCE  (scan_en),
        .GCLK (write_clock)
    );

    clock_gate u_read_gate (
        .CLK  (clock),
        .GATE (read_enable),
        .SCE  (scan_en),
        .GCLK (read_clock)
    );

    // c9 write and r1 read
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (write_clock),
        .csb0   (~write_valid),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_row_held),
        .din0   (write_data_held),
        .dout0  (port0_data),
        .clk1   (read_clock),
        .csb1   (~read_enable),
        .addr1  (read_row),
        .dout1  (port1_data)
    );

    // Catch a read of the word written in the same clock
    assign bypass_now = read_enable & write_valid & (read_row == write_row_held);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            bypass_hit <= 1'b0;
        end else begin
            read_pending <= read_enable;
            bypass_hit <= bypass_now;
        end
    end

    clock_gate u_bypass_gate (
        .CLK  (clock),
        .GATE (bypass_now),
        .SCE  (scan_en),
        .GCLK (bypass_clock)
    );

    always @(posedge bypass_clock) begin
        bypass_data <= write_data_held;
    end

    // r2 read capture register
    clock_gate u_capture_gate (
        .CLK  (clock),
        .GATE (read_pending),
        .SCE  (scan_en),
        .GCLK (capture_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_pending;
        end
    end

    always @(posedge capture_clock) begin
        read_data <= bypass_hit ? bypass_data : port1_data;
    end

endmodule
