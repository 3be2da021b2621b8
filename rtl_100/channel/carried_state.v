// Carried trigger state

module carried_state (
    input  wire        clock,
    input  wire        gated_clock,
    input  wire        reset_n,
    input  wire        run_registered,
    input  wire        slope,
    input  wire        valid_in,
    input  wire [15:0] any_a,
    input  wire [15:0] last_a,
    input  wire [15:0] any_b,
    input  wire [15:0] last_b,
    input  wire [3:0]  word_any_runt,
    input  wire [3:0]  word_last_runt,
    input  wire        first_value_a,
    input  wire [3:0]  first_index,
    input  wire        later_found,
    input  wire [3:0]  later_index,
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
    wire        selected_any_runt;
    wire        selected_last_runt;
    wire        first_crossed;
    wire [15:0] grown_distance;
    reg  [15:0] next_distance;

    // Load the carry from lane 0 in the first word after arm
    assign first_word = ~started;
    assign carry_a = first_word ? start_a : state_a;
    assign carry_b = first_word ? start_b : state_b;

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

    // Pick the word's runt events by the carries
    assign selected_any_runt = word_any_runt[{carry_b, carry_a}];
    assign selected_last_runt = word_last_runt[{carry_b, carry_a}];

    // Only the crossing at the word's first A event depends on the carry
    assign first_crossed = any_a[15] & (first_value_a ^ carry_a);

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
