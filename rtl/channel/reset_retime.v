// Reset retiming register

module reset_retime (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg retimed_n;

    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            retimed_n <= 1'b0;
        end else begin
            retimed_n <= 1'b1;
        end
    end

    // Pass the pin straight through in test mode
    assign reset_out_n = test_mode ? reset_in_n : retimed_n;

endmodule
