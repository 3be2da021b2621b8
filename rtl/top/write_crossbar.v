// Write crossbar

module write_crossbar (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         armed,
    input  wire [3:0]   recording,
    input  wire [511:0] rec_data,
    input  wire [15:0]  bank_channels,
    input  wire [7:0]   bank_halves,
    input  wire [15:0]  bank_slots,
    input  wire [7:0]   slot_shifts,
    input  wire [3:0]   write_c6,
    input  wire [47:0]  position_c6,
    output reg  [7:0]   bank_write,
    output wire [71:0]  bank_row,
    output wire [255:0] bank_data
);

    wire [3:0]   capture_clock;
    wire         select_clock;
    wire [7:0]   bank_clock;

    wire [511:0] record_data;
    reg  [255:0] selected_data;

    reg  [7:0]   bank_write_next;
    reg  [71:0]  bank_row_next;
    reg  [1:0]   channel;
    reg  [10:0]  position;
    reg  [1:0]   slot;

    integer bank;

    genvar index;

    // c5 spine input registers of the record words
    generate
        for (index = 0; index < 4; index = index + 1) begin : capture
            clock_gate u_capture_gate (
                .CLK  (clock),
                .GATE (armed & recording[index]),
                .SCE  (scan_en),
                .GCLK (capture_clock[index])
            );

            reg [127:0] word;

            always @(posedge capture_clock[index]) begin
                word <= rec_data[128 * index +: 128];
            end

            assign record_data[128 * index +: 128] = word;
        end
    endgenerate

    // c6 fixed slice of a record word for each bank
    clock_gate u_select_gate (
        .CLK  (clock),
        .GATE (armed),
        .SCE  (scan_en),
        .GCLK (select_clock)
    );

    always @(posedge select_clock) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            selected_data[32 * bank +: 32] <= record_data[128 * bank_channels[2 * bank +: 2] + 64 * bank_halves[bank] + 32 * (bank % 2) +: 32];
        end
    end

    // Enable a bank by the slot of its channel's position
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            channel = bank_channels[2 * bank +: 2];
            position = position_c6[12 * channel +: 11];
            case (slot_shifts[2 * channel +: 2])
                2'd0: begin
                    slot = 2'd0;
                    bank_row_next[9 * bank +: 9] = position[8:0];
                end
                2'd1: begin
                    slot = {1'b0, position[0]};
                    bank_row_next[9 * bank +: 9] = position[9:1];
                end
                default: begin
                    slot = position[1:0];
                    bank_row_next[9 * bank +: 9] = position[10:2];
                end
            endcase
            bank_write_next[bank] = write_c6[channel] & (slot == bank_slots[2 * bank +: 2]);
        end
    end

    // c7 spine write registers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_write <= 8'd0;
        end else begin
            bank_write <= bank_write_next;
        end
    end

    generate
        for (index = 0; index < 8; index = index + 1) begin : spine
            clock_gate u_bank_gate (
                .CLK  (clock),
                .GATE (bank_write_next[index]),
                .SCE  (scan_en),
                .GCLK (bank_clock[index])
            );

            reg [8:0]  row;
            reg [31:0] data;

            always @(posedge bank_clock[index]) begin
                row <= bank_row_next[9 * index +: 9];
                data <= selected_data[32 * index +: 32];
            end

            assign bank_row[9 * index +: 9] = row;
            assign bank_data[32 * index +: 32] = data;
        end
    endgenerate

endmodule
