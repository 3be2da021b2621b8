// Register file record handshake testbench

`timescale 1ns / 1ps

module register_file_tb;

    // Leave through the C library so that the verdict stays the last line.
    // Both $finish and $fatal print lines of their own after it.
    import "DPI-C" function void exit(input int status);

    localparam real PERIOD = 20.0;
    localparam int WATCHDOG_CYCLES = 50000;
    localparam int RESET_CYCLES = 10;
    localparam int COPY_LIMIT = 4;
    localparam int POLL_LIMIT = 10;

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_RECORD = 8'h20;

    localparam logic [31:0] ARM = 32'h01;
    localparam logic [31:0] DISARM = 32'h02;
    localparam logic [31:0] CLEAR_ERROR = 32'h04;
    localparam logic [31:0] POP = 32'h08;
    localparam logic [31:0] ARM_REQUESTED = 32'h01;
    localparam logic [31:0] ARMED = 32'h02;
    localparam logic [31:0] ERROR = 32'h08;
    localparam logic [31:0] RECORD_VALID = 32'h10;
    localparam logic [31:0] SAMPLE_RESET = 32'h20;
    localparam logic [31:0] ACKNOWLEDGED = 32'h40;
    localparam logic [31:0] POP_EMPTY = 32'h80;

    localparam int TOGGLE = 0;
    localparam int ALIVE = 1;
    localparam int RECORD = 2;
    localparam int ACK = 3;
    localparam int ARMED_LINE = 4;

    localparam int STATUS_READS = 0;
    localparam int RECORD_READS = 1;
    localparam int POP_WRITE = 2;

    localparam int SKEW = 0;
    localparam int HELD = 1;
    localparam int OFFER = 2;

    typedef struct {
        int           cycle;
        int           signal;
        logic [107:0] value;
    } change_t;

    reg          clock = 1'b0;
    reg          reset_n = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          offer_sync = 1'b0;
    reg          sample_alive_sync = 1'b1;
    reg          ack_sync = 1'b0;
    reg          refused_sync = 1'b0;
    reg          armed_sync = 1'b0;
    reg  [107:0] offer_record = 108'd0;

    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         arm_line;
    wire         pop_toggle;
    wire         register_alive;
    wire [6:0]   trigger_setting;
    wire [15:0]  b_param_setting;
    wire [23:0]  holdoff_setting;
    wire [9:0]   bank_map_setting;
    wire [10:0]  pre_setting;
    wire [10:0]  post_setting;
    wire [127:0] levels_setting;
    wire [23:0]  qualifier_setting;
    wire [127:0] widths_setting;

    bit          clock_running = 1'b1;
    int          cycle = 0;
    int          trial_fall = 0;
    int          checks = 0;
    int          failures = 0;
    string       step_name = "start";
    string       fault = "";
    bit          fault_active = 1'b0;
    bit          acquiring = 1'b0;
    logic [31:0] input_history [int];
    change_t     changes [$];

    register_file dut (
        .clock             (clock),
        .reset_n           (reset_n),
        .scan_en           (1'b0),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .ack_sync          (ack_sync),
        .refused_sync      (refused_sync),
        .armed_sync        (armed_sync),
        .offer_sync        (offer_sync),
        .sample_alive_sync (sample_alive_sync),
        .offer_record      (offer_record),
        .arm_line          (arm_line),
        .pop_toggle        (pop_toggle),
        .register_alive    (register_alive),
        .trigger_setting   (trigger_setting),
        .b_param_setting   (b_param_setting),
        .holdoff_setting   (holdoff_setting),
        .bank_map_setting  (bank_map_setting),
        .pre_setting       (pre_setting),
        .post_setting      (post_setting),
        .levels_setting    (levels_setting),
        .qualifier_setting (qualifier_setting),
        .widths_setting    (widths_setting)
    );

    always #(PERIOD / 2) begin
        if (clock_running)
            clock = ~clock;
    end

    // Report and verdict
    function automatic void fail(string message);
        failures++;
        $display("FAIL %s: %s", step_name, message);
    endfunction

    function automatic void expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
        checks++;
        if (actual !== expected)
            fail($sformatf("%s read 0x%08h, expected 0x%08h", what, actual, expected));
    endfunction

    task automatic finish_bench();
        $display("%0d checks, %0d failures, %0d clk_reg cycles", checks, failures, cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $fflush();
        exit(failures == 0 ? 0 : 1);
    endtask

    // Monitor of RECORD_VALID against the sample reset
    // At each rising edge the flops still hold their values of the cycle
    // before, and sample_alive_sync is the level this edge takes. The monitor
    // watches STATUS bit 4 as the design drives it, since a copy taken at the
    // edge where the indication falls is legal as long as it is never shown.
    bit last_valid = 1'b0;
    bit last_alive = 1'b1;
    bit status_read = 1'b0;
    bit status_read_alive = 1'b1;
    int monitor_failures = 0;

    always @(posedge clock) begin
        if (reset_n && !last_valid && dut.status_value[4] && !(last_alive && sample_alive_sync)) begin
            monitor_failures++;
            fail($sformatf("monitor: RECORD_VALID rose at edge %0d (%s) with sample_alive_sync %0b before it and %0b after it",
                           cycle, from_fall(cycle - trial_fall), last_alive, sample_alive_sync));
        end
        last_valid = dut.status_value[4];
        last_alive = sample_alive_sync;

        // Check STATUS as a read taken at the next edge would return it
        if (reset_n && !sample_alive_sync && dut.status_value[4]) begin
            monitor_failures++;
            fail($sformatf("monitor: a STATUS read at edge %0d (%s) would show RECORD_VALID with sample_alive_sync low",
                           cycle + 1, from_fall(cycle + 1 - trial_fall)));
        end

        // Check the STATUS read that the last edge took
        if (status_read && !status_read_alive && reg_rdata[4]) begin
            monitor_failures++;
            fail($sformatf("monitor: STATUS read at edge %0d (%s) showed RECORD_VALID with sample_alive_sync low",
                           cycle, from_fall(cycle - trial_fall)));
        end
        status_read = reset_n && reg_req && !reg_ack && register_alive && !reg_write && reg_addr == ADDRESS_STATUS;
        status_read_alive = sample_alive_sync;
    end

    // Cycle steps and the sample side's scheduled changes
    // A cycle is numbered by the rising edge that starts it. Inputs change at
    // the falling edge, which the design sees as a change right after the
    // rising edge, as from the output of a synchronizer's second flop.
    task automatic schedule(int at, int signal, logic [107:0] value);
        change_t change;
        change.cycle = at;
        change.signal = signal;
        change.value = value;
        changes.push_back(change);
    endtask

    task automatic step();
        change_t later [$];
        @(negedge clock);
        cycle++;
        foreach (changes[index]) begin
            if (changes[index].cycle > cycle) begin
                later.push_back(changes[index]);
            end else begin
                if (changes[index].cycle < cycle)
                    fail($sformatf("change of signal %0d for cycle %0d applied late", changes[index].signal,
                                   changes[index].cycle));
                case (changes[index].signal)
                    TOGGLE: offer_sync = changes[index].value[0];
                    ALIVE: sample_alive_sync = changes[index].value[0];
                    ACK: ack_sync = changes[index].value[0];
                    ARMED_LINE: armed_sync = changes[index].value[0];
                    default: offer_record = changes[index].value;
                endcase
            end
        end
        changes = later;
        input_history[cycle] = (ack_sync ? ACKNOWLEDGED : 32'd0) | (armed_sync ? ARMED : 32'd0)
                             | (sample_alive_sync ? 32'd0 : SAMPLE_RESET);
    endtask

    task automatic idle_until(int target);
        while (cycle < target)
            step();
    endtask

    // Register transfers
    // The request is raised in the cycle before the edge that takes it, and
    // dropped in the acknowledge cycle, so the next one can be taken two
    // edges later. An access with edge 0 goes at the next free edge.
    typedef struct {
        int          edge_number;
        bit          write;
        logic [7:0]  address;
        logic [31:0] data;
        bit          check;
        logic [31:0] expected;
        logic [31:0] free_bits;
        bit          either;
        logic [31:0] other;
        bit          with_inputs;
        string       what;
        logic [31:0] value;
        int          taken;
        bit          toggle_after;
        bit          arm_line_after;
    } access_t;

    function automatic access_t access(int edge_number, bit write, logic [7:0] address, logic [31:0] data,
                                       bit check, logic [31:0] expected, string what);
        access_t entry;
        entry.edge_number = edge_number;
        entry.write = write;
        entry.address = address;
        entry.data = data;
        entry.check = check;
        entry.expected = expected;
        entry.free_bits = 32'd0;
        entry.either = 1'b0;
        entry.other = 32'd0;
        entry.with_inputs = 1'b0;
        entry.what = what;
        return entry;
    endfunction

    task automatic run_accesses(ref access_t plan [$]);
        foreach (plan[index]) begin
            int waited = 0;
            if (plan[index].edge_number != 0) begin
                if (cycle > plan[index].edge_number - 1)
                    fail($sformatf("%s for edge %0d was reached only in cycle %0d", plan[index].what,
                                   plan[index].edge_number, cycle));
                idle_until(plan[index].edge_number - 1);
            end
            reg_req = 1'b1;
            reg_write = plan[index].write;
            reg_addr = plan[index].address;
            reg_wdata = plan[index].write ? plan[index].data : 32'd0;
            do begin
                step();
                waited++;
            end while (!reg_ack && waited < 20);
            if (!reg_ack)
                fail($sformatf("no acknowledge for %s", plan[index].what));
            plan[index].taken = cycle;
            plan[index].value = reg_rdata;
            plan[index].toggle_after = pop_toggle;
            plan[index].arm_line_after = arm_line;
            reg_req = 1'b0;
            reg_write = 1'b0;
            reg_addr = 8'd0;
            reg_wdata = 32'd0;
            if (plan[index].edge_number != 0 && plan[index].taken != plan[index].edge_number)
                fail($sformatf("%s taken at edge %0d, not %0d", plan[index].what, plan[index].taken,
                               plan[index].edge_number));
            if (plan[index].check)
                check_access(plan[index]);
            step();
        end
    endtask

    // Judge a read, with bits left free or a second value allowed
    function automatic void check_access(access_t entry);
        logic [31:0] expected = entry.expected | (entry.with_inputs ? input_bits(entry.taken) : 32'd0);
        logic [31:0] value = entry.value & ~entry.free_bits;
        expected &= ~entry.free_bits;
        if (!entry.either) begin
            expect_equal(entry.what, value, expected);
            return;
        end
        checks++;
        if (value !== expected && value !== entry.other)
            fail($sformatf("%s read 0x%08h, expected 0x%08h or 0x%08h", entry.what, value, expected, entry.other));
    endfunction

    function automatic string outcome(int failures_before);
        if (failures == failures_before)
            return "pass";
        return "FAIL";
    endfunction

    function automatic string direction(bit rising);
        return rising ? "0->1" : "1->0";
    endfunction

    // Edge named by its distance from the fall of sample_alive_sync
    function automatic string from_fall(int distance);
        return distance < 0 ? $sformatf("fall-%0d", -distance) : $sformatf("fall+%0d", distance);
    endfunction

    // STATUS bits of the synchronized inputs, as a read taken at this edge returns them
    function automatic logic [31:0] input_bits(int edge_number);
        return input_history[edge_number - 1];
    endfunction

    // Records and their words
    // A record packs, from bit 0 up, the timestamp (48 bits), the fraction
    // (6), the channel (2), the drop count (8) and four 11-bit positions.
    function automatic logic [107:0] make_record();
        logic [47:0] time_stamp = {$urandom, $urandom};
        logic [5:0]  fraction = 6'($urandom);
        logic [1:0]  channel = 2'($urandom);
        logic [7:0]  dropped = 8'($urandom);
        logic [43:0] positions = {$urandom, $urandom};
        return {positions, dropped, channel, fraction, time_stamp};
    endfunction

    function automatic logic [31:0] record_word(logic [107:0] record, int index);
        logic [47:0] time_stamp = record[47:0];
        logic [5:0]  fraction = record[53:48];
        logic [1:0]  channel = record[55:54];
        logic [7:0]  dropped = record[63:56];
        logic [10:0] position [4];
        for (int channel_index = 0; channel_index < 4; channel_index++)
            position[channel_index] = record[64 + 11 * channel_index +: 11];
        case (index)
            0: return time_stamp[31:0];
            1: return {dropped, channel, fraction, time_stamp[47:32]};
            2: return {5'd0, position[1], 5'd0, position[0]};
            default: return {5'd0, position[3], 5'd0, position[2]};
        endcase
    endfunction

    // Offer a record and measure its copy
    // The bench models a synchronizer whose first flop takes the toggle at
    // the first clk_reg edge after it changes. The toggle reaches the
    // synchronizer's input in cycle `change`, the first flop takes it at edge
    // change + 1 and offer_sync follows at edge change + 2. The copy time is
    // the number of rising edges from that input change to the edge that
    // sets RECORD_VALID, and under this model it is four.
    // Snowpack-TRG interface (Records) bounds the copy at five clk_reg
    // cycles, which adds the edge that a toggle arriving too late for the
    // first flop, or a first flop that resolves late, can cost. This model
    // never produces that edge, so the limit here stays at four.
    // A read taken at edge change + j returns RECORD_VALID as it stood in
    // cycle change + j - 1, so reads every other edge bound the time: it is
    // at least j for a read that returns 0 and at most j - 1 for one that
    // returns 1. The read taken at edge change + 5 must therefore return 1.
    task automatic offer_copy(logic [107:0] record, bit parity, output int at_least, output int at_most);
        int change = cycle + 2;
        int sync_delay = (fault_active && fault == "late_toggle") ? 3 : 2;
        access_t plan [$];
        offer_record = record;
        schedule(change + sync_delay, TOGGLE, {107'd0, ~offer_sync});
        if (fault_active && fault == "moved_record")
            schedule(change + sync_delay + 1, RECORD, ~record);
        at_least = 0;
        at_most = -1;
        for (int offset = parity ? 1 : 2; offset < 2 * POLL_LIMIT; offset += 2) begin
            plan = {access(change + offset, 1'b0, ADDRESS_STATUS, 32'd0, 1'b0, 32'd0, "STATUS poll")};
            run_accesses(plan);
            checks++;
            if (plan[0].value[4]) begin
                at_most = offset - 1;
                expect_equal("STATUS with the record copied", plan[0].value,
                             RECORD_VALID | {31'd0, acquiring} | input_bits(plan[0].taken));
                break;
            end
            at_least = offset;
            expect_equal("STATUS before the copy", plan[0].value, {31'd0, acquiring} | input_bits(plan[0].taken));
        end
        if (at_most < 0)
            fail($sformatf("RECORD_VALID never read 1 in %0d reads after the offer", POLL_LIMIT));
        else if (at_least > COPY_LIMIT)
            fail($sformatf("copy time at least %0d clk_reg cycles, over %0d", at_least, COPY_LIMIT));
    endtask

    // Read the record's words and pop it
    task automatic read_and_pop(logic [107:0] record);
        access_t plan [$];
        bit toggle_before = pop_toggle;
        for (int index = 0; index < 4; index++)
            plan.push_back(access(0, 1'b0, ADDRESS_RECORD + 8'(index), 32'd0, 1'b1, record_word(record, index),
                                  $sformatf("RECORD%0d", index)));
        plan.push_back(access(0, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, RECORD_VALID | {31'd0, acquiring},
                              "STATUS before the pop"));
        plan[$].with_inputs = 1'b1;
        plan.push_back(access(0, 1'b1, ADDRESS_CONTROL, (fault_active && fault == "lost_pop") ? 32'd0 : POP,
                              1'b0, 32'd0, "POP"));
        plan.push_back(access(0, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, {31'd0, acquiring}, "STATUS after the pop"));
        plan[$].with_inputs = 1'b1;
        for (int index = 0; index < 4; index++)
            plan.push_back(access(0, 1'b0, ADDRESS_RECORD + 8'(index), 32'd0, 1'b1, 32'd0,
                                  $sformatf("RECORD%0d after the pop", index)));
        run_accesses(plan);
        checks++;
        if (plan[5].toggle_after === toggle_before)
            fail("the pop left pop_toggle unchanged");
    endtask

    task automatic offer_and_pop(bit parity);
        logic [107:0] record = make_record();
        int at_least;
        int at_most;
        offer_copy(record, parity, at_least, at_most);
        read_and_pop(record);
    endtask

    // Sample reset that meets a change of the toggle or a valid record
    // `lead` is the number of clk_reg cycles by which the toggle's change
    // reaches the register file ahead of the fall of sample_alive_sync. A
    // toggle that rises is cleared again by the reset a cycle after the
    // later of the two. The acknowledge and ARMED fall with sample_alive_sync,
    // and ARM_REQUESTED clears at the edge that takes its fall.
    // A SKEW trial starts with no record valid. A HELD trial starts with
    // `held` copied and not popped, and the reset clears its toggle if that
    // is high. An OFFER trial offers a new record, which may or may not show
    // before the first edge that sees the fall, so reads there leave it free.
    task automatic reset_trial(string label, int kind, int lead, bit rises, int probe, int detail,
                               logic [107:0] held);
        int fall = cycle + (kind == SKEW ? 8 : 12);
        int change = fall - lead;
        int clear = (change > fall ? change : fall) + 1;
        int rise = fall + RESET_CYCLES;
        int last = rise + 4;
        int first_pop = kind == SKEW ? fall : fall + 1;
        int pop_index = 0;
        int failures_before = failures;
        logic [31:0] requested = {31'd0, acquiring};
        logic [107:0] offered = 108'd0;
        access_t plan [$];
        string probe_name;

        // Schedule the sample side
        trial_fall = fall;
        if (kind == HELD) begin
            if (offer_sync !== rises)
                fail($sformatf("trial needs offer_sync at %0b", rises));
            if (rises)
                schedule(change, TOGGLE, 108'd0);
        end else begin
            if (offer_sync !== !rises)
                fail($sformatf("trial needs offer_sync at %0b", !rises));
            if (rises || kind == OFFER) begin
                offered = make_record();
                schedule(change - 2, RECORD, (fault_active && fault == "stale_offer") ? offer_record : offered);
            end
            schedule(change, TOGGLE, {107'd0, rises});
            if (rises)
                schedule(clear, TOGGLE, 108'd0);
        end
        schedule((fault_active && fault == "late_fall") ? fall + 1 : fall, ALIVE, 108'd0);
        schedule(fall, ACK, 108'd0);
        schedule(fall, ARMED_LINE, 108'd0);
        schedule(rise, ALIVE, 108'd1);

        // Plan the probe
        if (probe == POP_WRITE) begin
            probe_name = $sformatf("POP at edge %s", from_fall(first_pop + detail - fall));
            if (kind == HELD) begin
                plan.push_back(access(fall - 9, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, RECORD_VALID | requested,
                                      "STATUS before the fall"));
                plan[$].with_inputs = 1'b1;
                for (int index = 0; index < 4; index++)
                    plan.push_back(access(fall - 7 + 2 * index, 1'b0, ADDRESS_RECORD + 8'(index), 32'd0, 1'b1,
                                          record_word(held, index), $sformatf("RECORD%0d before the fall", index)));
            end
            pop_index = plan.size();
            plan.push_back(access(first_pop + detail, 1'b1, ADDRESS_CONTROL, POP, 1'b0, 32'd0, probe_name));
            plan.push_back(access(first_pop + detail + 2, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, POP_EMPTY | ERROR,
                                  $sformatf("STATUS after the %s", probe_name)));
            plan[$].with_inputs = 1'b1;
            plan.push_back(access(last - 1, 1'b1, ADDRESS_CONTROL, CLEAR_ERROR, 1'b0, 32'd0, "CLEAR_ERROR"));
        end else begin
            logic [7:0] address = ADDRESS_RECORD + 8'(detail / 2);
            string name = $sformatf("RECORD%0d", detail / 2);
            string parity_name = "even";
            if (detail % 2)
                parity_name = "odd";
            if (probe == STATUS_READS) begin
                address = ADDRESS_STATUS;
                name = "STATUS";
            end
            probe_name = $sformatf("%s read at %s edges", name, parity_name);
            for (int edge_number = fall - 6 + detail % 2; edge_number <= last; edge_number += 2) begin
                bit before_fall = edge_number <= fall;
                logic [31:0] expected = 32'd0;
                if (probe == STATUS_READS) begin
                    expected = edge_number <= fall + 1 ? requested : 32'd0;
                    if (kind == HELD && before_fall)
                        expected |= RECORD_VALID;
                end else if (kind == HELD && before_fall) begin
                    expected = record_word(held, detail / 2);
                end
                plan.push_back(access(edge_number, 1'b0, address, 32'd0, 1'b1, expected,
                                      $sformatf("%s at edge %s", name, from_fall(edge_number - fall))));
                plan[$].with_inputs = probe == STATUS_READS;
                if (kind == OFFER && before_fall) begin
                    if (probe == STATUS_READS) begin
                        plan[$].free_bits = RECORD_VALID;
                    end else begin
                        plan[$].either = 1'b1;
                        plan[$].other = record_word(offered, detail / 2);
                    end
                end
            end
        end
        plan.push_back(access(last + 2, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, 32'd0, "STATUS after the sample reset"));
        run_accesses(plan);
        acquiring = 1'b0;

        // Check what the reset left
        checks++;
        if (plan[$].arm_line_after !== 1'b0)
            fail("arm_line still high after the sample reset");
        if (changes.size() != 0)
            fail("sample side changes left over");
        if (probe == POP_WRITE && kind != SKEW) begin
            checks++;
            if (plan[pop_index].toggle_after !== 1'b0)
                fail($sformatf("pop_toggle at 1 after the %s, where the sample reset holds it at 0", probe_name));
        end
        if (requested)
            probe_name = {probe_name, ", armed"};
        if (failures == failures_before)
            $display("trial %s, %s: pass", label, probe_name);
        else
            $display("trial %s, %s: FAIL", label, probe_name);
    endtask

    // Every probe of one trial kind, each after records that were copied, read and popped
    // A trial with a rising toggle follows two records, so that the toggle is
    // back at 0 and the copy holds a popped record. A HELD trial ends instead
    // with a record copied and left valid, on a falling toggle after one
    // popped record or on a rising toggle. Each probe runs once disarmed and
    // once armed.
    task automatic reset_trials(string label, int kind, int lead, bit rises);
        int failures_before = failures;
        for (int trial = 0; trial < 28; trial++) begin
            int probe = trial % 14;
            logic [107:0] held = 108'd0;
            if (trial >= 14)
                acquire(1'b1);
            if (kind == HELD) begin
                int at_least;
                int at_most;
                held = make_record();
                if (!rises)
                    offer_and_pop(probe % 2);
                offer_copy(held, (probe + 1) % 2, at_least, at_most);
            end else begin
                for (int offer = 0; offer < (rises ? 2 : 1); offer++)
                    offer_and_pop((probe + offer) % 2);
            end
            reset_trial(label, kind, lead, rises, probe < 2 ? STATUS_READS : probe < 10 ? RECORD_READS : POP_WRITE,
                        probe < 2 ? probe : probe < 10 ? probe - 2 : probe - 10, held);
        end
        if (failures == failures_before)
            $display("case %s: 28 trials pass", label);
        else
            $display("case %s: %0d failures", label, failures - failures_before);
    endtask

    // Normal offers once the sample reset has ended
    task automatic offers_after_reset(string label);
        int failures_before = failures;
        $display("case %s: the sample reset has ended, normal offers must be taken", label);
        acquire(1'b1);
        for (int offer = 0; offer < 2; offer++)
            offer_and_pop(offer % 2);
        acquire(1'b0);
        $display("case %s: %s", label, outcome(failures_before));
    endtask

    // Arm or disarm, with the sample side's answer
    // The acknowledge and ARMED arrive three edges after the arm line
    // changes, as through the sample side and two synchronizers.
    task automatic acquire(bit on);
        access_t plan [$];
        string name = "DISARM";
        if (on)
            name = "ARM";
        plan = {access(0, 1'b1, ADDRESS_CONTROL, on ? ARM : DISARM, 1'b0, 32'd0, name)};
        run_accesses(plan);
        checks++;
        if (plan[0].arm_line_after !== on)
            fail($sformatf("arm_line at %0b after %s", plan[0].arm_line_after, name));
        schedule(plan[0].taken + 3, ACK, {107'd0, on});
        schedule(plan[0].taken + 3, ARMED_LINE, {107'd0, on});
        acquiring = on;
        plan = {access(plan[0].taken + 6, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, {31'd0, on},
                       $sformatf("STATUS after %s", name))};
        plan[0].with_inputs = 1'b1;
        run_accesses(plan);
    endtask

    // Normal offers, both directions of the toggle and both read parities
    task automatic normal_offers();
        int at_least [2][2];
        int at_most [2][2];
        for (int index = 0; index < 4; index++) begin
            logic [107:0] record = make_record();
            bit rising = !offer_sync;
            bit parity = index == 1 || index == 2;
            offer_copy(record, parity, at_least[rising][parity], at_most[rising][parity]);
            $display("case 1: offer %0d, toggle %s, copy time %0d to %0d clk_reg cycles", index + 1,
                     direction(rising), at_least[rising][parity], at_most[rising][parity]);
            read_and_pop(record);
        end
        for (int rising = 0; rising < 2; rising++) begin
            int low = at_least[rising][0] > at_least[rising][1] ? at_least[rising][0] : at_least[rising][1];
            int high = at_most[rising][0] < at_most[rising][1] ? at_most[rising][0] : at_most[rising][1];
            checks++;
            if (low != high)
                fail($sformatf("copy time of toggle %s not pinned down (%0d to %0d)", direction(rising), low, high));
            else if (low > COPY_LIMIT)
                fail($sformatf("copy time of toggle %s is %0d clk_reg cycles, over %0d", direction(rising), low,
                               COPY_LIMIT));
            $display("case 1: copy time, toggle %s: %0d clk_reg cycles from the synchronizer's input (limit %0d)",
                     direction(rising), low, COPY_LIMIT);
        end
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_CYCLES * PERIOD);
        fail($sformatf("watchdog: the bench did not end within %0d clk_reg cycles", WATCHDOG_CYCLES));
        finish_bench();
    end

    // Steps
    initial begin
        logic [31:0] expected_id;
        access_t plan [$];
        string labels [14] = '{"2", "3", "4a, 1->0 together", "4b, 0->1 together", "4c, 1->0 a cycle after",
                               "4d, 0->1 a cycle after", "5a, copied on 1->0", "5b, copied on 0->1, cleared a cycle before",
                               "5c, copied on 0->1, cleared together", "5d, copied on 0->1, cleared a cycle after",
                               "6a, 1->0 two cycles before", "6b, 0->1 two cycles before",
                               "6c, 1->0 three cycles before", "6d, 0->1 three cycles before"};
        int kinds [14] = '{SKEW, SKEW, SKEW, SKEW, SKEW, SKEW, HELD, HELD, HELD, HELD, OFFER, OFFER, OFFER, OFFER};
        int leads [14] = '{1, 1, 0, 0, -1, -1, 0, 1, 0, -1, 2, 2, 3, 3};
        bit rises [14] = '{0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 0, 1, 0, 1};
        string fault_case = "1";
        int failures_before;

        void'($value$plusargs("fault=%s", fault));
        if (!$value$plusargs("id=%h", expected_id)) begin
            fail("no +id=HEX given");
            finish_bench();
        end
        if (fault == "late_fall")
            fault_case = "5c";
        else if (fault == "stale_offer")
            fault_case = "6c";
        if (fault != "")
            $display("fault %s acts in case %s", fault, fault_case);

        // Register reset, resume period and ID
        step_name = "reset";
        $display("step reset: register reset, then the resume period");
        repeat (3)
            step();
        reset_n = 1'b1;
        plan.push_back(access(0, 1'b0, ADDRESS_STATUS, 32'd0, 1'b1, 32'd0, "STATUS after reset"));
        run_accesses(plan);
        checks += 2;
        if (plan[0].taken < 12)
            fail($sformatf("first request taken at edge %0d, inside the resume period", plan[0].taken));
        if (plan[0].toggle_after !== 1'b0)
            fail("pop_toggle is not 0 after reset");
        $display("step reset: released before edge 4, first request taken at edge %0d", plan[0].taken);

        step_name = "identity";
        plan = {access(0, 1'b0, ADDRESS_ID, 32'd0, 1'b1, expected_id, "ID")};
        run_accesses(plan);
        $display("step identity: ID read 0x%08h, expected 0x%08h", plan[0].value, expected_id);

        step_name = "case 1";
        $display("case 1: normal offers, copy, read, pop and copy time");
        fault_active = fault_case == "1";
        if (fault == "stopped_clock")
            clock_running = 1'b0;
        failures_before = failures;
        acquire(1'b1);
        normal_offers();
        acquire(1'b0);
        fault_active = 1'b0;
        $display("case 1: %s", outcome(failures_before));
        if (fault != "" && fault_case == "1")
            finish_bench();

        foreach (labels[index]) begin
            step_name = $sformatf("case %s", labels[index].substr(0, 0));
            if (index == 0)
                $display("case 2: toggle 1->0 one cycle before sample_alive_sync falls");
            else if (index == 1)
                $display("case 3: toggle 0->1 one cycle before sample_alive_sync falls");
            else if (index == 2)
                $display("case 4: toggle and sample_alive_sync in one cycle, then the toggle a cycle after");
            else if (index == 6)
                $display("case 5: a record copied and not popped when sample_alive_sync falls");
            else if (index == 10)
                $display("case 6: a new offer two and three cycles before sample_alive_sync falls");
            fault_active = fault != "" && labels[index].substr(0, 1) == fault_case;
            reset_trials(labels[index], kinds[index], leads[index], rises[index]);
            if (fault_active)
                finish_bench();
            if (index == 5)
                offers_after_reset("4e");
        end
        offers_after_reset("6e");

        step_name = "end";
        checks++;
        if (monitor_failures == 0)
            $display("monitor: RECORD_VALID never rose while sample_alive_sync was 0 or falling, and never showed while it was low");
        finish_bench();
    end

endmodule
