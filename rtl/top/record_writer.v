// Record writer

module record_writer (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire        arming,
    input  wire        armed,
    input  wire [3:0]  rec_valid,
    input  wire [3:0]  recording,
    input  wire [43:0] ring_masks,
    input  wire [10:0] pre,
    input  wire        fifo_empty,
    input  wire [43:0] head_windows,
    output reg  [47:0] positions,
    output wire        fill_done,
    output reg  [3:0]  write_c6,
    output reg  [47:0] position_c6
);

    wire        state_clock;

    reg  [3:0]  record_valid;
    reg  [43:0] fill_left;
    reg  [3:0]  stopped;
    reg  [3:0]  write_now;
    reg  [3:0]  fill_zero;
    reg  [43:0] fill_left_next;

    integer channel;

    clock_gate u_state_gate (
        .CLK  (clock),
        .GATE (active),
        .SCE  (scan_en),
        .GCLK (state_clock)
    );

    // c5 spine input registers of the record valids
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_valid <= 4'd0;
        end else begin
            record_valid <= rec_valid & {4{armed}};
        end
    end

    // Stop where the next write would reach the oldest window.
    // A word that the stop keeps from being written restarts the pre-trigger
    // fill. A stopped clock without a valid word loses nothing, so the fill
    // stands.
    always @(*) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            stopped[channel] = recording[channel] & ~fifo_empty & (((positions[12 * channel +: 11] ^ head_windows[11 * channel +: 11]) & ring_masks[11 * channel +: 11]) == 11'd0);
            write_now[channel] = armed & recording[channel] & record_valid[channel] & ~stopped[channel];
            if (arming || (stopped[channel] && record_valid[channel])) begin
                fill_left_next[11 * channel +: 11] = pre;
            end else if (write_now[channel] && !fill_zero[channel]) begin
                fill_left_next[11 * channel +: 11] = fill_left[11 * channel +: 11] - 11'd1;
            end else begin
                fill_left_next[11 * channel +: 11] = fill_left[11 * channel +: 11];
            end
        end
    end

    // Advance the positions and the fill counts
    always @(posedge state_clock or negedge reset_n) begin
        if (!reset_n) begin
            positions <= 48'd0;
            fill_left <= 44'd0;
            fill_zero <= 4'd0;
        end else if (arming || armed) begin
            for (channel = 0; channel < 4; channel = channel + 1) begin
                if (arming) begin
                    positions[12 * channel +: 12] <= 12'd0;
                end else if (write_now[channel]) begin
                    positions[12 * channel +: 12] <= positions[12 * channel +: 12] + 12'd1;
                end
                fill_left[11 * channel +: 11] <= fill_left_next[11 * channel +: 11];
                fill_zero[channel] <= (fill_left_next[11 * channel +: 11] == 11'd0);
            end
        end
    end

    // Require the pre-trigger fill in every recording channel
    assign fill_done = &(fill_zero | ~recording);

    // c6 writer decision
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_c6 <= 4'd0;
        end else begin
            write_c6 <= write_now;
        end
    end

    always @(posedge state_clock) begin
        position_c6 <= positions;
    end

endmodule
