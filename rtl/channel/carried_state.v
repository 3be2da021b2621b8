// Carried trigger state

module carried_state (
    input  wire        clock,
    input  wire        gated_clock,
    input  wire        reset_n,
    input  wire        run_registered,
    input  wire        slope,
    input  wire        valid_in,
    input  wire [15:0] set_a,
    input  wire [15:0] clear_a,
    input  wire [15:0] set_b,
    input  wire [15:0] clear_b,
    input  wire        start_a,
    input  wire        start_b,
    output reg         valid_out,
    output reg  [15:0] rise_a,
    output reg  [15:0] fall_a,
    output reg  [15:0] fall_b,
    output reg  [15:0] runt_before,
    output reg  [15:0] distance_before
);

    reg         started;
    reg         state_a;
    reg         state_b;
    reg         runt_state;
    reg  [15:0] distance;

    wire        first_word;
    wire        carry_a;
    wire        carry_b;
    wire [15:0] any_a;
    wire [15:0] last_a;
    wire [15:0] any_b;
    wire [15:0] last_b;
    wire [15:0] level_a;
    wire [15:0] level_b;
    wire [15:0] previous_a;
    wire [15:0] previous_b;
    wire [15:0] word_rise_a;
    wire [15:0] word_fall_a;
    wire [14:0] word_rise_b;
    wire [15:0] word_fall_b;
    wire [14:0] runt_set;
    wire [14:0] runt_clear;
    wire [15:0] any_runt;
    wire [15:0] last_runt;
    wire [3:0]  word_any_runt;
    wire [3:0]  word_last_runt;
    wire        selected_any_runt;
    wire        selected_last_runt;
    wire [15:0] first_event_a;
    wire [15:0] later_cross_a;
    wire        first_value_a;
    wire        event_found;
    wire [3:0]  first_index;
    wire        later_found;
    wire [3:0]  later_index;
    wire        first_crossed;
    wire [15:0] grown_distance;
    reg  [15:0] next_distance;

    // Load the carry from lane 0 in the first word after arm
    assign first_word = ~started;
    assign carry_a = first_word ? start_a : state_a;
    assign carry_b = first_word ? start_b : state_b;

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

    // Resolve lane states against the carry
    assign level_a = (any_a & last_a) | (~any_a & {16{carry_a}});
    assign level_b = (any_b & last_b) | (~any_b & {16{carry_b}});
    assign previous_a = {level_a[14:0], carry_a};
    assign previous_b = {level_b[14:0], carry_b};

    // Mark rising and falling crossings
    assign word_rise_a = level_a & ~previous_a;
    assign word_fall_a = ~level_a & previous_a;
    assign word_rise_b = level_b[14:0] & ~previous_b[14:0];
    assign word_fall_b = ~level_b & previous_b;

    // Find the runt state before each lane, a clear wins over a set in one lane
    assign runt_set = slope ? word_fall_a[14:0] : word_rise_b;
    assign runt_clear = slope ? word_fall_b[14:0] : word_rise_a[14:0];

    event_prefix u_prefix_runt (
        .event_in ({runt_set | runt_clear, 1'b0}),
        .value_in ({~runt_clear, 1'b0}),
        .any_out  (any_runt),
        .last_out (last_runt)
    );

    // Reduce the runt events of the word for each pair of carries.
    // The loop then only picks one by the carries, which keeps it short.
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

    assign selected_any_runt = word_any_runt[{carry_b, carry_a}];
    assign selected_last_runt = word_last_runt[{carry_b, carry_a}];

    // Split the A crossings at the first A event of the word.
    // Only the crossing at that event depends on the carry, so the last
    // crossing's lane is found before the carry arrives.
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

    assign event_found = |first_event_a;
    assign later_found = |later_cross_a;
    assign first_crossed = event_found & (first_value_a ^ carry_a);

    // Grow the distance by one word, saturating
    assign grown_distance = (&distance[15:4]) ? 16'hffff : {distance[15:4] + 12'd1, distance[3:0]};

    // Select the distance after this word
    always @* begin
        if (first_word) begin
            next_distance = 16'hffff;
        end else if (later_found) begin
            next_distance = 16'd16 - {12'd0, later_index};
        end else if (first_crossed) begin
            next_distance = 16'd16 - {12'd0, first_index};
        end else begin
            next_distance = grown_distance;
        end
    end

    // Track the first valid word since arm
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            started <= 1'b0;
        end else begin
            started <= run_registered & (started | valid_in);
        end
    end

    // Write back the carried state
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            state_a <= 1'b0;
            state_b <= 1'b0;
            runt_state <= 1'b0;
            distance <= 16'd0;
        end else if (valid_in) begin
            state_a <= level_a[15];
            state_b <= level_b[15];
            runt_state <= (selected_any_runt ? selected_last_runt : runt_state) & ~first_word;
            distance <= next_distance;
        end
    end

    // Register the crossing masks, silent in the first word
    always @(posedge gated_clock) begin
        rise_a <= word_rise_a & {16{~first_word}};
        fall_a <= word_fall_a & {16{~first_word}};
        fall_b <= word_fall_b & {16{~first_word}};
        runt_before <= (any_runt & last_runt) | (~any_runt & {16{runt_state}});
        distance_before <= distance;
    end

    // Register the stage valid
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_out <= 1'b0;
        end else begin
            valid_out <= valid_in & run_registered;
        end
    end

endmodule
