// Snowpack-TRG top-level testbench
`timescale 1ns/1ps

module snowpack_trg_tb;

  logic clk_sample = 0;
  logic clk_reg = 0;
  logic rst_sample_n = 1;
  logic rst_reg_n = 1;
  logic [127:0] smp_data [4];
  logic [3:0] smp_valid = 0;
  logic rd_req_valid = 0;
  logic [11:0] rd_req_addr = 0;
  logic rd_rsp_ready = 1;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [10:0] scan_in = 0;
  wire trig_valid;
  wire [1:0] trig_channel;
  wire [47:0] trig_time;
  wire [5:0] trig_frac;
  wire rd_req_ready;
  wire rd_rsp_valid;
  wire [31:0] rd_rsp_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [10:0] scan_out;
  bit stream_on = 0;

  snowpack_trg dut (
    .clk_sample(clk_sample),
    .rst_sample_n(rst_sample_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .smp0_data(smp_data[0]),
    .smp0_valid(smp_valid[0]),
    .smp1_data(smp_data[1]),
    .smp1_valid(smp_valid[1]),
    .smp2_data(smp_data[2]),
    .smp2_valid(smp_valid[2]),
    .smp3_data(smp_data[3]),
    .smp3_valid(smp_valid[3]),
    .trig_valid(trig_valid),
    .trig_channel(trig_channel),
    .trig_time(trig_time),
    .trig_frac(trig_frac),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_addr(rd_req_addr),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_ready(rd_rsp_ready),
    .rd_rsp_data(rd_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real sample_period_ns = 12.5;
  real reg_period_ns = 20.0;
  real reg_phase_ns = 3.1;
  real reg_drift_ns = 0.0;

  initial begin
    int picoseconds;
    if ($value$plusargs("reg_phase_ps=%d", picoseconds))
      reg_phase_ns = picoseconds / 1000.0;
    if ($value$plusargs("reg_drift_ps=%d", picoseconds))
      reg_drift_ns = picoseconds / 1000.0;
    if (!$value$plusargs("period_ns=%f", sample_period_ns))
      sample_period_ns = 12.5;
  end

  initial begin
    #0.001;
    forever begin
      #(sample_period_ns / 2.0);
      clk_sample = ~clk_sample;
    end
  end

  initial begin
    #0.001;
    #(reg_phase_ns);
    forever begin
      #((reg_period_ns + reg_drift_ns) / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  `include "snowpack_trg_tb_stream.svh"
  `include "snowpack_trg_tb_ports.svh"
  `include "snowpack_trg_tb_records.svh"
  `include "snowpack_trg_tb_resets.svh"
  `include "snowpack_trg_tb_runs.svh"

  // Pick the run, load its case and go
  initial begin
    string test;
    int corrupt;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_case({"tests/cases/", test, ".hex"});
    load_sessions();
    if ($value$plusargs("corrupt_expected=%d", corrupt) && corrupt < expected_fraction.size()) begin
      expected_fraction[corrupt] = (expected_fraction[corrupt] + 1) % 64;
      note($sformatf("expected record %0d deliberately made wrong", corrupt));
    end
    if ($value$plusargs("corrupt_case=%s", corrupt_case))
      note({"the expectations of case ", corrupt_case, " deliberately made wrong"});
    forget_registers();
    start_stream();
    stream_on = 1;
    note($sformatf("run %s: %0d cycles, %0d sessions, clk_sample %0.3f ns, clk_reg %0.3f ns", test, run_cycles,
                   sessions.size(), sample_period_ns, reg_period_ns + reg_drift_ns));
    fork
      begin
        #((run_cycles + 6000) * sample_period_ns);
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none
    // Call each long task from one place, which keeps the compiled bench small
    if (test != "resets") begin
      power_on_reset();
      if (test == "control")
        check_registers();
      foreach (sessions[index]) begin
        if (index > 0 && (test == "workload" || test == "idle"))
          break;
        run_session(index);
      end
      if (held_copy)
        fail("S4: the kept record was never popped");
    end
    case (test)
      "workload": workload_figures();
      "idle": idle_tail();
      "maps": maps_check();
      "pops": pops_check();
      "resets": run_resets();
      "overflow", "control", "sequencer", "crossings", "qualifiers", "thresholds", "lanes": ;
      default: fail({"no run named ", test});
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
