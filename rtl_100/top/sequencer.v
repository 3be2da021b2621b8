// Trigger sequencer

module sequencer (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire        arming,
    input  wire        armed,
    input  wire        single_mode,
    input  wire [1:0]  b_mode,
    input  wire [1:0]  a_channel,
    input  wire [1:0]  b_channel,
    input  wire [15:0] b_param,
    input  wire [23:0] holdoff,
    input  wire        fill_done,
    input  wire [3:0]  evt_valid,
    input  wire [63:0] evt_mask,
    output wire        trigger_possible,
    output wire        trigger,
    output reg  [3:0]  trigger_lane,
    output wire        trigger_direct,
    output wire        pending_start,
    output wire        pending_decide,
    output reg  [3:0]  sel_valid,
    output reg  [15:0] sel_lane
);

    localparam [1:0] MODE_NONE = 2'd0;
    localparam [1:0] MODE_DELAY = 2'd1;
    localparam [1:0] MODE_COUNT = 2'd2;

    wire        state_clock;

    reg  [15:0] a_mask;
    reg  [15:0] b_mask;

    reg         looking;
    reg         waiting;
    reg         counting;
    reg  [15:0] count_left;
    reg  [12:0] delay_left;
    reg  [3:0]  delay_lane;
    reg         holdoff_active;
    reg  [19:0] holdoff_words;
    reg  [3:0]  holdoff_lane;
    reg  [15:0] holdoff_lanes;

    wire [15:0] a_eligible;
    reg  [15:0] above_a;
    wire [15:0] a_first;
    wire        a_found;
    reg  [3:0]  a_lane;

    wire [15:0] b_mask_next;
    reg  [2:0]  group_prefix [0:15];
    reg  [4:0]  group_base [0:3];
    reg  [4:0]  prefix_next [0:15];
    wire [4:0]  prefix [0:15];
    reg  [4:0]  prefix_at_a;
    reg  [5:0]  prefix_past_count [0:15];
    wire        count_small;
    wire        param_small;
    reg  [15:0] b_hit;
    wire        b_found;
    reg  [3:0]  b_lane;
    wire [4:0]  b_after_a;
    wire [15:0] count_remaining;

    wire [4:0]  delay_sum;
    wire        delay_now;
    wire [11:0] delay_words;
    wire [11:0] delay_words_less;
    reg  [15:0] delay_first;
    reg  [15:0] delay_pending;

    wire        trigger_none;
    wire        trigger_count;
    wire        trigger_delay_now;
    reg  [15:0] trigger_first;

    wire        select_a;
    wire        select_b;
    wire        select;
    wire [3:0]  select_lane;
    wire [1:0]  select_channel;
    reg         select_valid;
    reg  [1:0]  select_channel_held;
    reg  [3:0]  select_lane_held;

    reg  [30:0] holdoff_reach;
    reg  [15:0] holdoff_carry;
    reg  [3:0]  holdoff_end_lane [0:15];
    wire        holdoff_quotient_zero;
    reg         trigger_carry;
    reg  [3:0]  trigger_end_lane;
    reg  [15:0] trigger_lanes_next;
    reg         holdoff_active_next;
    reg  [19:0] holdoff_words_next;
    reg  [3:0]  holdoff_lane_next;
    reg  [15:0] holdoff_lanes_next;

    integer lane;
    integer channel;
    integer group;
    integer shift;

    // Gate the mask capture and the carried state
    clock_gate u_state_gate (
        .CLK  (clock),
        .GATE (active),
        .SCE  (scan_en),
        .GCLK (state_clock)
    );

    // c5 spine input registers of the A and B channels' masks.
    // The valids are folded in, and the load period clocks in zeros before run rises.
    assign b_mask_next = evt_valid[b_channel] ? evt_mask[16 * b_channel +: 16] : 16'd0;

    always @(posedge state_clock) begin
        a_mask <= evt_valid[a_channel] ? evt_mask[16 * a_channel +: 16] : 16'd0;
        b_mask <= b_mask_next;
    end

    // Count the B lanes at or below each lane, four lanes a group
    // The counts depend on the mask alone, so they are taken ahead of its
    // register and the count loop starts from them.
    always @(*) begin
        for (group = 0; group < 4; group = group + 1) begin
            group_prefix[4 * group] = {2'd0, b_mask_next[4 * group]};
            for (lane = 1; lane < 4; lane = lane + 1) begin
                group_prefix[4 * group + lane] = group_prefix[4 * group + lane - 1] + {2'd0, b_mask_next[4 * group + lane]};
            end
        end
        group_base[0] = 5'd0;
        group_base[1] = {2'd0, group_prefix[3]};
        group_base[2] = {2'd0, group_prefix[3]} + {2'd0, group_prefix[7]};
        group_base[3] = {2'd0, group_prefix[3]} + {2'd0, group_prefix[7]} + {2'd0, group_prefix[11]};
        for (lane = 0; lane < 16; lane = lane + 1) begin
            prefix_next[lane] = group_base[lane / 4] + {2'd0, group_prefix[lane]};
        end
    end

    // Hold each count in as many bits as it can need, lane k counting up to k + 1
    genvar count_lane;
    generate
        for (count_lane = 0; count_lane < 16; count_lane = count_lane + 1) begin : g_count
            localparam WIDTH = (count_lane < 1) ? 1 : (count_lane < 3) ? 2 : (count_lane < 7) ? 3 : (count_lane < 15) ? 4 : 5;

            reg [WIDTH - 1:0] count;

            always @(posedge state_clock) begin
                count <= prefix_next[count_lane][WIDTH - 1:0];
            end

            if (WIDTH < 5) begin : g_short
                assign prefix[count_lane] = {{(5 - WIDTH){1'b0}}, count};
            end else begin : g_full
                assign prefix[count_lane] = count;
            end
        end
    endgenerate

    // Find A, the first eligible lane
    assign a_eligible = a_mask & holdoff_lanes & {16{looking & fill_done & armed}};

    always @(*) begin
        above_a[0] = 1'b0;
        for (lane = 1; lane < 16; lane = lane + 1) begin
            above_a[lane] = above_a[lane - 1] | a_eligible[lane - 1];
        end
    end

    assign a_first = a_eligible & ~above_a;
    assign a_found = |a_eligible;

    always @(*) begin
        a_lane = 4'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (a_first[lane]) begin
                a_lane = a_lane | lane[3:0];
            end
        end
    end

    // Take the count past B's parameter at each lane
    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            prefix_past_count[lane] = {1'b0, prefix[lane]} - {1'b0, b_param[4:0]};
        end
    end

    always @(*) begin
        prefix_at_a = 5'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (a_first[lane]) begin
                prefix_at_a = prefix_at_a | prefix[lane];
            end
        end
    end

    // Pick the lane where the count runs out
    assign count_small = (count_left[15:5] == 11'd0);
    assign param_small = (b_param[15:5] == 11'd0);

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (counting) begin
                b_hit[lane] = b_mask[lane] & count_small & (prefix[lane] == count_left[4:0]);
            end else begin
                b_hit[lane] = b_mask[lane] & above_a[lane] & param_small & (prefix_past_count[lane] == {1'b0, prefix_at_a});
            end
        end
    end

    assign b_found = |b_hit;

    always @(*) begin
        b_lane = 4'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (b_hit[lane]) begin
                b_lane = b_lane | lane[3:0];
            end
        end
    end

    assign b_after_a = prefix[15] - prefix_at_a;
    assign count_remaining = counting ? count_left - {11'd0, prefix[15]} : b_param - {11'd0, b_after_a};

    // Place the delayed trigger in words and a lane
    assign delay_sum = {1'b0, b_param[3:0]} + {1'b0, a_lane};
    assign delay_words = b_param[15:4];
    assign delay_words_less = b_param[15:4] - 12'd1;
    assign delay_now = (delay_words == 12'd0) & ~delay_sum[4];

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            delay_first[lane] = (delay_sum[3:0] == lane[3:0]);
            delay_pending[lane] = (delay_lane == lane[3:0]);
        end
    end

    // Tell the FIFO early that a trigger can come in this word
    assign trigger_possible = armed & ((|a_mask) | (|b_mask) | waiting);

    // Decide the trigger of this word
    assign trigger_none = (b_mode == MODE_NONE) & a_found;
    assign trigger_delay_now = (b_mode == MODE_DELAY) & a_found & delay_now;
    assign trigger_count = (b_mode == MODE_COUNT) & armed & (counting | (looking & a_found)) & b_found;
    assign pending_start = (b_mode == MODE_DELAY) & a_found & ~delay_now;
    assign pending_decide = armed & waiting & (delay_left == 13'd0);

    assign trigger_direct = trigger_none | trigger_delay_now | trigger_count;
    assign trigger = trigger_direct | pending_decide;

    always @(*) begin
        case (b_mode)
            MODE_COUNT: trigger_first = b_hit;
            MODE_DELAY: trigger_first = waiting ? delay_pending : delay_first;
            default: trigger_first = a_first;
        endcase
        trigger_lane = 4'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (trigger_first[lane]) begin
                trigger_lane = trigger_lane | lane[3:0];
            end
        end
    end

    // Carry the search state
    always @(posedge state_clock or negedge reset_n) begin
        if (!reset_n) begin
            looking <= 1'b0;
            waiting <= 1'b0;
            counting <= 1'b0;
            count_left <= 16'd0;
            delay_left <= 13'd0;
            delay_lane <= 4'd0;
        end else if (arming) begin
            looking <= 1'b1;
            waiting <= 1'b0;
            counting <= 1'b0;
            count_left <= 16'd0;
            delay_left <= 13'd0;
            delay_lane <= 4'd0;
        end else if (trigger) begin
            looking <= ~single_mode;
            waiting <= 1'b0;
            counting <= 1'b0;
        end else if (pending_start) begin
            looking <= 1'b0;
            waiting <= 1'b1;
            delay_left <= delay_sum[4] ? {1'b0, delay_words} : {1'b0, delay_words_less};
            delay_lane <= delay_sum[3:0];
        end else if (waiting && armed) begin
            delay_left <= delay_left - 13'd1;
        end else if (b_mode == MODE_COUNT && looking && a_found) begin
            looking <= 1'b0;
            counting <= 1'b1;
            count_left <= count_remaining;
        end else if (counting && armed) begin
            count_left <= count_remaining;
        end
    end

    // Tabulate the holdoff end for each trigger lane.
    // The one-hot trigger lane then picks a row, which keeps an adder off the count loop.
    assign holdoff_quotient_zero = (holdoff[23:4] == 20'd0);

    always @(*) begin
        for (shift = 0; shift < 31; shift = shift + 1) begin
            holdoff_reach[shift] = ({8'd0, holdoff} <= shift + 1);
        end
        for (lane = 0; lane < 16; lane = lane + 1) begin
            holdoff_carry[lane] = ({1'b0, holdoff[3:0]} + {1'b0, lane[3:0]}) > 5'd15;
            holdoff_end_lane[lane] = holdoff[3:0] + lane[3:0];
        end
    end

    // Follow the holdoff end from word to word
    always @(*) begin
        trigger_carry = |(trigger_first & holdoff_carry);
        trigger_end_lane = 4'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (trigger_first[lane]) begin
                trigger_end_lane = trigger_end_lane | holdoff_end_lane[lane];
            end
        end
        for (lane = 0; lane < 16; lane = lane + 1) begin
            trigger_lanes_next[lane] = 1'b0;
            for (shift = 0; shift < 16; shift = shift + 1) begin
                trigger_lanes_next[lane] = trigger_lanes_next[lane] | (trigger_first[shift] & holdoff_reach[lane - shift + 15]);
            end
        end

        holdoff_active_next = holdoff_active;
        holdoff_words_next = holdoff_words;
        holdoff_lane_next = holdoff_lane;
        if (trigger) begin
            holdoff_active_next = trigger_carry | ~holdoff_quotient_zero;
            holdoff_words_next = trigger_carry ? holdoff[23:4] : holdoff[23:4] - 20'd1;
            holdoff_lane_next = trigger_end_lane;
            holdoff_lanes_next = trigger_lanes_next;
        end else begin
            if (holdoff_active && holdoff_words == 20'd0) begin
                holdoff_active_next = 1'b0;
            end else if (holdoff_active) begin
                holdoff_words_next = holdoff_words - 20'd1;
            end
            for (lane = 0; lane < 16; lane = lane + 1) begin
                holdoff_lanes_next[lane] = ~holdoff_active | (holdoff_words == 20'd0) | ((holdoff_words == 20'd1) & (holdoff_lane <= lane[3:0]));
            end
        end
    end

    always @(posedge state_clock or negedge reset_n) begin
        if (!reset_n) begin
            holdoff_active <= 1'b0;
            holdoff_words <= 20'd0;
            holdoff_lane <= 4'd0;
            holdoff_lanes <= 16'hFFFF;
        end else if (arming) begin
            holdoff_active <= 1'b0;
            holdoff_words <= 20'd0;
            holdoff_lane <= 4'd0;
            holdoff_lanes <= 16'hFFFF;
        end else if (armed) begin
            holdoff_active <= holdoff_active_next;
            holdoff_words <= holdoff_words_next;
            holdoff_lane <= holdoff_lane_next;
            holdoff_lanes <= holdoff_lanes_next;
        end
    end

    // c6 selection decision
    assign select_a = (b_mode != MODE_COUNT) & a_found;
    assign select_b = trigger_count;
    assign select = select_a | select_b;
    assign select_lane = select_b ? b_lane : a_lane;
    assign select_channel = select_b ? b_channel : a_channel;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
            select_channel_held <= 2'd0;
            select_lane_held <= 4'd0;
        end else begin
            select_valid <= select;
            if (select) begin
                select_channel_held <= select_channel;
                select_lane_held <= select_lane;
            end
        end
    end

    // c7 selection output registers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sel_valid <= 4'd0;
            sel_lane <= 16'd0;
        end else begin
            sel_valid <= 4'd0;
            for (channel = 0; channel < 4; channel = channel + 1) begin
                if (select_valid && armed && select_channel_held == channel[1:0]) begin
                    sel_valid[channel] <= 1'b1;
                    sel_lane[4 * channel +: 4] <= select_lane_held;
                end
            end
        end
    end

endmodule
