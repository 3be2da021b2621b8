// Crossing interpolator

module interpolator (
    input  wire         clock,
    input  wire         gated_clock,
    input  wire         reset_n,
    input  wire         run_registered,
    input  wire [9:0]   threshold,
    input  wire         sel_valid,
    input  wire [3:0]   sel_lane,
    input  wire [127:0] samples,
    input  wire [7:0]   previous,
    output reg          frac_valid,
    output reg  [5:0]   frac
);

    localparam STEPS = 6;

    reg         select_valid;
    reg  [3:0]  select_lane;
    reg         pair_valid;
    reg  [7:0]  span;
    reg  [10:0] offset;

    wire [127:0] earlier_samples;
    wire [7:0]   x0;
    wire [7:0]   x1;
    wire         ascending;
    wire         result_zero;
    wire         result_full;

    // Register the selection at c8
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= sel_valid & run_registered;
        end
    end

    always @(posedge gated_clock) begin
        select_lane <= sel_lane;
    end

    // Pick the pair, lane 0 pairs with the previous valid word
    assign earlier_samples = {samples[119:0], previous};
    assign x0 = earlier_samples[8 * select_lane +: 8];
    assign x1 = samples[8 * select_lane +: 8];

    // Register the pair and threshold at c9 as the span of the pair and the offset of the
    // threshold from x0. (T - x0) / (x1 - x0) equals the falling form, so
    // both are negated for a falling pair to keep the span positive, and one
    // divider serves both directions.
    assign ascending = x1 >= x0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= select_valid & run_registered;
        end
    end

    always @(posedge gated_clock) begin
        span <= ascending ? x1 - x0 : x0 - x1;
        offset <= ascending ? {threshold[9], threshold} - {3'b000, x0} : {3'b000, x0} - {threshold[9], threshold};
    end

    // Clamp to 0 and 63 outside the divider's range
    assign result_zero = (span == 8'd0) | offset[10] | (offset == 11'd0);
    assign result_full = ~result_zero & (offset[9:0] >= {2'b00, span});

    // Divide from c10 to c15, one quotient bit a stage
    genvar step;
    generate
        for (step = 0; step < STEPS; step = step + 1) begin : g_step
            reg          valid;
            reg  [step:0] quotient;
            reg          zero;
            reg          full;
            wire         valid_in;
            wire [7:0]   remainder_in;
            wire [7:0]   divisor_in;
            wire         zero_in;
            wire         full_in;
            wire         quotient_bit;

            if (step == 0) begin : g_first
                assign valid_in = pair_valid;
                assign remainder_in = offset[7:0];
                assign divisor_in = span;
                assign zero_in = result_zero;
                assign full_in = result_full;
            end else begin : g_next
                assign valid_in = g_step[step - 1].valid;
                assign remainder_in = g_step[step - 1].g_carry.remainder;
                assign divisor_in = g_step[step - 1].g_carry.divisor;
                assign zero_in = g_step[step - 1].zero;
                assign full_in = g_step[step - 1].full;
            end

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= valid_in & run_registered;
                end
            end

            always @(posedge gated_clock) begin
                zero <= zero_in;
                full <= full_in;
            end

            // Pass the remainder to the next step, the last one needs only its bit
            if (step < STEPS - 1) begin : g_carry
                reg  [7:0] remainder;
                reg  [7:0] divisor;
                wire [7:0] remainder_out;

                divider_step u_step (
                    .remainder_in  (remainder_in),
                    .divisor       (divisor_in),
                    .quotient_bit  (quotient_bit),
                    .remainder_out (remainder_out)
                );

                always @(posedge gated_clock) begin
                    remainder <= remainder_out;
                    divisor <= divisor_in;
                end
            end else begin : g_last
                assign quotient_bit = {remainder_in, 1'b0} >= {1'b0, divisor_in};
            end

            if (step == 0) begin : g_first_bit
                always @(posedge gated_clock) begin
                    quotient <= quotient_bit;
                end
            end else begin : g_next_bit
                always @(posedge gated_clock) begin
                    quotient <= {g_step[step - 1].quotient, quotient_bit};
                end
            end
        end
    endgenerate

    // Register the fraction at c16
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frac_valid <= 1'b0;
        end else begin
            frac_valid <= g_step[STEPS - 1].valid & run_registered;
        end
    end

    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            frac <= 6'd0;
        end else if (g_step[STEPS - 1].zero) begin
            frac <= 6'd0;
        end else if (g_step[STEPS - 1].full) begin
            frac <= 6'd63;
        end else begin
            frac <= g_step[STEPS - 1].quotient;
        end
    end

endmodule
