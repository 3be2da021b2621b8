// Case file and sample streams

localparam int MAX_CYCLES = 65536;

// Inputs change this long after a clock edge, so that no gated clock inside can race them
localparam real DRIVE_DELAY = 1.0;
localparam int CASE_WORDS = 1 << 19;
localparam int MAX_POINTS = 8192;
localparam int MAX_SEGMENTS = 256;
localparam logic [63:0] CASE_MAGIC = 64'h534E4F5750414B31;

logic [63:0] case_data [0:CASE_WORDS-1];
int case_cursor;
int run_cycles;

// breakpoints and valid segments of each channel
longint point_index [4][MAX_POINTS];
int point_value [4][MAX_POINTS];
int point_noise [4][MAX_POINTS];
int point_count [4];
int segment_start [4][MAX_SEGMENTS];
int segment_mode [4][MAX_SEGMENTS];
logic [31:0] segment_parameter [4][MAX_SEGMENTS];
int segment_count [4];

// valid words: flags, running counts and the cycles of each channel's valid words
bit valid_flag [4][MAX_CYCLES];
int valid_before [4][MAX_CYCLES+1];
int valid_cycle [4][MAX_CYCLES];
logic [127:0] driven_word [4][MAX_CYCLES];

// run parameters of the case
longint run_parameter [16];

function automatic logic [63:0] next_token();
  logic [63:0] token;
  token = case_data[case_cursor];
  case_cursor++;
  return token;
endfunction

function automatic logic [31:0] hash32(logic [31:0] value);
  value = value ^ (value >> 16);
  value = value * 32'h7FEB352D;
  value = value ^ (value >> 15);
  value = value * 32'h846CA68B;
  value = value ^ (value >> 16);
  return value;
endfunction

function automatic longint floor_divide(longint numerator, longint denominator);
  longint quotient;
  quotient = numerator / denominator;
  if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
    quotient = quotient - 1;
  return quotient;
endfunction

function automatic int sample_at(int channel, longint index);
  int low;
  int high;
  int middle;
  longint value;
  int noise;
  if (index < point_index[channel][0])
    return point_value[channel][0];
  low = 0;
  high = point_count[channel] - 1;
  while (low < high) begin
    middle = (low + high + 1) / 2;
    if (point_index[channel][middle] <= index)
      low = middle;
    else
      high = middle - 1;
  end
  value = point_value[channel][low];
  if (low + 1 < point_count[channel])
    value = value + floor_divide((point_value[channel][low+1] - value) * (index - point_index[channel][low]),
                                 point_index[channel][low+1] - point_index[channel][low]);
  noise = point_noise[channel][low];
  if (noise != 0)
    value = value + longint'(hash32(32'(index) + 32'(channel) * 32'h9E3779B9) % (2 * noise + 1)) - noise;
  if (value < 0)
    value = 0;
  if (value > 255)
    value = 255;
  return int'(value);
endfunction

function automatic logic [127:0] samples_word(int channel, int cycle);
  logic [127:0] word;
  for (int lane = 0; lane < 16; lane++)
    word[8*lane +: 8] = 8'(sample_at(channel, 16 * longint'(cycle) + lane));
  return word;
endfunction

function automatic logic [127:0] filler_word(int channel, int cycle);
  logic [127:0] word;
  for (int lane = 0; lane < 16; lane++)
    word[8*lane +: 8] = 8'(hash32((32'(cycle) * 16 + 32'(lane)) ^ 32'hDEADBEEF ^ (32'(channel) << 28)));
  return word;
endfunction

// Load the case and lay out the valid words
task automatic load_case(string path);
  logic [63:0] token;
  int count;
  for (int index = 0; index < CASE_WORDS; index++)
    case_data[index] = 64'hFFFF_FFFF_FFFF_FFFF;
  $readmemh(path, case_data);
  case_cursor = 0;
  if (next_token() != CASE_MAGIC)
    $fatal(1, "BENCH FAIL case file %s is missing or has no header", path);
  run_cycles = int'(next_token());
  if (run_cycles > MAX_CYCLES - 64)
    $fatal(1, "BENCH FAIL case %s runs %0d cycles, over the bench's %0d", path, run_cycles, MAX_CYCLES - 64);
  count = int'(next_token());
  for (int index = 0; index < 16; index++)
    run_parameter[index] = 0;
  for (int index = 0; index < count; index++)
    run_parameter[index] = longint'(next_token());
  for (int channel = 0; channel < 4; channel++) begin
    point_count[channel] = int'(next_token());
    if (point_count[channel] > MAX_POINTS || point_count[channel] == 0)
      $fatal(1, "BENCH FAIL channel %0d has %0d breakpoints", channel, point_count[channel]);
    for (int index = 0; index < point_count[channel]; index++) begin
      token = next_token();
      point_index[channel][index] = longint'(token[47:0]);
      point_value[channel][index] = int'(token[55:48]);
      point_noise[channel][index] = int'(token[63:56]);
    end
  end
  for (int channel = 0; channel < 4; channel++) begin
    segment_count[channel] = int'(next_token());
    if (segment_count[channel] > MAX_SEGMENTS || segment_count[channel] == 0)
      $fatal(1, "BENCH FAIL channel %0d has %0d valid segments", channel, segment_count[channel]);
    for (int index = 0; index < segment_count[channel]; index++) begin
      token = next_token();
      segment_start[channel][index] = int'(token[23:0]);
      segment_mode[channel][index] = int'(token[31:24]);
      segment_parameter[channel][index] = token[63:32];
    end
  end

  // count valid words ahead of time
  for (int channel = 0; channel < 4; channel++) begin
    int segment;
    logic [31:0] parameter_bits;
    count = 0;
    segment = 0;
    valid_before[channel][0] = 0;
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      while (segment + 1 < segment_count[channel] && segment_start[channel][segment+1] <= cycle)
        segment++;
      parameter_bits = segment_parameter[channel][segment];
      case (segment_mode[channel][segment])
        0: valid_flag[channel][cycle] = 1;
        1: valid_flag[channel][cycle] = 0;
        2: valid_flag[channel][cycle] = (hash32(32'(cycle) ^ (32'(channel) << 24) ^ 32'h01234567) & 32'hFF) >= parameter_bits;
        default: valid_flag[channel][cycle] = !parameter_bits[(cycle - segment_start[channel][segment]) % 32];
      endcase
      if (cycle >= run_cycles)
        valid_flag[channel][cycle] = 1;
      if (valid_flag[channel][cycle]) begin
        valid_cycle[channel][count] = cycle;
        count++;
      end
      valid_before[channel][cycle+1] = count;
    end
  end
endtask

// Drive the sample pins, one word a clock
int cycle = 0;

function automatic logic [127:0] pins_word(int channel, int at);
  if (valid_flag[channel][at])
    return samples_word(channel, at);
  return filler_word(channel, at);
endfunction

task automatic start_stream();
  for (int channel = 0; channel < 4; channel++) begin
    driven_word[channel][0] = pins_word(channel, 0);
    smp_data[channel] = driven_word[channel][0];
    smp_valid[channel] = valid_flag[channel][0];
  end
endtask

always @(posedge clk_sample) begin
  logic [127:0] next_data [4];
  logic [3:0] next_valid;
  if (stream_on) begin
    for (int channel = 0; channel < 4; channel++) begin
      driven_word[channel][cycle+1] = pins_word(channel, cycle + 1);
      next_data[channel] = driven_word[channel][cycle+1];
      next_valid[channel] = valid_flag[channel][cycle+1];
    end
    smp_data <= #(DRIVE_DELAY) next_data;
    smp_valid <= #(DRIVE_DELAY) next_valid;
    cycle <= cycle + 1;
  end
end

// The record word of a cycle's samples, known for any cycle up to the stream's end
function automatic logic [127:0] word_of(int channel, int at);
  if (at <= cycle)
    return driven_word[channel][at];
  return samples_word(channel, at);
endfunction

task automatic wait_cycle(int target);
  while (cycle < target)
    @(posedge clk_sample);
endtask

task automatic wait_clocks(int count);
  repeat (count) @(posedge clk_sample);
endtask
