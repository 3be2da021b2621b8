// Record FIFO

module record_fifo #(
    parameter RECORD_DEPTH = 16
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         arming,
    input  wire         disarm,
    input  wire         armed,
    input  wire [10:0]  pre,
    input  wire [10:0]  post,
    input  wire [3:0]   recording,
    input  wire [43:0]  ring_masks,
    input  wire [1:0]   trigger_channel,
    input  wire [47:0]  positions,
    input  wire [43:0]  clock_time,
    input  wire         fill_done,
    input  wire         trigger_possible,
    input  wire         trigger,
    input  wire         trigger_direct,
    input  wire         pending_start,
    input  wire         pending_decide,
    input  wire [3:0]   trigger_lane,
    input  wire [3:0]   frac_valid,
    input  wire [23:0]  frac,
    input  wire         pop_event,
    input  wire         register_alive,
    output wire         fifo_empty,
    output reg  [43:0]  head_windows,
    output wire         record_done,
    output reg          offer_toggle,
    output reg  [107:0] offer_record,
    output reg          report_valid,
    output wire [47:0]  report_time,
    output reg  [5:0]   report_fraction
);

    function integer index_bits;
        input integer depth;
        begin
            index_bits = 1;
            while ((1 << index_bits) < depth) begin
                index_bits = index_bits + 1;
            end
        end
    endfunction

    localparam INDEX_WIDTH = index_bits(RECORD_DEPTH);
    localparam integer LAST_ENTRY = RECORD_DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[INDEX_WIDTH-1:0];

    reg  [RECORD_DEPTH-1:0]    used;
    reg  [RECORD_DEPTH-1:0]    fraction_done;
    reg  [RECORD_DEPTH-1:0]    complete;
    reg  [INDEX_WIDTH-1:0]     head;
    reg  [INDEX_WIDTH-1:0]     tail;
    reg  [INDEX_WIDTH-1:0]     complete_pointer;
    reg  [INDEX_WIDTH-1:0]     fraction_pointer;

    wire [48*RECORD_DEPTH-1:0] entry_time;
    wire [48*RECORD_DEPTH-1:0] entry_positions;
    wire [8*RECORD_DEPTH-1:0]  entry_dropped;
    wire [6*RECORD_DEPTH-1:0]  entry_fraction;
    reg  [RECORD_DEPTH-1:0]    entry_load;
    reg  [RECORD_DEPTH-1:0]    entry_lane_load;
    reg  [RECORD_DEPTH-1:0]    entry_fraction_load;
    reg                        lane_pending;
    reg  [INDEX_WIDTH-1:0]     lane_index;
    reg  [3:0]                 lane_value;
    wire [47:0]                report_entry_time;

    reg                        fraction_valid_held;
    reg  [5:0]                 fraction_held;
    reg  [15:0]                fate_accepted;
    reg  [3:0]                 fate_head;
    reg  [3:0]                 fate_tail;
    reg  [4:0]                 fate_count;
    wire                       fate_empty;
    wire                       fate_push;
    wire                       fate_pop;
    reg                        pending_open;
    reg                        early_valid;
    reg  [5:0]                 early_fraction;
    wire                       fraction_for_queue;
    wire                       fraction_for_pending;
    wire                       deliver_queue;
    wire                       pending_fraction_ready;
    wire [5:0]                 pending_fraction;
    wire [5:0]                 entry_fraction_in;

    reg  [7:0]                 dropped_count;
    wire                       full;
    reg  [3:0]                 fits;
    reg  [10:0]                fit_offset;
    reg  [43:0]                window_next;
    reg  [43:0]                window_now;
    wire                       fits_all;
    wire                       accept;
    wire                       accept_pending;

    wire [47:0]                complete_positions;
    reg  [3:0]                 channel_done;
    reg  [11:0]                done_offset;
    wire                       complete_open;

    reg                        offer_pending;
    reg                        head_offered;
    wire                       head_complete;
    wire                       offer_now;
    wire                       pop_head;
    wire                       offer_clock;
    wire [INDEX_WIDTH-1:0]     head_after_pop;
    wire [47:0]                next_head_positions;
    wire [47:0]                head_time;
    wire [7:0]                 head_dropped;
    wire [5:0]                 head_fraction;
    reg  [43:0]                record_positions;

    reg  [INDEX_WIDTH-1:0]     report_entry;

    wire                       settings_clock;
    reg  [10:0]                record_pre;
    reg  [3:0]                 record_recording;
    reg  [43:0]                record_masks;
    reg  [1:0]                 record_channel;

    integer channel;
    integer entry;

    genvar index;

    function [INDEX_WIDTH-1:0] next_index;
        input [INDEX_WIDTH-1:0] current;
        begin
            next_index = (current == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : current + 1'b1;
        end
    endfunction

    // Entry storage
    generate
        for (index = 0; index < RECORD_DEPTH; index = index + 1) begin : entries
            record_entry u_entry (
                .clock         (clock),
                .scan_en       (scan_en),
                .load          (entry_load[index]),
                .clock_time_in (clock_time),
                .positions_in  (positions),
                .dropped_in    (dropped_count),
                .lane_load     (entry_lane_load[index]),
                .lane_in       (lane_value),
                .fraction_load (entry_fraction_load[index]),
                .fraction_in   (entry_fraction_in),
                .time_out      (entry_time[48 * index +: 48]),
                .positions_out (entry_positions[48 * index +: 48]),
                .dropped_out   (entry_dropped[8 * index +: 8]),
                .fraction_out  (entry_fraction[6 * index +: 6])
            );
        end
    endgenerate

    // Keep the settings of the acquisition that the entries belong to.
    // An arm request reloads the live settings while complete records may
    // still wait, so records are formed from this copy, which changes only
    // when arming empties the FIFO.
    clock_gate u_settings_gate (
        .CLK  (clock),
        .GATE (arming),
        .SCE  (scan_en),
        .GCLK (settings_clock)
    );

    always @(posedge settings_clock or negedge reset_n) begin
        if (!reset_n) begin
            record_pre <= 11'd0;
            record_recording <= 4'd0;
            record_masks <= 44'd0;
            record_channel <= 2'd0;
        end else if (arming) begin
            record_pre <= pre;
            record_recording <= recording;
            record_masks <= ring_masks;
            record_channel <= trigger_channel;
        end
    end

    // Read the head, the record to complete and the reported record
    assign head_after_pop = next_index(head);
    assign next_head_positions = entry_positions[48 * head_after_pop +: 48];
    assign head_time = entry_time[48 * head +: 48];
    assign head_dropped = entry_dropped[8 * head +: 8];
    assign head_fraction = entry_fraction[6 * head +: 6];
    assign complete_positions = entry_positions[48 * complete_pointer +: 48];
    assign report_entry_time = entry_time[48 * report_entry +: 48];
    assign report_time[47:4] = report_entry_time[47:4];

    // Take a lane still on its way to the entry
    assign report_time[3:0] = (lane_pending && lane_index == report_entry) ? lane_value : report_entry_time[3:0];

    assign fifo_empty = ~used[head];
    assign full = used[tail];

    // Accept a trigger whose post-trigger part fits
    always @(*) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            fit_offset = head_windows[11 * channel +: 11] - positions[12 * channel +: 11];
            fits[channel] = (fit_offset & record_masks[11 * channel +: 11]) > post;
        end
    end

    assign fits_all = fifo_empty | &(fits | ~record_recording);

    // Accept a trigger only where its own word has the pre-trigger fill.
    // A's word always has it, but a trigger by delay or count lies in a later
    // word, and a word lost to a stop in between restarts the fill.
    assign accept = trigger & ~full & fits_all & fill_done;
    assign accept_pending = pending_decide & ~full & fits_all & fill_done;

    // Count the triggers dropped since the last accepted one
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dropped_count <= 8'd0;
        end else if (arming || accept) begin
            dropped_count <= 8'd0;
        end else if (trigger && dropped_count != 8'hFF) begin
            dropped_count <= dropped_count + 8'd1;
        end
    end

    // c17 fraction input register
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fraction_valid_held <= 1'b0;
            fraction_held <= 6'd0;
        end else begin
            fraction_valid_held <= armed & frac_valid[record_channel];
            fraction_held <= frac[6 * record_channel +: 6];
        end
    end

    // Match fractions to selections in order.
    // A delayed trigger's fraction can arrive before its trigger is decided, so it waits here.
    assign fate_empty = (fate_count == 5'd0);
    assign fraction_for_queue = fraction_valid_held & ~fate_empty;
    assign fraction_for_pending = fraction_valid_held & fate_empty & pending_open;
    assign deliver_queue = fraction_for_queue & fate_accepted[fate_head];
    assign pending_fraction_ready = early_valid | fraction_for_pending;
    assign pending_fraction = early_valid ? early_fraction : fraction_held;
    assign fate_push = trigger_direct | (pending_decide & ~pending_fraction_ready);
    assign fate_pop = fraction_for_queue;
    assign entry_fraction_in = deliver_queue ? fraction_held : pending_fraction;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fate_accepted <= 16'd0;
            fate_head <= 4'd0;
            fate_tail <= 4'd0;
            fate_count <= 5'd0;
        end else if (arming || disarm) begin
            fate_head <= 4'd0;
            fate_tail <= 4'd0;
            fate_count <= 5'd0;
        end else begin
            if (fate_push) begin
                fate_accepted[fate_tail] <= accept;
                fate_tail <= fate_tail + 4'd1;
            end
            if (fate_pop) begin
                fate_head <= fate_head + 4'd1;
            end
            if (fate_push && !fate_pop) begin
                fate_count <= fate_count + 5'd1;
            end else if (fate_pop && !fate_push) begin
                fate_count <= fate_count - 5'd1;
            end
        end
    end

    // Hold the fraction of a delayed trigger not yet decided
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_open <= 1'b0;
            early_valid <= 1'b0;
            early_fraction <= 6'd0;
        end else if (arming || disarm) begin
            pending_open <= 1'b0;
            early_valid <= 1'b0;
        end else begin
            if (pending_start) begin
                pending_open <= 1'b1;
            end else if (pending_decide) begin
                pending_open <= 1'b0;
            end
            if (pending_decide) begin
                early_valid <= 1'b0;
            end else if (fraction_for_pending) begin
                early_valid <= 1'b1;
                early_fraction <= fraction_held;
            end
        end
    end

    // Complete the oldest open record
    assign complete_open = used[complete_pointer] & ~complete[complete_pointer];

    always @(*) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            done_offset = positions[12 * channel +: 12] - complete_positions[12 * channel +: 12];
            channel_done[channel] = (done_offset & {record_masks[11 * channel +: 11], 1'b1}) > {1'b0, post};
        end
    end

    assign record_done = armed & complete_open & fraction_done[complete_pointer] & &(channel_done | ~record_recording);

    // Offer the oldest complete record and pop it
    assign head_complete = used[head] & complete[head];
    assign offer_now = register_alive & ~pop_event & ~offer_pending & head_complete;
    assign pop_head = register_alive & pop_event & head_offered;

    always @(*) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            record_positions[11 * channel +: 11] = (head_windows[11 * channel +: 11] + record_pre) & record_masks[11 * channel +: 11] & {11{record_recording[channel]}};
        end
    end

    clock_gate u_offer_gate (
        .CLK  (clock),
        .GATE (offer_now),
        .SCE  (scan_en),
        .GCLK (offer_clock)
    );

    always @(posedge offer_clock) begin
        offer_record[31:0] <= head_time[31:0];
        offer_record[63:32] <= {head_dropped, record_channel, head_fraction, head_time[47:32]};
        offer_record[85:64] <= record_positions[21:0];
        offer_record[107:86] <= record_positions[43:22];
    end

    // Forget the handshake while the register side is in reset, then offer the head again
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            offer_toggle <= 1'b0;
            offer_pending <= 1'b0;
            head_offered <= 1'b0;
        end else if (!register_alive) begin
            offer_toggle <= 1'b0;
            offer_pending <= 1'b0;
            head_offered <= 1'b0;
        end else if (pop_event) begin
            offer_pending <= 1'b0;
            head_offered <= 1'b0;
        end else if (offer_now) begin
            offer_toggle <= ~offer_toggle;
            offer_pending <= 1'b1;
            head_offered <= ~arming;
        end else if (arming) begin
            head_offered <= 1'b0;
        end
    end

    // Load the free entry at the tail in every clock that can hold a trigger.
    // The late accept then only sets flags, and the lane follows a clock later.
    always @(*) begin
        for (entry = 0; entry < RECORD_DEPTH; entry = entry + 1) begin
            entry_load[entry] = trigger_possible & ~full & (tail == entry[INDEX_WIDTH-1:0]);
            entry_lane_load[entry] = lane_pending & (lane_index == entry[INDEX_WIDTH-1:0]);
            entry_fraction_load[entry] = (deliver_queue & (fraction_pointer == entry[INDEX_WIDTH-1:0])) | (accept_pending & pending_fraction_ready & (tail == entry[INDEX_WIDTH-1:0]));
        end
    end

    // Keep the first word of the oldest window in a register for the writer
    always @(*) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            window_next[11 * channel +: 11] = next_head_positions[12 * channel +: 11] - record_pre;
            window_now[11 * channel +: 11] = positions[12 * channel +: 11] - record_pre;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_windows <= 44'd0;
        end else if (pop_head) begin
            if (accept && head_after_pop == tail) begin
                head_windows <= window_now;
            end else begin
                head_windows <= window_next;
            end
        end else if (accept && fifo_empty) begin
            head_windows <= window_now;
        end
    end

    // Write the trigger lane one clock after the decision
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_pending <= 1'b0;
            lane_index <= {INDEX_WIDTH{1'b0}};
            lane_value <= 4'd0;
        end else begin
            lane_pending <= accept;
            if (accept) begin
                lane_index <= tail;
                lane_value <= trigger_lane;
            end
        end
    end

    // Write, complete, pop and drop entries

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            used <= {RECORD_DEPTH{1'b0}};
            fraction_done <= {RECORD_DEPTH{1'b0}};
            complete <= {RECORD_DEPTH{1'b0}};
        end else if (arming) begin
            used <= {RECORD_DEPTH{1'b0}};
            fraction_done <= {RECORD_DEPTH{1'b0}};
            complete <= {RECORD_DEPTH{1'b0}};
        end else begin
            for (entry = 0; entry < RECORD_DEPTH; entry = entry + 1) begin
                if (accept && tail == entry[INDEX_WIDTH-1:0]) begin
                    used[entry] <= 1'b1;
                    complete[entry] <= 1'b0;
                    fraction_done[entry] <= accept_pending & pending_fraction_ready;
                end
                if (deliver_queue && fraction_pointer == entry[INDEX_WIDTH-1:0]) begin
                    fraction_done[entry] <= 1'b1;
                end
                if (record_done && complete_pointer == entry[INDEX_WIDTH-1:0]) begin
                    complete[entry] <= 1'b1;
                end
                if (pop_head && head == entry[INDEX_WIDTH-1:0]) begin
                    used[entry] <= 1'b0;
                    complete[entry] <= 1'b0;
                end
                if (disarm && !complete[entry]) begin
                    used[entry] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head <= {INDEX_WIDTH{1'b0}};
            tail <= {INDEX_WIDTH{1'b0}};
            complete_pointer <= {INDEX_WIDTH{1'b0}};
            fraction_pointer <= {INDEX_WIDTH{1'b0}};
        end else if (arming) begin
            head <= {INDEX_WIDTH{1'b0}};
            tail <= {INDEX_WIDTH{1'b0}};
            complete_pointer <= {INDEX_WIDTH{1'b0}};
            fraction_pointer <= {INDEX_WIDTH{1'b0}};
        end else begin
            if (pop_head) begin
                head <= next_index(head);
            end
            if (disarm) begin
                tail <= complete_pointer;
                fraction_pointer <= complete_pointer;
            end else begin
                if (accept) begin
                    tail <= next_index(tail);
                end
                if (deliver_queue) begin
                    fraction_pointer <= next_index(fraction_pointer);
                end else if (accept_pending && pending_fraction_ready) begin
                    fraction_pointer <= next_index(tail);
                end
            end
            if (record_done) begin
                complete_pointer <= next_index(complete_pointer);
            end
        end
    end

    // Report each accepted trigger once its fraction is in
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            report_valid <= 1'b0;
            report_entry <= {INDEX_WIDTH{1'b0}};
            report_fraction <= 6'd0;
        end else begin
            report_valid <= deliver_queue | (accept_pending & pending_fraction_ready);
            if (deliver_queue) begin
                report_entry <= fraction_pointer;
                report_fraction <= fraction_held;
            end else if (accept_pending && pending_fraction_ready) begin
                report_entry <= tail;
                report_fraction <= pending_fraction;
            end
        end
    end

endmodule
