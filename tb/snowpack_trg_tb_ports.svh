// Register port, read port and trigger monitor

int error_count = 0;
bit verbose = $test$plusargs("verbose");

// S3, S4 or S5: that case's checks expect the wrong outcome
string corrupt_case = "";
bit origin_known = 0;
int origin = 0;
int sample_reset_cycle = 0;

function automatic void fail(string message);
  error_count++;
  if (error_count <= 60)
    $display("MISMATCH at %0t ps, cycle %0d: %s", $realtime, cycle, message);
endfunction

function automatic void note(string message);
  $display("[%0t ps, cycle %0d] %s", $realtime, cycle, message);
endfunction

// Register addresses and bits
localparam logic [7:0] ID = 8'h00;
localparam logic [7:0] CONTROL = 8'h01;
localparam logic [7:0] STATUS = 8'h02;
localparam logic [7:0] TRIGGER = 8'h03;
localparam logic [7:0] B_PARAM = 8'h04;
localparam logic [7:0] HOLDOFF = 8'h05;
localparam logic [7:0] BANK_MAP = 8'h06;
localparam logic [7:0] PRE = 8'h07;
localparam logic [7:0] POST = 8'h08;
localparam logic [7:0] RECORD0 = 8'h20;
localparam logic [31:0] ID_VALUE = 32'h54524731;
localparam logic [31:0] ARM = 1;
localparam logic [31:0] DISARM = 2;
localparam logic [31:0] CLEAR_ERROR = 4;
localparam logic [31:0] POP = 8;
localparam int ARM_REQUESTED = 0;
localparam int ARMED = 1;
localparam int REFUSED = 2;
localparam int ERROR = 3;
localparam int RECORD_VALID = 4;
localparam int SAMPLE_RESET = 5;
localparam int ACKNOWLEDGED = 6;

function automatic logic [31:0] write_mask(logic [7:0] address);
  if (address == TRIGGER)
    return 32'hF7;
  if (address == B_PARAM)
    return 32'hFFFF;
  if (address == HOLDOFF)
    return 32'hFF_FFFF;
  if (address == BANK_MAP)
    return 32'h3FF;
  if (address == PRE || address == POST)
    return 32'h7FF;
  if (address >= 8'h10 && address <= 8'h1F) begin
    if (address[1:0] == 2'd0 || address[1:0] == 2'd2)
      return 32'hFFFF_FFFF;
    if (address[1:0] == 2'd1)
      return 32'h37;
  end
  return 0;
endfunction

// Resets and quiet time
int reg_edge = 0;
int reg_quiet_from = 0;

always @(posedge clk_reg)
  reg_edge <= reg_edge + 1;

always @(negedge rst_reg_n)
  reg_quiet_from = 1 << 30;

always @(posedge rst_reg_n)
  reg_quiet_from = reg_edge + 40;

always @(negedge rst_sample_n) begin
  reg_quiet_from = 1 << 30;
end

always @(posedge rst_sample_n) begin
  reg_quiet_from = reg_edge + 40;
end

// Register port
semaphore reg_lock = new(1);
realtime reg_free_time = -1.0;
bit reg_ack_before = 0;
realtime last_pop_edge_time = 0.0;

int reg_reset_edge = 0;

always @(negedge rst_reg_n)
  reg_reset_edge = reg_edge;

always @(posedge clk_reg) begin
  if (reg_ack && !rst_reg_n && reg_edge > reg_reset_edge + 1)
    fail("reg_ack is high while rst_reg_n is low");
  if (reg_ack && !reg_req && rst_reg_n)
    fail($sformatf("reg_ack came with no request on the port (last address 0x%02h, write %0d, data 0x%08h)", reg_addr, reg_write, reg_wdata));
  if (reg_ack && reg_ack_before)
    fail("reg_ack stayed high for two cycles");
  reg_ack_before <= reg_ack;
end

// One process performs every access, so that callers stay small
bit job_write;
logic [7:0] job_address;
logic [31:0] job_data;
logic [31:0] job_answer;
bit job_answered;
int job_waited;
mailbox #(int) job_start = new();
mailbox #(int) job_finish = new();

initial forever begin
  int token;
  job_start.get(token);
  if ($realtime != reg_free_time)
    @(posedge clk_reg);
  reg_req <= #(DRIVE_DELAY) 1;
  reg_write <= #(DRIVE_DELAY) job_write;
  reg_addr <= #(DRIVE_DELAY) job_address;
  reg_wdata <= #(DRIVE_DELAY) job_data;
  job_answered = 0;
  job_answer = 0;
  job_waited = 0;
  forever begin
    @(posedge clk_reg or negedge rst_reg_n);
    if (!rst_reg_n)
      break;
    job_waited++;
    if (reg_ack) begin
      job_answered = 1;
      job_answer = reg_rdata;
      if (job_write && job_address == CONTROL && job_data[3])
        last_pop_edge_time = $realtime;
      break;
    end
    if (job_waited > 400) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", job_write ? "a write" : "a read", job_address));
      break;
    end
  end
  reg_req <= #(DRIVE_DELAY) 0;
  if (job_answered && job_write && job_answer != 0)
    fail($sformatf("reg_rdata 0x%08h with the write of 0x%02h, expected 0", job_answer, job_address));
  if (job_answered && reg_edge > reg_quiet_from && job_waited != 2)
    fail($sformatf("register access of 0x%02h took %0d cycles, expected 2", job_address, job_waited));
  reg_free_time = $realtime;
  job_finish.put(token);
end

task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] answer, output bit answered, output int waited);
  int token;
  reg_lock.get(1);
  job_write = write;
  job_address = address;
  job_data = data;
  job_start.put(1);
  job_finish.get(token);
  answer = job_answer;
  answered = job_answered;
  waited = job_waited;
  reg_lock.put(1);
endtask

task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
  logic [31:0] answer;
  bit answered;
  int waited;
  reg_access(1, address, data, answer, answered, waited);
  if (!answered && rst_reg_n)
    fail($sformatf("write of 0x%02h not answered", address));
endtask

task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
  bit answered;
  int waited;
  reg_access(0, address, 0, data, answered, waited);
  if (!answered && rst_reg_n)
    fail($sformatf("read of 0x%02h not answered", address));
endtask

task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
  logic [31:0] data;
  reg_read_word(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
endtask

task automatic reg_idle(int count);
  repeat (count) @(posedge clk_reg);
endtask

// Read port
typedef struct {
  logic [11:0] address;
  int earliest;
} read_request_t;

read_request_t read_queue [$];
int read_accept_cycle [$];
logic [11:0] read_accept_address [$];
logic [31:0] read_result [$];
logic [11:0] read_result_address [$];
int read_result_r1 [$];
int read_latency_max = 0;
int read_latency_count = 0;
bit read_backpressure = 0;
bit read_stall = 0;
bit read_clean = 1;
int read_generation = 0;
semaphore read_lock = new(1);

always @(posedge clk_sample) begin
  int latency;
  if (!rst_sample_n && rd_req_ready && cycle > sample_reset_cycle + 1)
    fail("rd_req_ready is high during the sample reset");
  if (!rst_sample_n && rd_rsp_valid && cycle > sample_reset_cycle + 1)
    fail("rd_rsp_valid is high during the sample reset");
  if (rd_req_valid && rd_req_ready && rst_sample_n) begin
    read_accept_cycle.push_back(cycle);
    read_accept_address.push_back(rd_req_addr);
    if (read_queue.size() != 0)
      void'(read_queue.pop_front());
  end
  if (rd_rsp_valid && rd_rsp_ready && rst_sample_n) begin
    if (read_accept_cycle.size() == 0) begin
      fail("a read response came with no request in flight");
    end else begin
      latency = cycle - read_accept_cycle[0];
      if (read_clean && latency != 5)
        fail($sformatf("read of 0x%03h answered after %0d clocks, expected 5", read_accept_address[0], latency));
      if (latency > read_latency_max)
        read_latency_max = latency;
      read_latency_count++;
      read_result.push_back(rd_rsp_data);
      read_result_address.push_back(read_accept_address[0]);
      read_result_r1.push_back(read_accept_cycle[0] + 1);
      void'(read_accept_cycle.pop_front());
      void'(read_accept_address.pop_front());
    end
  end
  if (read_backpressure || read_stall)
    read_clean = 0;
  else if (read_accept_cycle.size() == 0 && !rd_rsp_valid)
    read_clean = 1;
  if (read_queue.size() != 0 && read_queue[0].earliest <= cycle + 1 && rst_sample_n) begin
    rd_req_valid <= #(DRIVE_DELAY) 1;
    rd_req_addr <= #(DRIVE_DELAY) read_queue[0].address;
  end else begin
    rd_req_valid <= #(DRIVE_DELAY) 0;
  end
  rd_rsp_ready <= #(DRIVE_DELAY) read_stall ? 1'b0 : read_backpressure ? hash32(32'(cycle) ^ 32'h5EED) % 3 != 0 : 1'b1;
end

// Both resets act at once, with no clock edge needed.
// Only resets after the power-on one are judged, since a random start may leave no edge on a reset net then.
bit powered_up = 0;

always @(negedge rst_sample_n) begin
  #0.2;
  if (powered_up && !rst_sample_n && (rd_req_ready || rd_rsp_valid || trig_valid))
    fail($sformatf("0.2 ns into the sample reset: rd_req_ready %0b, rd_rsp_valid %0b, trig_valid %0b",
                   rd_req_ready, rd_rsp_valid, trig_valid));
end

always @(negedge rst_reg_n) begin
  #0.2;
  if (powered_up && !rst_reg_n && (reg_ack || reg_rdata != 0))
    fail($sformatf("0.2 ns into the register reset: reg_ack %0b, reg_rdata 0x%08h", reg_ack, reg_rdata));
end

// Drop reads in flight at a sample reset
always @(negedge rst_sample_n) begin
  read_queue.delete();
  read_accept_cycle.delete();
  read_accept_address.delete();
  rd_req_valid <= #(DRIVE_DELAY) 0;
  read_generation++;
end

logic [11:0] batch_address [$];
int batch_earliest [$];
logic [31:0] batch_data [$];
int batch_r1 [$];
bit batch_complete;
mailbox #(int) batch_start = new();
mailbox #(int) batch_finish = new();

initial forever begin
  int generation;
  int waited;
  int token;
  batch_start.get(token);
  if (verbose)
    note($sformatf("reads: %0d requested", batch_address.size()));
  read_result.delete();
  read_result_address.delete();
  read_result_r1.delete();
  generation = read_generation;
  foreach (batch_address[index]) begin
    read_request_t request;
    request.address = batch_address[index];
    request.earliest = batch_earliest.size() > index ? batch_earliest[index] : 0;
    read_queue.push_back(request);
  end
  waited = 0;
  while (read_result.size() < batch_address.size() && generation == read_generation && waited < 200 + 4 * batch_address.size()) begin
    @(posedge clk_sample);
    waited++;
  end
  batch_complete = read_result.size() == batch_address.size() && generation == read_generation;
  if (!batch_complete && generation == read_generation)
    fail($sformatf("only %0d of %0d reads answered", read_result.size(), batch_address.size()));
  batch_data = read_result;
  batch_r1 = read_result_r1;
  for (int index = 0; index < read_result_address.size() && index < batch_address.size(); index++)
    if (read_result_address[index] != batch_address[index])
      fail("read responses out of order");
  if (verbose)
    note($sformatf("reads: %0d answered", read_result.size()));
  batch_finish.put(token);
end

task automatic read_words(input logic [11:0] addresses [$], input int earliest [$], output logic [31:0] data [$],
                          output int r1 [$], output bit complete);
  int token;
  read_lock.get(1);
  batch_address = addresses;
  batch_earliest = earliest;
  batch_start.put(1);
  batch_finish.get(token);
  data = batch_data;
  r1 = batch_r1;
  complete = batch_complete;
  read_lock.put(1);
endtask

// Time origin: the edge at which rd_req_ready first rises after a sample reset
always @(negedge rst_sample_n) begin
  origin_known = 0;
  sample_reset_cycle = cycle;
end

always @(posedge clk_sample)
  if (!origin_known && rst_sample_n && rd_req_ready) begin
    origin = cycle - 1;
    origin_known = 1;
  end

// Trigger output
typedef struct {
  longint index;
  int fraction;
  int channel;
  int cycle;
} trigger_t;

trigger_t trigger_seen [$];

always @(posedge clk_sample) begin
  trigger_t seen;
  if (trig_valid && !rst_sample_n && cycle > sample_reset_cycle + 1)
    fail("trig_valid is high during the sample reset");
  if (trig_valid && rst_sample_n) begin
    if (!origin_known)
      fail("trig_valid before the time origin");
    seen.index = longint'(trig_time) + 16 * longint'(origin);
    seen.fraction = int'(trig_frac);
    seen.channel = int'(trig_channel);
    seen.cycle = cycle;
    trigger_seen.push_back(seen);
  end
end
