// Channel partition of the 100 MHz grade

module trg_channel_100 (
    input  wire [127:0] smp_data,
    input  wire         smp_valid,
    input  wire         clk_sample,
    input  wire         rst_sample_n,
    input  wire         run,
    input  wire         cfg_valid,
    input  wire [3:0]   cfg_addr,
    input  wire [31:0]  cfg_data,
    output wire         evt_valid,
    output wire [15:0]  evt_mask,
    output wire         rec_valid,
    output wire [127:0] rec_data,
    input  wire         sel_valid,
    input  wire [3:0]   sel_lane,
    output wire         frac_valid,
    output wire [5:0]   frac,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    wire         reset_n;
    reg          run_registered;
    wire         front_clock;
    wire         delay_clock;
    wire         interpolator_clock;

    wire [7:0]   level_a;
    wire [7:0]   level_b;
    wire [1:0]   kind;
    wire         slope;
    wire [1:0]   decimation;
    wire [15:0]  w1;
    wire [15:0]  w2;
    wire [8:0]   upper_a;
    wire [8:0]   lower_a;
    wire [8:0]   upper_b;
    wire [8:0]   lower_b;
    wire [9:0]   threshold;

    reg          input_valid;
    reg  [127:0] input_samples;

    wire         flag_valid;
    wire [15:0]  any_a;
    wire [15:0]  last_a;
    wire [15:0]  any_b;
    wire [15:0]  last_b;
    wire [3:0]   word_any_runt;
    wire [3:0]   word_last_runt;
    wire         first_value_a;
    wire [3:0]   first_index;
    wire         later_found;
    wire [3:0]   later_index;
    wire         start_a;
    wire         start_b;

    wire         state_valid;
    wire [15:0]  state_rise_a;
    wire [15:0]  state_fall_a;
    wire [15:0]  state_fall_b;
    wire [15:0]  state_runt_before;
    wire [15:0]  distance_before;

    wire         width_valid;
    wire [15:0]  width_rise_a;
    wire [15:0]  width_fall_a;
    wire [15:0]  width_fall_b;
    wire [15:0]  width_runt_before;
    wire [15:1]  head;
    wire [15:0]  head_width;
    wire [63:4]  local_widths;

    wire [127:0] record_samples;
    wire [127:0] select_samples;
    wire [7:0]   select_previous;

    // Retime the synchronized reset
    reset_retime u_reset (
        .clock       (clk_sample),
        .reset_in_n  (rst_sample_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_n)
    );

    // Register run for the gates and the valid bits
    always @(posedge clk_sample or negedge reset_n) begin
        if (!reset_n) begin
            run_registered <= 1'b0;
        end else begin
            run_registered <= run;
        end
    end

    // Gate the clock of each register group
    clock_gate u_front_gate (
        .CLK  (clk_sample),
        .GATE (run_registered),
        .SCE  (scan_en),
        .GCLK (front_clock)
    );

    clock_gate u_delay_gate (
        .CLK  (clk_sample),
        .GATE (run_registered),
        .SCE  (scan_en),
        .GCLK (delay_clock)
    );

    clock_gate u_interpolator_gate (
        .CLK  (clk_sample),
        .GATE (run_registered),
        .SCE  (scan_en),
        .GCLK (interpolator_clock)
    );

    // Hold the shadow configuration
    channel_config u_config (
        .clock        (clk_sample),
        .reset_n      (reset_n),
        .run          (run),
        .scan_en      (scan_en),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .level_a      (level_a),
        .level_b      (level_b),
        .kind         (kind),
        .slope        (slope),
        .decimation   (decimation),
        .w1           (w1),
        .w2           (w2),
        .upper_a      (upper_a),
        .lower_a      (lower_a),
        .upper_b      (upper_b),
        .lower_b      (lower_b),
        .threshold    (threshold)
    );

    // Capture the word at c0
    always @(posedge clk_sample or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= smp_valid & run_registered;
        end
    end

    always @(posedge front_clock) begin
        input_samples <= smp_data;
    end

    // Compare the lanes and resolve their events at c1
    level_compare u_compare (
        .clock          (clk_sample),
        .gated_clock    (front_clock),
        .reset_n        (reset_n),
        .run_registered (run_registered),
        .slope          (slope),
        .level_a        (level_a),
        .level_b        (level_b),
        .upper_a        (upper_a),
        .lower_a        (lower_a),
        .upper_b        (upper_b),
        .lower_b        (lower_b),
        .valid_in       (input_valid),
        .samples        (input_samples),
        .valid_out      (flag_valid),
        .any_a          (any_a),
        .last_a         (last_a),
        .any_b          (any_b),
        .last_b         (last_b),
        .word_any_runt  (word_any_runt),
        .word_last_runt (word_last_runt),
        .first_value_a  (first_value_a),
        .first_index    (first_index),
        .later_found    (later_found),
        .later_index    (later_index),
        .start_a        (start_a),
        .start_b        (start_b)
    );

    // Carry the state and mark the crossings at c2
    carried_state u_state (
        .clock           (clk_sample),
        .gated_clock     (front_clock),
        .reset_n         (reset_n),
        .run_registered  (run_registered),
        .slope           (slope),
        .valid_in        (flag_valid),
        .any_a           (any_a),
        .last_a          (last_a),
        .any_b           (any_b),
        .last_b          (last_b),
        .word_any_runt   (word_any_runt),
        .word_last_runt  (word_last_runt),
        .first_value_a   (first_value_a),
        .first_index     (first_index),
        .later_found     (later_found),
        .later_index     (later_index),
        .start_a         (start_a),
        .start_b         (start_b),
        .valid_out       (state_valid),
        .rise_a          (state_rise_a),
        .fall_a          (state_fall_a),
        .fall_b          (state_fall_b),
        .runt_before     (state_runt_before),
        .distance_before (distance_before)
    );

    // Measure the pulse widths at c3
    pulse_width u_width (
        .clock           (clk_sample),
        .gated_clock     (front_clock),
        .reset_n         (reset_n),
        .run_registered  (run_registered),
        .valid_in        (state_valid),
        .rise_a_in       (state_rise_a),
        .fall_a_in       (state_fall_a),
        .fall_b_in       (state_fall_b),
        .runt_before_in  (state_runt_before),
        .distance_before (distance_before),
        .valid_out       (width_valid),
        .rise_a          (width_rise_a),
        .fall_a          (width_fall_a),
        .fall_b          (width_fall_b),
        .runt_before     (width_runt_before),
        .head            (head),
        .head_width      (head_width),
        .local_widths    (local_widths)
    );

    // Qualify the events at c4
    qualifier u_qualifier (
        .clock          (clk_sample),
        .gated_clock    (front_clock),
        .reset_n        (reset_n),
        .run_registered (run_registered),
        .kind           (kind),
        .slope          (slope),
        .w1             (w1),
        .w2             (w2),
        .valid_in       (width_valid),
        .rise_a         (width_rise_a),
        .fall_a         (width_fall_a),
        .fall_b         (width_fall_b),
        .runt_before    (width_runt_before),
        .head           (head),
        .head_width     (head_width),
        .local_widths   (local_widths),
        .evt_valid      (evt_valid),
        .evt_mask       (evt_mask)
    );

    // Delay the samples from c1 to c8
    sample_delay u_delay (
        .gated_clock     (delay_clock),
        .reset_n         (reset_n),
        .valid_in        (input_valid),
        .samples         (input_samples),
        .record_samples  (record_samples),
        .select_samples  (select_samples),
        .select_previous (select_previous)
    );

    // Decimate the record word at c4, beside the event mask
    decimator u_decimator (
        .gated_clock (front_clock),
        .reset_n     (reset_n),
        .decimation  (decimation),
        .samples     (record_samples),
        .rec_data    (rec_data)
    );

    assign rec_valid = evt_valid;

    // Interpolate the selected crossing from c8 to c16
    interpolator u_interpolator (
        .clock          (clk_sample),
        .gated_clock    (interpolator_clock),
        .reset_n        (reset_n),
        .run_registered (run_registered),
        .threshold      (threshold),
        .sel_valid      (sel_valid),
        .sel_lane       (sel_lane),
        .samples        (select_samples),
        .previous       (select_previous),
        .frac_valid     (frac_valid),
        .frac           (frac)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 2'b00;

endmodule
