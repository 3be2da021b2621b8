// Scan shift driver

`timescale 1ns / 1ps

module scan_driver #(
    parameter CHAINS = 2,
    parameter DEPTH = 4096,
    parameter PERIOD = 50.0
) (
    output reg              clock,
    output reg              reset_n,
    output reg              scan_en,
    output reg              test_mode,
    output reg [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out
);

    localparam WINDOW = 64;
    localparam CYCLES = DEPTH + WINDOW;
    localparam PASSES = 3;

    reg [CYCLES-1:0] seen [0:CHAINS-1];
    integer length [0:PASSES-1][0:CHAINS-1];
    integer errors;
    integer pass;
    integer chain;
    integer cycle;
    integer first;
    integer bad;

    // Give the value of a chain's pattern at a shift cycle
    // Pass 0 shifts 1 0 1 0 into zeros, pass 1 its complement into ones, and
    // pass 2 a marker and the chain number, so that a swapped chain shows.
    function pattern_bit(input integer which, input integer index, input integer step);
        reg [7:0] number;
        begin
            number = index;
            if (which == 0) begin
                pattern_bit = (step % 2) == 0;
            end else if (which == 1) begin
                pattern_bit = (step % 2) != 0;
            end else if (step == 0) begin
                pattern_bit = 1'b1;
            end else if (step <= 8) begin
                pattern_bit = number[8 - step];
            end else begin
                pattern_bit = (step % 2) == 0;
            end
        end
    endfunction

    function flush_bit(input integer which);
        flush_bit = which == 1;
    endfunction

    initial clock = 1'b0;
    always #(PERIOD / 2) clock = ~clock;

    initial begin
        errors = 0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        reset_n = 1'b1;
        scan_in = {CHAINS{1'b0}};

        for (pass = 0; pass < PASSES; pass = pass + 1) begin
            // Pulse the resets with scan held on
            @(negedge clock);
            reset_n = 1'b0;
            repeat (4) @(negedge clock);
            reset_n = 1'b1;
            repeat (2) @(negedge clock);

            // Flush every chain with the constant
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = flush_bit(pass);
            end
            repeat (DEPTH) @(negedge clock);

            // Shift the pattern and record what leaves
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    seen[chain][cycle] = scan_out[chain];
                    scan_in[chain] = pattern_bit(pass, chain, cycle);
                end
                @(negedge clock);
            end

            // Measure each chain from its first bit out
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                first = -1;
                for (cycle = 0; cycle < DEPTH && first < 0; cycle = cycle + 1) begin
                    if (seen[chain][cycle] !== flush_bit(pass)) begin
                        first = cycle;
                    end
                end
                length[pass][chain] = first;
                bad = 0;
                if (first < 0) begin
                    bad = 1;
                    $display("SCAN pass %0d chain %0d BROKEN: no pattern bit within %0d shifts", pass, chain, DEPTH);
                end else begin
                    for (cycle = first; cycle < first + WINDOW; cycle = cycle + 1) begin
                        if (seen[chain][cycle] !== pattern_bit(pass, chain, cycle - first)) begin
                            bad = bad + 1;
                        end
                    end
                    if (bad != 0) begin
                        $display("SCAN pass %0d chain %0d CORRUPT: %0d of %0d bits differ after length %0d", pass, chain, bad, WINDOW, first);
                    end
                end
                if (bad == 0 && pass > 0 && first != length[0][chain]) begin
                    bad = 1;
                    $display("SCAN pass %0d chain %0d UNSTABLE: length %0d, pass 0 gave %0d", pass, chain, first, length[0][chain]);
                end
                if (bad != 0) begin
                    errors = errors + 1;
                end
            end
            $display("SCAN pass %0d done at %0t", pass, $time);
        end

        // Report the lengths
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d", chain, length[0][chain]);
        end
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d chain faults", errors);
        end
        $finish;
    end

endmodule
