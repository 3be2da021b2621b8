// Record word decimator

module decimator (
    input  wire         gated_clock,
    input  wire         reset_n,
    input  wire [1:0]   decimation,
    input  wire [127:0] samples,
    output reg  [127:0] rec_data
);

    localparam [1:0] DECIMATE_ALTERNATE = 2'd1;
    localparam [1:0] DECIMATE_PEAK = 2'd2;

    wire [63:0] alternate;
    wire [63:0] peak;
    reg  [127:0] record;

    // Keep the even lanes
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_alternate
            assign alternate[8 * index +: 8] = samples[16 * index +: 8];
        end
    endgenerate

    // Find minimum and maximum of each group of four lanes
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_peak
            wire [7:0] lane0;
            wire [7:0] lane1;
            wire [7:0] lane2;
            wire [7:0] lane3;
            wire       swap01;
            wire       swap23;
            wire [7:0] low01;
            wire [7:0] high01;
            wire [7:0] low23;
            wire [7:0] high23;

            assign lane0 = samples[32 * index +: 8];
            assign lane1 = samples[32 * index + 8 +: 8];
            assign lane2 = samples[32 * index + 16 +: 8];
            assign lane3 = samples[32 * index + 24 +: 8];

            assign swap01 = lane1 < lane0;
            assign swap23 = lane3 < lane2;
            assign low01 = swap01 ? lane1 : lane0;
            assign high01 = swap01 ? lane0 : lane1;
            assign low23 = swap23 ? lane3 : lane2;
            assign high23 = swap23 ? lane2 : lane3;

            assign peak[16 * index +: 8] = (low23 < low01) ? low23 : low01;
            assign peak[16 * index + 8 +: 8] = (high23 > high01) ? high23 : high01;
        end
    endgenerate

    // Select the decimation, where code 3 passes the word in full
    always @* begin
        case (decimation)
            DECIMATE_ALTERNATE: record = {64'd0, alternate};
            DECIMATE_PEAK: record = {64'd0, peak};
            default: record = samples;
        endcase
    end

    // Register the record word
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            rec_data <= 128'd0;
        end else begin
            rec_data <= record;
        end
    end

endmodule
