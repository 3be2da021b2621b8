// Sample-to-bank latency testbench

`timescale 1ns / 1ps

module sample_to_bank_tb #(
    parameter logic [31:0] ID_VALUE = 32'h54524731
);

    localparam real SAMPLE_PERIOD = 12.5;
    localparam real REGISTER_PERIOD = 20.0;
    localparam int RESET_CLOCKS = 40;
    localparam int STREAM_CLOCKS = 64;
    localparam int SETTLE_CLOCKS = 16;
    localparam int POLL_LIMIT = 100;
    localparam real TIME_LIMIT = 2000000.0;

    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CONTROL = 8'h01;
    localparam logic [7:0] STATUS = 8'h02;
    localparam logic [7:0] TRIGGER = 8'h03;
    localparam logic [7:0] B_PARAM = 8'h04;
    localparam logic [7:0] HOLDOFF = 8'h05;
    localparam logic [7:0] BANK_MAP = 8'h06;
    localparam logic [7:0] PRE = 8'h07;
    localparam logic [7:0] POST = 8'h08;
    localparam logic [7:0] LEVELS = 8'h10;
    localparam logic [7:0] QUALIFIER = 8'h11;
    localparam logic [31:0] ARM = 32'd1;
    localparam logic [31:0] DISARM = 32'd2;
    localparam logic [31:0] CLEAR_ERROR = 32'd4;
    localparam int ARMED = 1;
    localparam int REFUSED = 2;
    localparam int ERROR = 3;
    localparam int ACKNOWLEDGED = 6;

    // Both comparators at 255 with no hysteresis can never set, so no edge
    // event, and with it no trigger, can stop the writer.
    localparam logic [31:0] QUIET_LEVELS = 32'h00FF_00FF;

    reg          clk_sample;
    reg          clk_reg;
    reg          rst_sample_n;
    reg          rst_reg_n;
    reg  [127:0] smp_data [0:3];
    reg  [3:0]   smp_valid;
    reg          reg_req;
    reg          reg_write;
    reg  [7:0]   reg_addr;
    reg  [31:0]  reg_wdata;

    wire         trig_valid;
    wire [1:0]   trig_channel;
    wire [47:0]  trig_time;
    wire [5:0]   trig_frac;
    wire         rd_req_ready;
    wire         rd_rsp_valid;
    wire [31:0]  rd_rsp_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [10:0]  scan_out;

    int          errors = 0;
    int          fault_bank = -1;
    bit          watching = 0;
    bit          window_open = 0;
    int          runs = 0;
    int          triggers = 0;
    int          writes [8];
    bit [255:0]  seen [8];
    bit [255:0]  seen_everywhere = '0;
    string       summary [$];

    snowpack_trg dut (
        .smp0_data    (smp_data[0]),
        .smp0_valid   (smp_valid[0]),
        .smp1_data    (smp_data[1]),
        .smp1_valid   (smp_valid[1]),
        .smp2_data    (smp_data[2]),
        .smp2_valid   (smp_valid[2]),
        .smp3_data    (smp_data[3]),
        .smp3_valid   (smp_valid[3]),
        .trig_valid   (trig_valid),
        .trig_channel (trig_channel),
        .trig_time    (trig_time),
        .trig_frac    (trig_frac),
        .rd_req_valid (1'b0),
        .rd_req_ready (rd_req_ready),
        .rd_req_addr  (12'd0),
        .rd_rsp_valid (rd_rsp_valid),
        .rd_rsp_ready (1'b1),
        .rd_rsp_data  (rd_rsp_data),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_sample_n),
        .clk_reg      (clk_reg),
        .rst_reg_n    (rst_reg_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (11'd0),
        .scan_out     (scan_out)
    );

    // Run both clocks, sample edge k rising at (k + 0.5) periods
    initial begin
        clk_sample = 1'b0;
        forever #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
    end

    initial begin
        clk_reg = 1'b0;
        #3.1;
        forever #(REGISTER_PERIOD / 2) clk_reg = ~clk_reg;
    end

    function automatic int sample_edge_now();
        return $rtoi($realtime / SAMPLE_PERIOD);
    endfunction

    function automatic void complain(string message);
        errors++;
        if (errors <= 20) begin
            $display("S2B ERROR at %0.2f ns, clock %0d: %s", $realtime, sample_edge_now(), message);
        end
    endfunction

    // Mark every word with the edge that captures it, in all 16 lanes
    // Equal lanes pass decimation and peak detection unchanged.
    always @(negedge clk_sample) begin
        logic [7:0] marker;
        marker = 8'($rtoi($realtime / SAMPLE_PERIOD + 0.5));
        for (int channel = 0; channel < 4; channel++) begin
            smp_data[channel] <= {16{marker}};
        end
        smp_valid <= 4'b1111;
    end

    // Count triggers, of which there should be none
    always @(posedge clk_sample) begin
        if (watching && trig_valid === 1'b1) begin
            triggers++;
        end
    end

    // Find the bank in an SRAM instance path
    function automatic int bank_of(string path);
        for (int index = 0; index + 7 < path.len(); index++) begin
            if (path.substr(index, index + 5) == "banks[" && path.getc(index + 7) == "]") begin
                int digit = path.getc(index + 6) - "0";
                if (digit >= 0 && digit < 8) begin
                    return digit;
                end
            end
        end
        return -1;
    endfunction

    // Take one rising edge of an SRAM's port 0 clock
    function automatic void port0_edge(string path, logic csb0, logic web0, logic [31:0] din0);
        int bank;
        int clock_index;
        int latency;
        if (!watching) begin
            return;
        end
        bank = bank_of(path);
        if (bank < 0) begin
            complain($sformatf("no bank number in the SRAM path %s", path));
            return;
        end
        if ($isunknown({csb0, web0})) begin
            complain($sformatf("bank %0d port 0 clocked with csb0 %b web0 %b", bank, csb0, web0));
            return;
        end
        if (csb0 || web0) begin
            return;
        end
        clock_index = sample_edge_now();
        if (bank == fault_bank) begin
            clock_index++;
        end
        if (!window_open) begin
            complain($sformatf("bank %0d written while disarmed", bank));
            return;
        end
        if ($isunknown(din0) || din0 != {4{din0[7:0]}}) begin
            complain($sformatf("bank %0d written with 0x%h, not one marked sample", bank, din0));
            return;
        end
        latency = (clock_index - int'(din0[7:0])) & 255;
        writes[bank]++;
        seen[bank][latency] = 1'b1;
        seen_everywhere[latency] = 1'b1;
    endfunction

    function automatic string decimation_name(int decimation);
        case (decimation)
            0: return "full";
            1: return "alternate";
            2: return "peak";
            default: return "refused";
        endcase
    endfunction

    function automatic string clock_list(bit [255:0] clocks);
        string text = "";
        for (int latency = 0; latency < 256; latency++) begin
            if (clocks[latency]) begin
                text = text == "" ? $sformatf("%0d", latency) : $sformatf("%s/%0d", text, latency);
            end
        end
        return text == "" ? "-" : text;
    endfunction

    // Do one register transfer, driving and sampling at the falling edge
    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] answer);
        int waited;
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < POLL_LIMIT);
        answer = reg_rdata;
        reg_req = 1'b0;
        reg_write = 1'b0;
        if (reg_ack !== 1'b1) begin
            complain($sformatf("no acknowledge for register 0x%02h", address));
        end
    endtask

    task automatic register_set(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] answer;
        register_access(1'b1, address, data, answer);
    endtask

    task automatic register_get(input logic [7:0] address, output logic [31:0] data);
        register_access(1'b0, address, 32'd0, data);
    endtask

    // Poll STATUS until one bit reads as given
    task automatic wait_status(input int bit_index, input bit value, output logic [31:0] status);
        int polls = 0;
        do begin
            register_get(STATUS, status);
            polls++;
        end while (status[bit_index] !== value && !(value && status[REFUSED]) && polls < POLL_LIMIT);
    endtask

    // Arm one bank map, stream marked samples and collect each bank's latency
    // The size code is that of BANK_MAP (0, 1 or 2 for groups of 1, 2 or 4 pairs),
    // and each group has a channel and a decimation.
    task automatic measure(input int size_code, input int channel_of [4], input int decimation_of [4]);
        int          groups;
        int          decimation [4];
        logic [31:0] bank_map;
        logic [31:0] status;
        logic [31:0] readback;
        string       label;
        string       clocks_text;
        string       writes_text;
        bit [255:0]  seen_in_map;
        int          pairs;

        groups = 4 >> size_code;
        pairs = 1 << size_code;
        decimation = '{0, 0, 0, 0};
        bank_map = size_code;
        label = "";
        for (int group = 0; group < groups; group++) begin
            bank_map[2 + 2 * group +: 2] = channel_of[group];
            decimation[channel_of[group]] = decimation_of[group];
            if (group != 0) begin
                label = {label, ", "};
            end
            label = {label, $sformatf("channel %0d %s", channel_of[group], decimation_name(decimation_of[group]))};
        end
        if (pairs == 1) begin
            label = $sformatf("%0d x 1 pair (%s)", groups, label);
        end else begin
            label = $sformatf("%0d x %0d pairs (%s)", groups, pairs, label);
        end

        // Configure with the trigger held off
        register_set(CONTROL, CLEAR_ERROR);
        register_set(BANK_MAP, bank_map);
        for (int channel = 0; channel < 4; channel++) begin
            register_set(LEVELS + 4 * channel, QUIET_LEVELS);
            register_set(QUALIFIER + 4 * channel, decimation[channel] << 4);
        end
        register_set(TRIGGER, channel_of[0] << 4);
        register_set(B_PARAM, 32'd0);
        register_set(HOLDOFF, 32'd0);
        register_set(PRE, 32'd0);
        register_set(POST, 32'd0);
        register_get(BANK_MAP, readback);
        if (readback !== bank_map) begin
            complain($sformatf("BANK_MAP reads 0x%h after writing 0x%h", readback, bank_map));
        end
        register_get(STATUS, status);
        if (status[ERROR] !== 1'b0) begin
            complain($sformatf("ERROR set while configuring (STATUS 0x%h)", status));
        end

        // Arm and stream
        for (int bank = 0; bank < 8; bank++) begin
            writes[bank] = 0;
            seen[bank] = '0;
        end
        window_open = 1'b1;
        register_set(CONTROL, ARM);
        wait_status(ARMED, 1'b1, status);
        if (status[ARMED] !== 1'b1) begin
            complain($sformatf("%s not armed (STATUS 0x%h)", label, status));
        end
        repeat (STREAM_CLOCKS) @(posedge clk_sample);

        // Disarm and let the writes in flight land
        register_set(CONTROL, DISARM);
        wait_status(ACKNOWLEDGED, 1'b0, status);
        if (status[ACKNOWLEDGED] !== 1'b0 || status[ARMED] !== 1'b0) begin
            complain($sformatf("%s did not disarm (STATUS 0x%h)", label, status));
        end
        repeat (SETTLE_CLOCKS) @(posedge clk_sample);
        window_open = 1'b0;

        // Report every bank, all of which the map enables
        clocks_text = "";
        writes_text = "";
        seen_in_map = '0;
        for (int bank = 0; bank < 8; bank++) begin
            seen_in_map |= seen[bank];
            clocks_text = $sformatf("%s %s", clocks_text, clock_list(seen[bank]));
            writes_text = $sformatf("%s %0d", writes_text, writes[bank]);
            if (writes[bank] == 0) begin
                complain($sformatf("%s bank %0d never written", label, bank));
            end else if ($countones(seen[bank]) != 1) begin
                complain($sformatf("%s bank %0d written after %s clocks", label, bank, clock_list(seen[bank])));
            end
        end
        if ($countones(seen_in_map) > 1) begin
            complain($sformatf("%s banks differ, clocks by bank%s", label, clocks_text));
        end
        $display("S2B map %s; clocks by bank%s; writes%s", label, clocks_text, writes_text);
        runs++;
    endtask

    // Check in the whole run
    task automatic conclude(input int planned);
        if (triggers != 0) begin
            complain($sformatf("%0d triggers fired, so writing may have stopped", triggers));
        end
        if (runs != planned) begin
            $display("S2B FAIL: %0d of %0d maps measured", runs, planned);
        end else if (errors != 0) begin
            $display("S2B FAIL: %0d errors, clocks seen %s", errors, clock_list(seen_everywhere));
        end else if ($countones(seen_everywhere) != 1) begin
            $display("S2B FAIL: clocks differ between banks or maps, seen %s", clock_list(seen_everywhere));
        end else begin
            $display("S2B FIGURE sample_to_bank_clocks %s", clock_list(seen_everywhere));
            $display("S2B PASS");
        end
        $finish;
    endtask

    // Stop a run that hangs
    initial begin
        #(TIME_LIMIT);
        $display("S2B FAIL: time limit of %0.0f ns reached", TIME_LIMIT);
        $finish;
    end

    initial begin
        logic [31:0] identity;
        if ($value$plusargs("fault_bank=%d", fault_bank)) begin
            $display("S2B fault: bank %0d's writes are taken one clock late", fault_bank);
        end
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;
        smp_valid = 4'b0000;
        for (int channel = 0; channel < 4; channel++) begin
            smp_data[channel] = '0;
        end

        // Reset both domains together
        rst_sample_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (RESET_CLOCKS) @(posedge clk_sample);
        #1;
        rst_sample_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (RESET_CLOCKS) @(posedge clk_sample);
        watching = 1'b1;
        register_get(ID, identity);
        if (identity !== ID_VALUE) begin
            complain($sformatf("ID reads 0x%h", identity));
        end

        // Four groups of one pair, decimated only since a full-rate channel needs two pairs
        measure(0, '{0, 1, 2, 3}, '{1, 1, 1, 1});
        measure(0, '{2, 3, 0, 1}, '{2, 2, 2, 2});
        measure(0, '{3, 1, 0, 2}, '{1, 2, 2, 1});

        // Two groups of two pairs
        measure(1, '{0, 1, 0, 0}, '{0, 0, 0, 0});
        measure(1, '{2, 3, 0, 0}, '{1, 1, 0, 0});
        measure(1, '{3, 0, 0, 0}, '{2, 2, 0, 0});
        measure(1, '{1, 2, 0, 0}, '{0, 2, 0, 0});

        // One group of four pairs
        measure(2, '{0, 0, 0, 0}, '{0, 0, 0, 0});
        measure(2, '{1, 0, 0, 0}, '{0, 0, 0, 0});
        measure(2, '{2, 0, 0, 0}, '{1, 0, 0, 0});
        measure(2, '{3, 0, 0, 0}, '{2, 0, 0, 0});

        conclude(11);
    end

endmodule
