// Runs

// Sustained four-channel acquisition with reads, and its figures
task automatic workload_figures();
  real lowest;
  real rate;
  int words;
  int clocks;
  lowest = -1.0;
  if (session_arm < 0 || records_taken < 2) begin
    fail("the workload has too few records to measure its rate");
  end else begin
    clocks = last_record_cycle - session_arm;
    for (int channel = 0; channel < 4; channel++) begin
      if (!recording[channel])
        continue;
      words = valid_before[channel][last_record_cycle] - valid_before[channel][session_arm];
      rate = (decimation[channel] == 0 ? 16.0 : 8.0) * words * 1000.0 / (clocks * sample_period_ns);
      note($sformatf("channel %0d wrote %0d words in %0d armed clocks: %0.1f MS/s", channel, words, clocks, rate));
      if (lowest < 0.0 || rate < lowest)
        lowest = rate;
    end
  end
  $display("FIGURE record_msps %0.1f", lowest);
  $display("FIGURE read_latency_clocks %0d", read_latency_max);
  if (read_latency_count == 0)
    fail("the workload read nothing from the banks");
endtask

// Disarmed with samples streaming, for power
task automatic idle_tail();
  logic [31:0] status;
  int triggers;
  realtime start;
  wait_cycle(int'(run_parameter[0]));
  triggers = trigger_seen.size();
  start = $realtime;
  $display("FIGURE idle_start_ns %0.1f", start);
  while (cycle < int'(run_parameter[1])) begin
    reg_read_word(STATUS, status);
    if (status[ARMED] || status[ARM_REQUESTED] || status[RECORD_VALID])
      fail($sformatf("STATUS 0x%02h while idle", status));
    reg_idle(60);
  end
  $display("FIGURE idle_end_ns %0.1f", $realtime);
  if (trigger_seen.size() != triggers)
    fail("trig_valid while disarmed");
endtask

task automatic maps_check();
  if (collision_hits == 0)
    fail("no read met a write in one clock");
endtask

// Pops at every phase of the two clocks
task automatic pops_check();
  for (int bin = 0; bin < 8; bin++) begin
    note($sformatf("pops in phase bin %0d: %0d", bin, record_phase_bins[bin]));
    if (record_phase_bins[bin] == 0)
      fail($sformatf("no pop landed in clk_sample phase bin %0d", bin));
  end
endtask

// Registers, refusals, re-arm and single mode
task automatic check_registers();
  logic [7:0] writable [$];
  logic [7:0] unmapped [$];
  logic [31:0] status;
  note("register reset values, write masks and unmapped addresses");
  writable = '{TRIGGER, B_PARAM, HOLDOFF, BANK_MAP, PRE, POST, 8'h10, 8'h11, 8'h12, 8'h14, 8'h15, 8'h16, 8'h18, 8'h19,
               8'h1A, 8'h1C, 8'h1D, 8'h1E};
  unmapped = '{8'h09, 8'h0F, 8'h13, 8'h17, 8'h1B, 8'h1F, 8'h24, 8'h30, 8'h7F, 8'hFF};
  reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  reg_expect(STATUS, 0, 32'hFFFF_FFFF, "STATUS after reset");
  reg_expect(CONTROL, 0, 32'hFFFF_FFFF, "CONTROL");
  foreach (writable[entry])
    reg_expect(writable[entry], 0, 32'hFFFF_FFFF, "reset value");
  for (int word = 0; word < 4; word++)
    reg_expect(RECORD0 + 8'(word), 0, 32'hFFFF_FFFF, "record without RECORD_VALID");
  foreach (writable[entry]) begin
    reg_write_word(writable[entry], 32'hFFFF_FFFF);
    reg_expect(writable[entry], write_mask(writable[entry]), 32'hFFFF_FFFF, "all ones");
    reg_write_word(writable[entry], 32'h5A5A_A5A5 ^ 32'(entry));
    reg_expect(writable[entry], (32'h5A5A_A5A5 ^ 32'(entry)) & write_mask(writable[entry]), 32'hFFFF_FFFF, "pattern");
  end
  foreach (unmapped[entry]) begin
    reg_write_word(unmapped[entry], 32'hFFFF_FFFF);
    reg_expect(unmapped[entry], 0, 32'hFFFF_FFFF, "unmapped address");
  end
  foreach (writable[entry])
    reg_expect(writable[entry], (32'h5A5A_A5A5 ^ 32'(entry)) & write_mask(writable[entry]), 32'hFFFF_FFFF,
               "after unmapped writes");
  reg_write_word(ID, 0);
  reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  reg_write_word(STATUS, 32'hFF);
  reg_write_word(RECORD0, 32'hFFFF_FFFF);
  reg_expect(RECORD0, 0, 32'hFFFF_FFFF, "RECORD0 after a write");

  // control bits that do nothing here
  reg_write_word(CONTROL, POP);
  reg_write_word(CONTROL, DISARM);
  reg_write_word(CONTROL, ARM | DISARM);
  reg_idle(20);
  reg_read_word(STATUS, status);
  if (status[6:0] != 0)
    fail($sformatf("STATUS 0x%02h after POP, DISARM and ARM with DISARM while idle", status));
  foreach (writable[entry])
    reg_write_word(writable[entry], 0);
  forget_registers();
endtask
