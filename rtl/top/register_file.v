// Register file

module register_file (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,
    input  wire         ack_sync,
    input  wire         refused_sync,
    input  wire         armed_sync,
    input  wire         offer_sync,
    input  wire         sample_alive_sync,
    input  wire [107:0] offer_record,
    output reg          arm_line,
    output reg          pop_toggle,
    output reg          register_alive,
    output reg  [6:0]   trigger_setting,
    output reg  [15:0]  b_param_setting,
    output reg  [23:0]  holdoff_setting,
    output reg  [9:0]   bank_map_setting,
    output reg  [10:0]  pre_setting,
    output reg  [10:0]  post_setting,
    output reg  [127:0] levels_setting,
    output reg  [23:0]  qualifier_setting,
    output reg  [127:0] widths_setting
);

    localparam [31:0] IDENTITY = 32'h5452_4731;

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CONTROL = 8'h01;
    localparam [7:0] ADDRESS_STATUS = 8'h02;
    localparam [7:0] ADDRESS_TRIGGER = 8'h03;
    localparam [7:0] ADDRESS_B_PARAM = 8'h04;
    localparam [7:0] ADDRESS_HOLDOFF = 8'h05;
    localparam [7:0] ADDRESS_BANK_MAP = 8'h06;
    localparam [7:0] ADDRESS_PRE = 8'h07;
    localparam [7:0] ADDRESS_POST = 8'h08;

    reg  [2:0]   resume_count;
    reg          arm_requested;
    reg          refused;
    reg          error;
    reg          pop_empty;
    reg          record_valid;
    wire         record_shown;
    reg          offer_seen;
    reg          offer_differs_held;
    reg  [107:0] record_copy;

    wire         take;
    wire         write_take;
    wire         channel_block;
    wire [1:0]   channel_index;
    wire [1:0]   channel_register;
    wire         config_address;
    wire         config_write;
    wire         config_refused;
    wire         control_write;
    wire         arm_bit;
    wire         disarm_bit;
    wire         clear_error_bit;
    wire         pop_bit;
    wire         empty_pop;
    wire         refusal;
    reg          arm_requested_next;
    reg  [31:0]  read_value;
    wire [31:0]  status_value;
    wire         settings_clock;
    wire         offer_differs;
    wire         offer_take;
    wire         record_load;
    wire         record_clock;
    wire [3:0]   metal_revision_value;

    integer channel;

    // Resume period
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            resume_count <= 3'd0;
            register_alive <= 1'b0;
        end else if (!register_alive) begin
            resume_count <= resume_count + 3'd1;
            register_alive <= (resume_count == 3'd7);
        end
    end

    // Decode the request
    assign take = reg_req & ~reg_ack & register_alive;
    assign write_take = take & reg_write;

    assign channel_block = (reg_addr[7:4] == 4'h1);
    assign channel_index = reg_addr[3:2];
    assign channel_register = reg_addr[1:0];

    assign config_address = (reg_addr >= ADDRESS_TRIGGER && reg_addr <= ADDRESS_POST)
                          | (channel_block & (channel_register != 2'd3));
    assign config_refused = arm_requested | ack_sync;
    assign config_write = write_take & config_address & ~config_refused;
    assign control_write = write_take & (reg_addr == ADDRESS_CONTROL);

    assign arm_bit = control_write & reg_wdata[0];
    assign disarm_bit = control_write & reg_wdata[1];
    assign clear_error_bit = control_write & reg_wdata[2];
    assign pop_bit = control_write & reg_wdata[3];
    assign empty_pop = pop_bit & ~record_shown;

    // Writable settings, clocked only by a write
    clock_gate u_settings_gate (
        .CLK  (clock),
        .GATE (config_write),
        .SCE  (scan_en),
        .GCLK (settings_clock)
    );

    always @(posedge settings_clock or negedge reset_n) begin
        if (!reset_n) begin
            trigger_setting <= 7'd0;
            b_param_setting <= 16'd0;
            holdoff_setting <= 24'd0;
            bank_map_setting <= 10'd0;
            pre_setting <= 11'd0;
            post_setting <= 11'd0;
            levels_setting <= 128'd0;
            qualifier_setting <= 24'd0;
            widths_setting <= 128'd0;
        end else if (config_write) begin
            case (reg_addr)
                ADDRESS_TRIGGER: trigger_setting <= {reg_wdata[7:4], reg_wdata[2:0]};
                ADDRESS_B_PARAM: b_param_setting <= reg_wdata[15:0];
                ADDRESS_HOLDOFF: holdoff_setting <= reg_wdata[23:0];
                ADDRESS_BANK_MAP: bank_map_setting <= reg_wdata[9:0];
                ADDRESS_PRE: pre_setting <= reg_wdata[10:0];
                ADDRESS_POST: post_setting <= reg_wdata[10:0];
                default: begin
                    for (channel = 0; channel < 4; channel = channel + 1) begin
                        if (channel_index == channel[1:0]) begin
                            case (channel_register)
                                2'd0: levels_setting[32 * channel +: 32] <= reg_wdata;
                                2'd1: qualifier_setting[6 * channel +: 6] <= {reg_wdata[5:4], 1'b0, reg_wdata[2:0]};
                                default: widths_setting[32 * channel +: 32] <= reg_wdata;
                            endcase
                        end
                    end
                end
            endcase
        end
    end

    // Arm request and its four-phase handshake.
    // Raise the arm line only once the acknowledge and refusal of the last request have fallen.
    // During the resume period follow the acknowledge, so a register reset never arms or disarms.
    assign refusal = arm_line & refused_sync;

    always @(*) begin
        arm_requested_next = arm_requested;
        if (disarm_bit) begin
            arm_requested_next = 1'b0;
        end else if (arm_bit) begin
            arm_requested_next = 1'b1;
        end
        if (refusal) begin
            arm_requested_next = 1'b0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            arm_requested <= 1'b0;
            arm_line <= 1'b0;
        end else if (!sample_alive_sync) begin
            arm_requested <= 1'b0;
            arm_line <= 1'b0;
        end else if (!register_alive) begin
            arm_requested <= ack_sync;
            arm_line <= ack_sync;
        end else begin
            arm_requested <= arm_requested_next;
            arm_line <= arm_requested_next & (arm_line | (~ack_sync & ~refused_sync));
        end
    end

    // Refusal, error and empty pop flags
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            refused <= 1'b0;
            error <= 1'b0;
            pop_empty <= 1'b0;
        end else begin
            if (refusal) begin
                refused <= 1'b1;
            end else if (arm_bit && !disarm_bit && !arm_requested) begin
                refused <= 1'b0;
            end
            if (refusal || (write_take && config_address && config_refused) || empty_pop) begin
                error <= 1'b1;
            end else if (clear_error_bit) begin
                error <= 1'b0;
            end
            if (empty_pop) begin
                pop_empty <= 1'b1;
            end else if (clear_error_bit) begin
                pop_empty <= 1'b0;
            end
        end
    end

    // Copy the offered record and send pops back.
    // Take an offer only once the toggle has differed for two clocks with the
    // sample side out of reset throughout. A sample reset clears the toggle
    // and the reset indication through separate synchronizers, and the
    // toggle's fall can arrive a clock first.
    assign offer_differs = sample_alive_sync & register_alive & (offer_sync != offer_seen);
    assign offer_take = offer_differs & offer_differs_held;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
            offer_seen <= 1'b0;
            offer_differs_held <= 1'b0;
            pop_toggle <= 1'b0;
        end else if (!sample_alive_sync) begin
            record_valid <= 1'b0;
            offer_seen <= 1'b0;
            offer_differs_held <= 1'b0;
            pop_toggle <= 1'b0;
        end else if (register_alive) begin
            offer_differs_held <= offer_differs & ~offer_take;
            if (offer_take) begin
                record_valid <= 1'b1;
                offer_seen <= offer_sync;
            end else if (pop_bit && record_valid) begin
                record_valid <= 1'b0;
                pop_toggle <= ~pop_toggle;
            end
        end
    end

    assign record_load = offer_take;

    // Show the copy only while the sample side is out of reset.
    // The copy's valid clears a clock after the reset indication falls, and
    // in that clock STATUS, the record words and a POP must already see the
    // reset.
    assign record_shown = record_valid & sample_alive_sync;

    clock_gate u_record_gate (
        .CLK  (clock),
        .GATE (record_load),
        .SCE  (scan_en),
        .GCLK (record_clock)
    );

    always @(posedge record_clock or negedge reset_n) begin
        if (!reset_n) begin
            record_copy <= 108'd0;
        end else if (record_load) begin
            record_copy <= offer_record;
        end
    end

    // Revision field
    metal_revision #(
        .REVISION (4'd3)
    ) u_metal_revision (
        .revision (metal_revision_value)
    );

    // Read data
    assign status_value = {24'd0, pop_empty, ack_sync, ~sample_alive_sync, record_shown, error, refused, armed_sync, arm_requested};

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            ADDRESS_ID: read_value = {IDENTITY[31:4], metal_revision_value};
            ADDRESS_STATUS: read_value = status_value;
            ADDRESS_TRIGGER: read_value = {24'd0, trigger_setting[6:3], 1'b0, trigger_setting[2:0]};
            ADDRESS_B_PARAM: read_value = {16'd0, b_param_setting};
            ADDRESS_HOLDOFF: read_value = {8'd0, holdoff_setting};
            ADDRESS_BANK_MAP: read_value = {22'd0, bank_map_setting};
            ADDRESS_PRE: read_value = {21'd0, pre_setting};
            ADDRESS_POST: read_value = {21'd0, post_setting};
            8'h20: read_value = record_copy[31:0];
            8'h21: read_value = record_copy[63:32];
            8'h22: read_value = {5'd0, record_copy[85:75], 5'd0, record_copy[74:64]};
            8'h23: read_value = {5'd0, record_copy[107:97], 5'd0, record_copy[96:86]};
            default: begin
                for (channel = 0; channel < 4; channel = channel + 1) begin
                    if (channel_block && channel_index == channel[1:0]) begin
                        case (channel_register)
                            2'd0: read_value = levels_setting[32 * channel +: 32];
                            2'd1: read_value = {26'd0, qualifier_setting[6 * channel +: 6]};
                            2'd2: read_value = widths_setting[32 * channel +: 32];
                            default: read_value = 32'd0;
                        endcase
                    end
                end
            end
        endcase
        if (reg_addr[7:4] == 4'h2 && !record_shown) begin
            read_value = 32'd0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= take;
            reg_rdata <= (take && !reg_write) ? read_value : 32'd0;
        end
    end

endmodule
