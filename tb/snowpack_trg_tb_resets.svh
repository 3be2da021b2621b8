// Resets and the first accesses after them

localparam int SAMPLE_KIND = 0;
localparam int REG_KIND = 1;
localparam int BOTH_KIND = 2;

// Pops since the last reset of either side, whose count gives both toggles
int pops_since_reset = 0;

function automatic string kind_name(int kind);
  return kind == SAMPLE_KIND ? "rst_sample_n" : kind == REG_KIND ? "rst_reg_n" : "both resets";
endfunction

// A register read raised in the first cycle after rst_reg_n rises, answered after the resume period
task automatic first_register_access(logic [7:0] address, logic [31:0] expected, bit check_value);
  int waited;
  reg_lock.get(1);
  reg_req = 1;
  reg_write = 0;
  reg_addr = address;
  reg_wdata = 0;
  waited = 0;
  while (!(reg_ack && rst_reg_n) && waited < 60) begin
    @(posedge clk_reg);
    waited++;
  end
  if (!reg_ack)
    fail($sformatf("the first register read after reset was never answered"));
  else if (waited < 9)
    fail($sformatf("the first register read after reset was answered after %0d cycles, inside the resume period", waited));
  else if (check_value && reg_rdata !== expected)
    fail($sformatf("the first read of 0x%02h after reset gives 0x%08h, expected 0x%08h", address, reg_rdata, expected));
  reg_req <= #(DRIVE_DELAY) 0;
  reg_free_time = $realtime;
  reg_lock.put(1);
endtask

// A bank read raised in the first cycle after rst_sample_n rises, taken once the resume period ends
task automatic first_bank_read();
  logic [11:0] addresses [$];
  int earliest [$];
  logic [31:0] data [$];
  int r1 [$];
  bit complete;
  int released;
  released = cycle;
  addresses.push_back(12'h1A5);
  read_words(addresses, earliest, data, r1, complete);
  if (complete && r1[0] - 1 - released < 9)
    fail($sformatf("a read was taken %0d clocks after rst_sample_n rose, inside the resume period", r1[0] - 1 - released));
endtask

// Assert a reset at any moment, hold it for the minimum length, release it and access at once
task automatic apply_reset(int kind, bit check_reg_value);
  logic [31:0] status;
  int started;
  note({"assert ", kind_name(kind)});
  if (kind != REG_KIND)
    rst_sample_n = 0;
  if (kind != SAMPLE_KIND)
    rst_reg_n = 0;
  started = reg_edge;
  pops_since_reset = 0;
  fork
    repeat (16) @(posedge clk_sample);
    repeat (10) @(posedge clk_reg);
    if (kind == SAMPLE_KIND) begin
      // the register side sees the sample reset
      for (int poll = 0; poll < 4; poll++) begin
        reg_read_word(STATUS, status);
        if (reg_edge - started >= 7
            && (!status[SAMPLE_RESET] || status[ARM_REQUESTED] || status[ARMED] || status[ACKNOWLEDGED] || status[RECORD_VALID]))
          fail($sformatf("STATUS 0x%02h %0d cycles into the sample reset", status, reg_edge - started));
      end
      reg_expect(RECORD0, 0, 32'hFFFF_FFFF, "record copy during the sample reset");
      reg_expect(8'h22, 0, 32'hFFFF_FFFF, "record copy during the sample reset");
    end
  join
  #(1.7);
  if (verbose)
    note({"release ", kind_name(kind)});
  if (kind != REG_KIND)
    rst_sample_n = 1;
  if (kind != SAMPLE_KIND)
    rst_reg_n = 1;
  fork
    if (kind != SAMPLE_KIND)
      first_register_access(TRIGGER, 0, check_reg_value);
    if (kind != REG_KIND)
      first_bank_read();
  join
  if (kind != SAMPLE_KIND)
    forget_registers();
  if (kind != REG_KIND)
    wait_status_bit(SAMPLE_RESET, 0, 40, "SAMPLE_RESET after the sample reset");
  if (verbose)
    note({"resumed after ", kind_name(kind)});
endtask

// Power-on reset from whatever state the registers start in
task automatic power_on_reset();
  #0.5;
  rst_sample_n = 0;
  rst_reg_n = 0;
  pops_since_reset = 0;
  fork
    repeat (16) @(posedge clk_sample);
    repeat (10) @(posedge clk_reg);
  join
  #(1.7);
  rst_sample_n = 1;
  rst_reg_n = 1;
  fork
    first_register_access(ID, ID_VALUE, 1);
    first_bank_read();
  join
  while (!origin_known)
    @(posedge clk_sample);
  powered_up = 1;
  note($sformatf("out of reset, time origin at cycle %0d", origin));
endtask

// Background reads while the resets land
bit traffic_on = 0;

initial begin
  logic [11:0] addresses [$];
  int earliest [$];
  logic [31:0] data [$];
  int r1 [$];
  bit complete;
  forever begin
    wait (traffic_on);
    addresses.delete();
    for (int entry = 0; entry < 6; entry++)
      addresses.push_back(12'(hash32(32'(cycle + entry))));
    if (rst_sample_n && origin_known)
      read_words(addresses, earliest, data, r1, complete);

    // leave the port to the record checks for a while
    repeat (8) @(posedge clk_sample);
  end
end

// Records while resets come and go: each a candidate and the next trig_valid, one repeat allowed after rst_reg_n
int loose_next;
longint loose_last;

task automatic take_loose_record(bit repeat_allowed, output bit taken);
  logic [31:0] words [4];
  logic [31:0] status;
  longint index;
  int entry;
  taken = 0;
  reg_read_word(STATUS, status);
  if (!status[RECORD_VALID])
    return;
  for (int word = 0; word < 4; word++)
    reg_read_word(RECORD0 + 8'(word), words[word]);
  index = longint'({words[1][15:0], words[0]}) + 16 * longint'(origin);
  if (verbose)
    note($sformatf("record offered: %08h %08h %08h %08h", words[0], words[1], words[2], words[3]));
  entry = candidate_at(0, index);
  if (entry < 0 || expected_fraction[entry] != int'(words[1][21:16]) || expected_channel[entry] != int'(words[1][23:22]))
    fail($sformatf("record at sample %0d fraction %0d is no candidate", index, words[1][21:16]));
  if (repeat_allowed && index == loose_last) begin
    note("the popped record is offered again after rst_reg_n");
  end else begin
    if (loose_next >= trigger_seen.size() || trigger_seen[loose_next].index != index)
      fail($sformatf("record at sample %0d is not the next trig_valid", index));
    else
      loose_next++;
  end
  if (recording[0] && loose_next % 5 == 0) begin
    int positions [4];
    positions[0] = int'(words[2][10:0]);
    positions[1] = int'(words[2][26:16]);
    positions[2] = int'(words[3][10:0]);
    positions[3] = int'(words[3][26:16]);
    check_window(index, positions);
  end
  loose_last = index;
  if (verbose)
    note($sformatf("record at sample %0d, popped", index));
  reg_write_word(CONTROL, POP);
  pops_since_reset++;
  taken = 1;
endtask

task automatic next_loose_record(bit repeat_allowed);
  bit taken;
  for (int poll = 0; poll < 400; poll++) begin
    take_loose_record(repeat_allowed, taken);
    if (taken)
      return;
  end
  fail("no record came while armed");
endtask

task automatic drain_loose();
  bit taken;
  int quiet;
  quiet = 0;
  while (quiet < 30) begin
    take_loose_record(0, taken);
    quiet = taken ? 0 : quiet + 1;
  end
endtask

task automatic arm_loose(output bit armed);
  logic [31:0] status;
  if (registers[BANK_MAP] == 0 && registers[PRE] == 0)
    configure(0);
  derive_settings();
  loose_next = trigger_seen.size();
  loose_last = -1;
  reg_write_word(CONTROL, ARM);
  reg_read_word(STATUS, status);
  for (int attempt = 0; attempt < 60 && !status[ARMED]; attempt++)
    reg_read_word(STATUS, status);
  armed = status[ARMED];
  if (verbose)
    note($sformatf("arm: STATUS 0x%02h", status));
  if (!armed)
    fail($sformatf("arm not acknowledged, STATUS 0x%02h", status));
endtask

task automatic disarm_loose();
  logic [31:0] status;
  reg_read_word(STATUS, status);
  if (status[ARM_REQUESTED])
    reg_write_word(CONTROL, DISARM);
  for (int attempt = 0; attempt < 60 && (status[ACKNOWLEDGED] || status[ARMED]); attempt++)
    reg_read_word(STATUS, status);
  if (status[ACKNOWLEDGED] || status[ARMED] || status[ARM_REQUESTED])
    fail($sformatf("disarm not acknowledged, STATUS 0x%02h", status));
  drain_loose();
endtask

// State after a reset that met an acquisition or a transfer
task automatic check_after_reset(int kind, string what);
  logic [31:0] status;
  reg_idle(12);
  reg_read_word(STATUS, status);
  if (verbose)
    note($sformatf("%s, after %s: STATUS 0x%02h", what, kind_name(kind), status));
  if (kind == REG_KIND) begin
    if (status[ARM_REQUESTED] != status[ACKNOWLEDGED] || status[ARMED] != status[ACKNOWLEDGED] || status[ERROR]
        || status[REFUSED] || status[SAMPLE_RESET])
      fail($sformatf("%s, after rst_reg_n: STATUS 0x%02h", what, status));
    reg_expect(BANK_MAP, 0, 32'hFFFF_FFFF, {what, ", registers after rst_reg_n"});
    reg_expect(TRIGGER, 0, 32'hFFFF_FFFF, {what, ", registers after rst_reg_n"});
  end else begin
    if (status[6:0] != 0 && status[6:0] != 7'h04 && status[6:0] != 7'h0C)
      fail($sformatf("%s, after %s: STATUS 0x%02h, expected idle", what, kind_name(kind), status));
    if (kind == SAMPLE_KIND)
      reg_expect(PRE, registers[PRE], 32'hFFFF_FFFF, {what, ", registers kept through rst_sample_n"});
    else
      reg_expect(PRE, 0, 32'hFFFF_FFFF, {what, ", registers after both resets"});
  end
endtask

// A sample reset while read responses wait in the queue, none of which may come out after it
task automatic reset_with_queued_reads();
  logic [11:0] addresses [$];
  int earliest [$];
  logic [31:0] data [$];
  int r1 [$];
  bit complete;
  note("rst_sample_n with read responses held by rd_rsp_ready");
  read_stall = 1;
  for (int entry = 0; entry < 9; entry++)
    addresses.push_back(12'(hash32(32'(entry) ^ 32'h0DD5)));
  fork
    read_words(addresses, earliest, data, r1, complete);
  join_none
  wait_clocks(40);
  if (!rd_rsp_valid || rd_req_ready)
    fail($sformatf("9 held reads: rd_rsp_valid %0b, rd_req_ready %0b, expected 1 and 0", rd_rsp_valid, rd_req_ready));
  fork
    apply_reset(SAMPLE_KIND, 1);
    begin
      wait (!rst_sample_n);
      read_stall = 0;
    end
  join
  wait_clocks(20);
endtask

// A record offered and not read, with the pop toggle at the given value
task automatic wait_offered(int toggle);
  logic [31:0] status;
  for (int poll = 0; poll < 800; poll++) begin
    reg_read_word(STATUS, status);
    if (status[RECORD_VALID] && pops_since_reset % 2 == toggle)
      return;
    if (status[RECORD_VALID])
      next_loose_record(0);
  end
  fail("S3: no record offered");
endtask

// POP driven on the port directly, so that the clk_reg edge that takes it is known
task automatic pop_unread(output realtime taken);
  reg_lock.get(1);
  if ($realtime != reg_free_time)
    @(posedge clk_reg);
  reg_req <= #(DRIVE_DELAY) 1;
  reg_write <= #(DRIVE_DELAY) 1;
  reg_addr <= #(DRIVE_DELAY) CONTROL;
  reg_wdata <= #(DRIVE_DELAY) POP;
  @(posedge clk_reg);
  taken = $realtime;
  pops_since_reset++;
  fork
    begin
      @(posedge clk_reg or negedge rst_reg_n);
      reg_req <= #(DRIVE_DELAY) 0;
      reg_free_time = $realtime;
      reg_lock.put(1);
    end
  join_none
endtask

// The record at the register port, without popping it
task automatic read_offered(output longint index);
  logic [31:0] status;
  logic [31:0] low;
  logic [31:0] high;
  index = -1;
  for (int poll = 0; poll < 400; poll++) begin
    reg_read_word(STATUS, status);
    if (status[RECORD_VALID]) begin
      reg_read_word(RECORD0, low);
      reg_read_word(RECORD0 + 8'd1, high);
      index = longint'({high[15:0], low}) + 16 * longint'(origin);
      return;
    end
  end
  fail("S3: no record offered after rst_reg_n");
endtask

// An unread record popped, with rst_reg_n placed so that its indication reaches clk_sample clocks after the pop toggle.
// The toggle enters its synchronizer at the first clk_sample edge after the taking clk_reg edge, and the reset's
// indication at the first edge after the reset, so a reset in the middle of clock N after that edge puts the two
// N clocks apart.
task automatic pop_into_reg_reset(int clocks, int toggle);
  realtime taken;
  realtime entered;
  realtime asserted;
  longint index;
  int expected;
  string outcome;
  wait_offered(toggle);
  pop_unread(taken);
  @(posedge clk_sample);
  entered = $realtime;
  repeat (clocks - 1)
    @(posedge clk_sample);
  #(sample_period_ns / 2.0);
  asserted = $realtime;
  note($sformatf("S3: POP of the unread record at sample %0d taken at %0t ps, pop toggle %0d to %0d enters clk_sample at %0t ps, rst_reg_n at %0t ps: indication %0d clock(s) after the toggle",
                 trigger_seen[loose_next].index, taken, toggle, 1 - toggle, entered, asserted, clocks));
  if (entered - taken < 0.2)
    fail($sformatf("S3: the pop toggle changed %0.3f ns before a clk_sample edge, too close to place the reset", entered - taken));
  apply_reset(REG_KIND, 1);
  check_after_reset(REG_KIND, "S3");

  // one clock apart the pop is not taken and the record comes again, two apart it is taken
  expected = clocks == 1 ? loose_next : loose_next + 1;
  if (corrupt_case == "S3")
    expected = clocks == 1 ? loose_next + 1 : loose_next;
  read_offered(index);
  outcome = index == trigger_seen[loose_next].index ? "offered again"
            : loose_next + 1 < trigger_seen.size() && index == trigger_seen[loose_next + 1].index ? "popped, the next one offered"
            : "neither";
  note($sformatf("S3: after rst_reg_n the record at sample %0d is %s", trigger_seen[loose_next].index, outcome));
  if (expected >= trigger_seen.size() || index != trigger_seen[expected].index)
    fail($sformatf("S3: with the pop %0d clock(s) before the indication the record at sample %0d is %s",
                   clocks, trigger_seen[loose_next].index, outcome));
  loose_next = expected;
  next_loose_record(0);
endtask

// No record may reach the register side from a FIFO that a sample reset cleared
task automatic no_record_after_sample_reset();
  logic [31:0] status;
  bit wanted;
  wanted = corrupt_case == "S3";
  for (int poll = 0; poll < 30; poll++) begin
    reg_read_word(STATUS, status);
    if (status[RECORD_VALID] != wanted) begin
      fail($sformatf("S3: RECORD_VALID %0b at read %0d after the sample reset, STATUS 0x%02h", status[RECORD_VALID], poll,
                     status));
      return;
    end
  end
  note("S3: no record offered in the 60 clk_reg cycles after the sample reset");
endtask

// The next record offered as the pop arrives, with rst_sample_n placed so that its indication reaches clk_reg one
// clock after the offer toggle rises to 1.
// The sample side takes the pop three clocks after the toggle enters its synchronizer and offers the next complete
// record in the clock after. A STATUS read taken at the third clk_reg edge after the reset then shows the copy together
// with SAMPLE_RESET, which happens only if the toggle came one clock ahead.
task automatic offer_into_sample_reset();
  realtime taken;
  realtime first;
  realtime offered;
  realtime entered;
  realtime asserted;
  realtime read_at;
  logic [31:0] status;
  bit acknowledged;
  bit wanted;
  wait_offered(1);
  while (!(loose_next + 1 < trigger_seen.size() && trigger_seen[loose_next + 1].cycle + 24 < cycle))
    wait_clocks(8);
  pop_unread(taken);
  loose_next++;
  @(posedge clk_sample);
  first = $realtime;
  if (first - taken < 0.2)
    fail($sformatf("S3: the pop toggle changed %0.3f ns before a clk_sample edge, too close to place the offer", first - taken));
  repeat (4)
    @(posedge clk_sample);
  offered = $realtime;
  @(posedge clk_reg);
  entered = $realtime;
  reg_lock.get(1);
  #((reg_period_ns + reg_drift_ns) / 2.0);
  asserted = $realtime;
  note($sformatf("S3: offer toggle 0 to 1 for the record at sample %0d at %0t ps, enters clk_reg at %0t ps, rst_sample_n at %0t ps",
                 trigger_seen[loose_next].index, offered, entered, asserted));
  if (entered - offered < 0.2)
    fail($sformatf("S3: the offer toggle changed %0.3f ns before a clk_reg edge, too close to place the reset", entered - offered));
  fork
    apply_reset(SAMPLE_KIND, 1);
    begin
      repeat (2)
        @(posedge clk_reg);
      reg_req <= #(DRIVE_DELAY) 1;
      reg_write <= #(DRIVE_DELAY) 0;
      reg_addr <= #(DRIVE_DELAY) STATUS;
      reg_wdata <= #(DRIVE_DELAY) 0;
      @(posedge clk_reg);
      read_at = $realtime;
      #(DRIVE_DELAY);
      status = reg_rdata;
      acknowledged = reg_ack;
      @(posedge clk_reg);
      reg_req <= #(DRIVE_DELAY) 0;
      reg_free_time = $realtime;
      reg_lock.put(1);
    end
  join
  note($sformatf("S3: STATUS read taken at %0t ps gives 0x%02h", read_at, status));
  wanted = corrupt_case != "S3";
  if (!acknowledged || (status[RECORD_VALID] && status[SAMPLE_RESET]) != wanted)
    fail($sformatf("S3: STATUS 0x%02h (acknowledged %0b) does not show the copy with SAMPLE_RESET, so the offer toggle did not come one clock ahead",
                   status, acknowledged));
  check_after_reset(SAMPLE_KIND, "S3");
  no_record_after_sample_reset();
endtask

// A sample reset while the offer toggle is at 1 and its record unread
task automatic sample_reset_unread();
  wait_offered(0);
  note($sformatf("S3: rst_sample_n with the offer toggle at 1 and the record at sample %0d unread", trigger_seen[loose_next].index));
  apply_reset(SAMPLE_KIND, 1);
  check_after_reset(SAMPLE_KIND, "S3");
  no_record_after_sample_reset();
endtask

// The resets run
task automatic run_resets();
  bit armed;
  bit taken;
  logic [31:0] status;
  power_on_reset();
  reset_with_queued_reads();
  configure(0);
  derive_settings();
  wait_cycle(sessions[0].arm_cycle);

  // resets in mid-traffic
  for (int kind = 0; kind < 3; kind++) begin
    arm_loose(armed);
    traffic_on = 1;
    for (int count = 0; count < 4; count++) begin
      next_loose_record(0);
    end
    note({"mid-traffic ", kind_name(kind)});
    apply_reset(kind, 1);
    traffic_on = 0;
    check_after_reset(kind, "mid-traffic");
    if (kind == REG_KIND) begin
      // the acquisition goes on from its shadow copy
      refused_write_check("armed after rst_reg_n");
      for (int count = 0; count < 4; count++) begin
        next_loose_record(count == 0);
      end
      disarm_loose();
    end
  end

  // resets in each cycle of the arm handshake
  for (int kind = 0; kind < 3; kind++)
    for (int offset = 0; offset < 14; offset++) begin
      if (registers[BANK_MAP] == 0)
        configure(0);
      derive_settings();
      loose_next = trigger_seen.size();
      loose_last = -1;
      reg_write_word(CONTROL, ARM);
      wait_clocks(offset);
      #(0.9 + 0.37 * offset);
      apply_reset(kind, 1);
      check_after_reset(kind, $sformatf("arm handshake, offset %0d", offset));
      reg_read_word(STATUS, status);
      if (status[ARMED]) begin
        next_loose_record(0);
        disarm_loose();
      end
      drain_loose();
    end

  // resets in each cycle of the pop and the record copy that follows it
  for (int kind = 0; kind < 3; kind++)
    for (int offset = 0; offset < 12; offset++) begin
      reg_read_word(STATUS, status);
      if (!status[ARMED])
        arm_loose(armed);
      next_loose_record(0);
      reg_idle(offset);
      #(0.6 + 0.83 * offset);
      apply_reset(kind, 1);
      check_after_reset(kind, $sformatf("pop, offset %0d", offset));
      if (kind == REG_KIND) begin
        next_loose_record(1);
      end
    end
  reg_read_word(STATUS, status);
  if (status[ARMED])
    disarm_loose();

  // pop and offer toggles one clock ahead of the other side's reset indication
  arm_loose(armed);
  pop_into_reg_reset(1, 1);
  pop_into_reg_reset(1, 0);
  pop_into_reg_reset(2, 0);
  offer_into_sample_reset();
  arm_loose(armed);
  next_loose_record(0);
  note($sformatf("S3: first record after the sample reset is the new acquisition's, at sample %0d", loose_last));
  sample_reset_unread();

  // a last clean acquisition
  arm_loose(armed);
  for (int count = 0; count < 6; count++) begin
    next_loose_record(0);
  end
  disarm_loose();
endtask
