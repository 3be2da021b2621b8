// Sample-side arm control

module sample_control (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         arm_line_sync,
    input  wire         pop_toggle_sync,
    input  wire         register_alive_sync,
    input  wire         rd_req_ready,
    input  wire         record_done,
    input  wire [6:0]   trigger_setting,
    input  wire [15:0]  b_param_setting,
    input  wire [23:0]  holdoff_setting,
    input  wire [9:0]   bank_map_setting,
    input  wire [10:0]  pre_setting,
    input  wire [10:0]  post_setting,
    input  wire [127:0] levels_setting,
    input  wire [23:0]  qualifier_setting,
    input  wire [127:0] widths_setting,
    output reg          arm_ack,
    output reg          arm_refused,
    output reg          armed,
    output reg          active,
    output reg          arming,
    output reg          disarm,
    output reg          resume_done,
    output wire         pop_event,
    output reg  [3:0]   run,
    output reg  [3:0]   cfg_valid,
    output reg  [3:0]   cfg_addr,
    output reg  [31:0]  cfg_data,
    output reg  [43:0]  clock_time,
    output reg          single_mode,
    output reg  [1:0]   b_mode,
    output reg  [1:0]   a_channel,
    output reg  [1:0]   b_channel,
    output reg  [15:0]  b_param,
    output reg  [23:0]  holdoff,
    output reg  [10:0]  pre,
    output reg  [10:0]  post,
    output reg  [3:0]   recording,
    output reg  [43:0]  ring_masks,
    output reg  [7:0]   slot_shifts,
    output reg  [15:0]  bank_channels,
    output reg  [7:0]   bank_halves,
    output reg  [15:0]  bank_slots,
    output reg  [1:0]   trigger_channel
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_CHECK = 3'd1;
    localparam [2:0] STATE_LOAD = 3'd2;
    localparam [2:0] STATE_RUN = 3'd3;
    localparam [2:0] STATE_DONE = 3'd4;
    localparam [2:0] STATE_REFUSED = 3'd5;
    localparam [2:0] STATE_SETTLE = 3'd6;

    localparam [1:0] MODE_COUNT = 2'd2;

    localparam [43:0] TIME_START = 44'hFFF_FFFF_FFFB;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg  [2:0]  resume_count;
    reg         time_started;

    reg         arm_seen;
    reg         arm_differs_held;
    wire        arm_differs;
    wire        arm_change;
    reg         pop_seen;
    reg         pop_differs_held;
    wire        pop_differs;

    reg  [3:0]  load_step;
    reg  [1:0]  settle_step;

    reg  [1:0]  group_size;
    reg  [7:0]  group_channels;
    reg  [7:0]  decimations;

    reg  [3:0]  group_used;
    reg  [3:0]  recording_check;
    reg  [3:0]  full_rate;
    reg  [3:0]  decimation_bad;
    reg  [3:0]  too_long;
    reg  [1:0]  shift_check [0:3];
    reg  [10:0] mask_check [0:3];
    reg  [11:0] window_length;
    reg         duplicate;
    reg         refuse;
    reg  [3:0]  used;
    reg  [1:0]  pair_group;
    reg  [1:0]  pair_offset;
    reg  [1:0]  bank_channel_check [0:7];
    reg         bank_half_check [0:7];
    reg  [1:0]  bank_slot_check [0:7];

    wire        copy_load;
    wire        copy_clock;
    wire        map_clock;
    wire        channel_load_clock;

    integer channel;
    integer group;
    integer other;
    integer bank;

    // Resume period
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            resume_count <= 3'd0;
            resume_done <= 1'b0;
        end else if (!resume_done) begin
            resume_count <= resume_count + 3'd1;
            resume_done <= (resume_count == 3'd7);
        end
    end

    // Count clock time from the first read-ready edge.
    // Start five below zero so the count is the time of the word in the c5 register.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            time_started <= 1'b0;
            clock_time <= TIME_START;
        end else if (time_started || rd_req_ready) begin
            time_started <= 1'b1;
            clock_time <= clock_time + 44'd1;
        end
    end

    // Filter arm request changes
    assign arm_differs = register_alive_sync & resume_done & (arm_line_sync != arm_seen);
    assign arm_change = arm_differs & arm_differs_held;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            arm_seen <= 1'b0;
            arm_differs_held <= 1'b0;
        end else begin
            arm_differs_held <= arm_differs;
            if (arm_change) begin
                arm_seen <= arm_line_sync;
            end
        end
    end

    // Filter pop toggles
    assign pop_differs = register_alive_sync & resume_done & (pop_toggle_sync != pop_seen);
    assign pop_event = pop_differs & pop_differs_held;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pop_seen <= 1'b0;
            pop_differs_held <= 1'b0;
        end else if (!register_alive_sync) begin
            pop_seen <= 1'b0;
            pop_differs_held <= 1'b0;
        end else begin
            pop_differs_held <= pop_differs;
            if (pop_event) begin
                pop_seen <= pop_toggle_sync;
            end
        end
    end

    // Copy the settings at the arm request
    assign copy_load = (state == STATE_IDLE) & arm_change & arm_line_sync;

    clock_gate u_copy_gate (
        .CLK  (clock),
        .GATE (copy_load),
        .SCE  (scan_en),
        .GCLK (copy_clock)
    );

    always @(posedge copy_clock or negedge reset_n) begin
        if (!reset_n) begin
            single_mode <= 1'b0;
            b_mode <= 2'd0;
            a_channel <= 2'd0;
            b_channel <= 2'd0;
            b_param <= 16'd0;
            holdoff <= 24'd0;
            group_size <= 2'd0;
            group_channels <= 8'd0;
            pre <= 11'd0;
            post <= 11'd0;
            decimations <= 8'd0;
        end else if (copy_load) begin
            single_mode <= trigger_setting[0];
            b_mode <= trigger_setting[2:1];
            a_channel <= trigger_setting[4:3];
            b_channel <= trigger_setting[6:5];
            b_param <= b_param_setting;
            holdoff <= holdoff_setting;
            group_size <= bank_map_setting[1:0];
            group_channels <= bank_map_setting[9:2];
            pre <= pre_setting;
            post <= post_setting;
            decimations <= {qualifier_setting[23:22], qualifier_setting[17:16], qualifier_setting[11:10], qualifier_setting[5:4]};
        end
    end

    // Check the copied settings
    always @(*) begin
        case (group_size)
            2'd0: group_used = 4'b1111;
            2'd1: group_used = 4'b0011;
            default: group_used = 4'b0001;
        endcase

        recording_check = 4'd0;
        duplicate = 1'b0;
        for (group = 0; group < 4; group = group + 1) begin
            if (group_used[group]) begin
                recording_check[group_channels[2 * group +: 2]] = 1'b1;
                for (other = 0; other < group; other = other + 1) begin
                    if (group_used[other] && group_channels[2 * other +: 2] == group_channels[2 * group +: 2]) begin
                        duplicate = 1'b1;
                    end
                end
            end
        end

        window_length = {1'b0, pre} + {1'b0, post} + 12'd1;
        for (channel = 0; channel < 4; channel = channel + 1) begin
            full_rate[channel] = (decimations[2 * channel +: 2] == 2'd0);
            decimation_bad[channel] = (decimations[2 * channel +: 2] == 2'd3);
            shift_check[channel] = group_size - {1'b0, full_rate[channel]};
            case (shift_check[channel])
                2'd0: mask_check[channel] = 11'd511;
                2'd1: mask_check[channel] = 11'd1023;
                default: mask_check[channel] = 11'd2047;
            endcase
            too_long[channel] = (window_length > {1'b0, mask_check[channel]} + 12'd1);
        end

        refuse = (b_mode == 2'd3)
               | (b_mode == MODE_COUNT && b_param == 16'd0)
               | (group_size == 2'd3)
               | duplicate
               | (|(recording_check & full_rate) && group_size == 2'd0)
               | (|(recording_check & decimation_bad))
               | (|(recording_check & too_long));

        used = recording_check;
        used[a_channel] = 1'b1;
        if (b_mode == MODE_COUNT) begin
            used[b_channel] = 1'b1;
        end

        for (bank = 0; bank < 8; bank = bank + 1) begin
            case (group_size)
                2'd0: begin
                    pair_group = bank[2:1];
                    pair_offset = 2'd0;
                end
                2'd1: begin
                    pair_group = {1'b0, bank[2]};
                    pair_offset = {1'b0, bank[1]};
                end
                default: begin
                    pair_group = 2'd0;
                    pair_offset = bank[2:1];
                end
            endcase
            bank_channel_check[bank] = group_channels[2 * pair_group +: 2];
            if (full_rate[bank_channel_check[bank]]) begin
                bank_half_check[bank] = pair_offset[0];
                bank_slot_check[bank] = {1'b0, pair_offset[1]};
            end else begin
                bank_half_check[bank] = 1'b0;
                bank_slot_check[bank] = pair_offset;
            end
        end
    end

    // Keep the derived map for the run
    clock_gate u_map_gate (
        .CLK  (clock),
        .GATE (state == STATE_CHECK),
        .SCE  (scan_en),
        .GCLK (map_clock)
    );

    always @(posedge map_clock or negedge reset_n) begin
        if (!reset_n) begin
            recording <= 4'd0;
            ring_masks <= 44'd0;
            slot_shifts <= 8'd0;
            bank_channels <= 16'd0;
            bank_halves <= 8'd0;
            bank_slots <= 16'd0;
            trigger_channel <= 2'd0;
        end else if (state == STATE_CHECK) begin
            recording <= recording_check;
            for (channel = 0; channel < 4; channel = channel + 1) begin
                ring_masks[11 * channel +: 11] <= mask_check[channel];
                slot_shifts[2 * channel +: 2] <= shift_check[channel];
            end
            for (bank = 0; bank < 8; bank = bank + 1) begin
                bank_channels[2 * bank +: 2] <= bank_channel_check[bank];
                bank_halves[bank] <= bank_half_check[bank];
                bank_slots[2 * bank +: 2] <= bank_slot_check[bank];
            end
            trigger_channel <= (b_mode == MODE_COUNT) ? b_channel : a_channel;
        end
    end

    // Step through check, load, settle and run
    // A register reset during the check or the load may have cleared the
    // settings being copied, and its indication arrives two or three clocks
    // late, so the arm waits four clocks after the load and is cancelled if
    // the register side was seen in reset at any time before.
    always @(*) begin
        state_next = state;
        if (arm_change && !arm_line_sync) begin
            state_next = STATE_IDLE;
        end else if (!register_alive_sync && (state == STATE_CHECK || state == STATE_LOAD || state == STATE_SETTLE)) begin
            state_next = STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (arm_change && arm_line_sync) begin
                        state_next = STATE_CHECK;
                    end
                end
                STATE_CHECK: begin
                    state_next = refuse ? STATE_REFUSED : STATE_LOAD;
                end
                STATE_LOAD: begin
                    if (load_step == 4'd15) begin
                        state_next = STATE_SETTLE;
                    end
                end
                STATE_SETTLE: begin
                    if (settle_step == 2'd3) begin
                        state_next = STATE_RUN;
                    end
                end
                STATE_RUN: begin
                    if (single_mode && record_done) begin
                        state_next = STATE_DONE;
                    end
                end
                default: begin
                    state_next = state;
                end
            endcase
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            arm_ack <= 1'b0;
            arm_refused <= 1'b0;
            armed <= 1'b0;
            active <= 1'b0;
            arming <= 1'b0;
            disarm <= 1'b0;
            run <= 4'd0;
        end else begin
            state <= state_next;
            arm_ack <= (state_next == STATE_RUN) | (state_next == STATE_DONE);
            arm_refused <= (state_next == STATE_REFUSED);
            armed <= (state_next == STATE_RUN);
            active <= (state_next == STATE_LOAD) | (state_next == STATE_SETTLE) | (state_next == STATE_RUN);
            arming <= (state == STATE_CHECK) & (state_next == STATE_LOAD);
            disarm <= arm_change & ~arm_line_sync;
            run <= (state_next == STATE_RUN) ? used : 4'd0;
        end
    end

    // Count the settle clocks
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            settle_step <= 2'd0;
        end else if (state == STATE_SETTLE) begin
            settle_step <= settle_step + 2'd1;
        end else begin
            settle_step <= 2'd0;
        end
    end

    // Load the channel shadow registers before run rises
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_step <= 4'd0;
            cfg_valid <= 4'd0;
        end else begin
            if (state == STATE_LOAD) begin
                load_step <= load_step + 4'd1;
            end else begin
                load_step <= 4'd0;
            end
            cfg_valid <= 4'd0;
            if (state == STATE_LOAD && load_step[1:0] != 2'd3) begin
                cfg_valid[load_step[3:2]] <= 1'b1;
            end
        end
    end

    // Drive the load's address and data only while loading
    // They hold between loads, where no cfg_valid reads them.
    clock_gate u_channel_load_gate (
        .CLK  (clock),
        .GATE (state == STATE_LOAD),
        .SCE  (scan_en),
        .GCLK (channel_load_clock)
    );

    always @(posedge channel_load_clock or negedge reset_n) begin
        if (!reset_n) begin
            cfg_addr <= 4'd0;
            cfg_data <= 32'd0;
        end else begin
            cfg_addr <= {2'b00, load_step[1:0]};
            case (load_step[1:0])
                2'd0: cfg_data <= levels_setting[32 * load_step[3:2] +: 32];
                2'd1: cfg_data <= {26'd0, qualifier_setting[6 * load_step[3:2] +: 6]};
                default: cfg_data <= widths_setting[32 * load_step[3:2] +: 32];
            endcase
        end
    end

endmodule
