// Event qualifier

module qualifier (
    input  wire        clock,
    input  wire        gated_clock,
    input  wire        reset_n,
    input  wire        run_registered,
    input  wire [1:0]  kind,
    input  wire        slope,
    input  wire [15:0] w1,
    input  wire [15:0] w2,
    input  wire        valid_in,
    input  wire [15:0] rise_a,
    input  wire [15:0] fall_a,
    input  wire [15:0] fall_b,
    input  wire [15:0] runt_before,
    input  wire [15:1] head,
    input  wire [15:0] head_width,
    input  wire [63:4] local_widths,
    output reg         evt_valid,
    output reg  [15:0] evt_mask
);

    localparam [1:0] KIND_EDGE = 2'd0;
    localparam [1:0] KIND_GLITCH = 2'd1;
    localparam [1:0] KIND_WIDTH = 2'd2;

    wire        head_too_short;
    wire        head_in_range;
    wire [15:0] too_short;
    wire [15:0] in_range;
    wire [15:0] edge_end;
    wire [15:0] pulse_end;
    reg  [15:0] qualified;

    // Compare the head width, which may reach 65535
    assign head_too_short = head_width < w1;
    assign head_in_range = (head_width >= w1) & (head_width <= w2);

    // Compare the in-word widths, which stay below 16, lane 0 can only be a head
    assign too_short[0] = head_too_short;
    assign in_range[0] = head_in_range;

    genvar lane;
    generate
        for (lane = 1; lane < 16; lane = lane + 1) begin : g_lane
            wire [15:0] width;

            assign width = {12'd0, local_widths[4 * lane +: 4]};
            assign too_short[lane] = head[lane] ? head_too_short : (width < w1);
            assign in_range[lane] = head[lane] ? head_in_range : ((width >= w1) & (width <= w2));
        end
    endgenerate

    // Pick the crossing that starts or ends the pulse
    assign edge_end = slope ? fall_a : rise_a;
    assign pulse_end = slope ? rise_a : fall_a;

    always @* begin
        case (kind)
            KIND_EDGE: qualified = edge_end;
            KIND_GLITCH: qualified = pulse_end & too_short;
            KIND_WIDTH: qualified = pulse_end & in_range;
            default: qualified = (slope ? rise_a : fall_b) & runt_before;
        endcase
    end

    // Register the event mask, 0 for an invalid word
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            evt_mask <= 16'd0;
        end else begin
            evt_mask <= qualified & {16{valid_in}};
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            evt_valid <= 1'b0;
        end else begin
            evt_valid <= valid_in & run_registered;
        end
    end

endmodule
