// Channel shadow configuration

module channel_config (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        run,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire [3:0]  cfg_addr,
    input  wire [31:0] cfg_data,
    output reg  [7:0]  level_a,
    output reg  [7:0]  level_b,
    output reg  [1:0]  kind,
    output reg         slope,
    output reg  [1:0]  decimation,
    output reg  [15:0] w1,
    output reg  [15:0] w2,
    output reg  [8:0]  upper_a,
    output reg  [8:0]  lower_a,
    output reg  [8:0]  upper_b,
    output reg  [8:0]  lower_b,
    output reg  [9:0]  threshold
);

    localparam [3:0] ADDRESS_LEVELS = 4'd0;
    localparam [3:0] ADDRESS_QUALIFIER = 4'd1;
    localparam [3:0] ADDRESS_WIDTHS = 4'd2;
    localparam [1:0] KIND_EDGE = 2'd0;
    localparam [1:0] KIND_RUNT = 2'd3;

    reg  [7:0] hysteresis_a;
    reg  [7:0] hysteresis_b;
    wire       write;
    wire       rising;
    reg        settle;
    wire       config_clock;

    // Accept writes only while disarmed
    assign write = cfg_valid & ~run;

    // Clock the settings only in a write and the clock after it
    // The derived thresholds follow the fields one clock late, so the gate
    // stays open for that clock too.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            settle <= 1'b0;
        end else begin
            settle <= write;
        end
    end

    clock_gate u_config_gate (
        .CLK  (clock),
        .GATE (write | settle),
        .SCE  (scan_en),
        .GCLK (config_clock)
    );

    always @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            level_a <= 8'd0;
            hysteresis_a <= 8'd0;
            level_b <= 8'd0;
            hysteresis_b <= 8'd0;
        end else if (write && cfg_addr == ADDRESS_LEVELS) begin
            level_a <= cfg_data[7:0];
            hysteresis_a <= cfg_data[15:8];
            level_b <= cfg_data[23:16];
            hysteresis_b <= cfg_data[31:24];
        end
    end

    always @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            kind <= 2'd0;
            slope <= 1'b0;
            decimation <= 2'd0;
        end else if (write && cfg_addr == ADDRESS_QUALIFIER) begin
            kind <= cfg_data[1:0];
            slope <= cfg_data[2];
            decimation <= cfg_data[5:4];
        end
    end

    always @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            w1 <= 16'd0;
            w2 <= 16'd0;
        end else if (write && cfg_addr == ADDRESS_WIDTHS) begin
            w1 <= cfg_data[15:0];
            w2 <= cfg_data[31:16];
        end
    end

    // Derive the thresholds without wrapping, bit 8 of a lower one is its sign.
    // They follow the fields one clock late, which the arm sequence covers.
    always @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            upper_a <= 9'd0;
            lower_a <= 9'd0;
            upper_b <= 9'd0;
            lower_b <= 9'd0;
        end else begin
            upper_a <= {1'b0, level_a} + {1'b0, hysteresis_a};
            lower_a <= {1'b0, level_a} - {1'b0, hysteresis_a};
            upper_b <= {1'b0, level_b} + {1'b0, hysteresis_b};
            lower_b <= {1'b0, level_b} - {1'b0, hysteresis_b};
        end
    end

    // Derive the interpolation threshold, the one that switched the qualifying crossing
    assign rising = (kind == KIND_EDGE) ? ~slope : slope;

    always @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            threshold <= 10'd0;
        end else if (rising) begin
            threshold <= {2'b00, level_a} + {2'b00, hysteresis_a};
        end else if (kind == KIND_RUNT) begin
            threshold <= {2'b00, level_b} - {2'b00, hysteresis_b};
        end else begin
            threshold <= {2'b00, level_a} - {2'b00, hysteresis_a};
        end
    end

endmodule
