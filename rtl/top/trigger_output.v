// Trigger output registers

module trigger_output (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        report_valid,
    input  wire [1:0]  report_channel,
    input  wire [47:0] report_time,
    input  wire [5:0]  report_fraction,
    output reg         trig_valid,
    output reg  [1:0]  trig_channel,
    output reg  [47:0] trig_time,
    output reg  [5:0]  trig_frac
);

    wire       report_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            trig_valid <= 1'b0;
        end else begin
            trig_valid <= report_valid;
        end
    end

    // Clock the trigger's fields only with a report
    clock_gate u_report_gate (
        .CLK  (clock),
        .GATE (report_valid),
        .SCE  (scan_en),
        .GCLK (report_clock)
    );

    always @(posedge report_clock or negedge reset_n) begin
        if (!reset_n) begin
            trig_channel <= 2'd0;
            trig_time <= 48'd0;
            trig_frac <= 6'd0;
        end else if (report_valid) begin
            trig_channel <= report_channel;
            trig_time <= report_time;
            trig_frac <= report_fraction;
        end
    end

endmodule
