// Lane events ahead of the carried state

module lane_events (
    input  wire        slope,
    input  wire [15:0] set_a,
    input  wire [15:0] clear_a,
    input  wire [15:0] set_b,
    input  wire [15:0] clear_b,
    output wire [15:0] any_a,
    output wire [15:0] last_a,
    output wire [15:0] any_b,
    output wire [15:0] last_b,
    output wire [3:0]  word_any_runt,
    output wire [3:0]  word_last_runt,
    output wire        first_value_a,
    output wire [3:0]  first_index,
    output wire        later_found,
    output wire [3:0]  later_index
);

    wire [15:0] first_event_a;
    wire [15:0] later_cross_a;

    // Find the latest set or clear of each comparator
    event_prefix u_prefix_a (
        .event_in (set_a | clear_a),
        .value_in (set_a),
        .any_out  (any_a),
        .last_out (last_a)
    );

    event_prefix u_prefix_b (
        .event_in (set_b | clear_b),
        .value_in (set_b),
        .any_out  (any_b),
        .last_out (last_b)
    );

    // Reduce the runt events of the word for each pair of carries
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            localparam CARRY_A = pair % 2;
            localparam CARRY_B = pair / 2;

            wire [15:0] trial_level_a;
            wire [15:0] trial_level_b;
            wire [15:0] trial_previous_a;
            wire [15:0] trial_previous_b;
            wire [15:0] trial_set;
            wire [15:0] trial_clear;

            assign trial_level_a = (any_a & last_a) | (~any_a & {16{CARRY_A == 1}});
            assign trial_level_b = (any_b & last_b) | (~any_b & {16{CARRY_B == 1}});
            assign trial_previous_a = {trial_level_a[14:0], CARRY_A == 1};
            assign trial_previous_b = {trial_level_b[14:0], CARRY_B == 1};

            assign trial_set = slope ? ~trial_level_a & trial_previous_a : trial_level_b & ~trial_previous_b;
            assign trial_clear = slope ? ~trial_level_b & trial_previous_b : trial_level_a & ~trial_previous_a;

            event_reduce u_reduce (
                .event_in (trial_set | trial_clear),
                .value_in (~trial_clear),
                .any_out  (word_any_runt[pair]),
                .last_out (word_last_runt[pair])
            );
        end
    endgenerate

    // Split the A crossings at the first A event of the word
    assign first_event_a = any_a & ~{any_a[14:0], 1'b0};
    assign later_cross_a = {any_a[14:0], 1'b0} & (last_a ^ {last_a[14:0], 1'b0});
    assign first_value_a = |(first_event_a & last_a);

    highest_lane u_first_event (
        .lanes (first_event_a[15:1]),
        .index (first_index)
    );

    highest_lane u_later_cross (
        .lanes (later_cross_a[15:1]),
        .index (later_index)
    );

    assign later_found = |later_cross_a;

endmodule
