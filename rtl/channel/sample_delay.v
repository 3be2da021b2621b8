// Sample delay line

module sample_delay (
    input  wire         gated_clock,
    input  wire         reset_n,
    input  wire         valid_in,
    input  wire [127:0] samples,
    output wire [127:0] record_samples,
    output wire [127:0] select_samples,
    output wire [7:0]   select_previous
);

    localparam STAGES = 8;
    localparam RECORD_STAGE = 3;

    reg [7:0]            last_sample;
    reg [128*STAGES-1:0] word_line;
    reg [8*STAGES-1:0]   previous_line;

    // Keep lane 15 of the latest valid word
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            last_sample <= 8'd0;
        end else if (valid_in) begin
            last_sample <= samples[127:120];
        end
    end

    // Shift each word with the sample before its lane 0, c1 to c8
    always @(posedge gated_clock) begin
        word_line <= {word_line[128*(STAGES-1)-1:0], samples};
        previous_line <= {previous_line[8*(STAGES-1)-1:0], last_sample};
    end

    assign record_samples = word_line[128*RECORD_STAGE-1 -: 128];
    assign select_samples = word_line[128*STAGES-1 -: 128];
    assign select_previous = previous_line[8*STAGES-1 -: 8];

endmodule
