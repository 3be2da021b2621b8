// Two-flop synchronizer

module sync_cell (
    input  wire clock,
    input  wire reset_n,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= data_in;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule
