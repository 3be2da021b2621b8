// Sessions, records and bank contents

localparam int EXPECT_REFUSED = 1;
localparam int PROPERTY = 2;
localparam int WINDOW = 4;
localparam int SINGLE = 8;
localparam int WRITE_WHILE_ARMED = 16;
localparam int BACKPRESSURE = 32;
localparam int EXPECT_DROPS = 64;
localparam int COLLISIONS = 128;
localparam int EXACT_DROPS = 256;
localparam int REG_RESET_IN_RECORD = 1;
localparam int SAMPLE_RESET_IN_RECORD = 2;
localparam int KEEP_OVER_REARM = 3;
localparam int FIRST_WORD_IN_BAND = 4;

typedef struct {
  int flags;
  int arm_cycle;
  int disarm_cycle;
  int end_cycle;
  int arm_window;
  int pop_hold;
  int random_reads;
  int action;
  int action_record;
  int config_first;
  int config_count;
  int expected_first;
  int expected_count;
} session_t;

session_t sessions [$];
logic [7:0] config_address [$];
logic [31:0] config_data [$];
longint expected_index [$];
int expected_fraction [$];
int expected_channel [$];
int expected_drops [$];
bit expected_optional [$];

task automatic load_sessions();
  int count;
  logic [63:0] token;
  count = int'(next_token());
  for (int index = 0; index < count; index++) begin
    session_t session;
    session.flags = int'(next_token());
    session.arm_cycle = int'(next_token());
    session.disarm_cycle = int'(next_token());
    session.end_cycle = int'(next_token());
    session.arm_window = int'(next_token());
    session.pop_hold = int'(next_token());
    session.random_reads = int'(next_token());
    session.action = int'(next_token());
    session.action_record = int'(next_token());
    session.config_first = config_address.size();
    session.config_count = int'(next_token());
    for (int entry = 0; entry < session.config_count; entry++) begin
      token = next_token();
      config_address.push_back(token[39:32]);
      config_data.push_back(token[31:0]);
    end
    session.expected_first = expected_index.size();
    session.expected_count = int'(next_token());
    for (int entry = 0; entry < session.expected_count; entry++) begin
      expected_index.push_back(longint'(next_token()));
      token = next_token();
      expected_fraction.push_back(int'(token[7:0]));
      expected_channel.push_back(int'(token[15:8]));
      expected_drops.push_back(int'(token[23:16]));
      expected_optional.push_back(token[32]);
    end
    sessions.push_back(session);
  end
  if (next_token() != CASE_MAGIC)
    $fatal(1, "BENCH FAIL case file does not end where expected");
endtask

// Settings as the registers hold them
logic [31:0] registers [0:255];
int group_size;
int group_channel [4];
int group_of [4];
bit recording [4];
int decimation [4];
int ring [4];
int pre_words;
int post_words;

task automatic forget_registers();
  for (int address = 0; address < 256; address++)
    registers[address] = 0;
endtask

function automatic void derive_settings();
  logic [31:0] map;
  map = registers[BANK_MAP];
  group_size = map[1:0] == 0 ? 1 : map[1:0] == 1 ? 2 : 4;
  for (int channel = 0; channel < 4; channel++) begin
    recording[channel] = 0;
    group_of[channel] = -1;
    decimation[channel] = int'(registers[8'h11 + 4 * channel][5:4]);
  end
  for (int group = 0; group < 4; group++) begin
    group_channel[group] = int'(map[2 + 2 * group +: 2]);
    if (group < 4 / group_size) begin
      recording[group_channel[group]] = 1;
      group_of[group_channel[group]] = group;
    end
  end
  for (int channel = 0; channel < 4; channel++)
    ring[channel] = 512 * group_size / (decimation[channel] == 0 ? 2 : 1);
  pre_words = int'(registers[PRE]);
  post_words = int'(registers[POST]);
endfunction

function automatic int slices(int channel);
  return decimation[channel] == 0 ? 4 : 2;
endfunction

function automatic logic [11:0] slice_address(int channel, int position, int slice);
  int per_word;
  int slots;
  int pair;
  int bank;
  int row;
  per_word = decimation[channel] == 0 ? 2 : 1;
  slots = group_size / per_word;
  row = position / slots;
  pair = group_of[channel] * group_size + (position % slots) * per_word + slice / 2;
  bank = 2 * pair + slice % 2;
  return {3'(bank), 9'(row)};
endfunction

function automatic logic [127:0] decimate(logic [127:0] samples, int mode);
  logic [127:0] word;
  logic [7:0] low;
  logic [7:0] high;
  word = 0;
  if (mode == 0)
    return samples;
  if (mode == 1) begin
    for (int index = 0; index < 8; index++)
      word[8*index +: 8] = samples[16*index +: 8];
    return word;
  end
  for (int group = 0; group < 4; group++) begin
    low = 8'hFF;
    high = 8'h00;
    for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
      if (samples[8*lane +: 8] < low)
        low = samples[8*lane +: 8];
      if (samples[8*lane +: 8] > high)
        high = samples[8*lane +: 8];
    end
    word[16*group +: 8] = low;
    word[16*group + 8 +: 8] = high;
  end
  return word;
endfunction

function automatic logic [31:0] slice_of(int channel, int at, int slice);
  logic [127:0] word;
  word = decimate(word_of(channel, at), decimation[channel]);
  return word[32*slice +: 32];
endfunction

// Bank contents of an exact session: the latest write to a word, or nothing known
int session_arm = -1;
int session_write_end = 1 << 30;

function automatic bit shadow_word(logic [11:0] address, int r1, output logic [31:0] value);
  int bank;
  int pair;
  int group;
  int channel;
  int per_word;
  int slots;
  int offset;
  int position;
  int base;
  int written;
  int word;
  int last;
  bank = int'(address[11:9]);
  pair = bank / 2;
  group = pair / group_size;
  value = 0;
  if (session_arm < 0 || group >= 4 / group_size)
    return 0;
  channel = group_channel[group];
  per_word = decimation[channel] == 0 ? 2 : 1;
  slots = group_size / per_word;
  offset = pair - group * group_size;
  position = int'(address[8:0]) * slots + offset / per_word;
  base = valid_before[channel][session_arm];
  last = r1 - 9 + 1;
  if (last > session_write_end)
    last = session_write_end;
  if (last < session_arm)
    return 0;
  written = valid_before[channel][last] - base;
  if (written <= position)
    return 0;
  word = position + ring[channel] * ((written - 1 - position) / ring[channel]);
  value = slice_of(channel, valid_cycle[channel][base + word], 2 * (offset % per_word) + bank % 2);
  return 1;
endfunction

// Session state
int current_session;
int expected_cursor;
int records_taken = 0;
int trigger_first;
longint last_record_index;
int last_record_cycle;
int collision_hits = 0;
int drops_seen = 0;
int record_phase_bins [8] = '{default: 0};
logic [31:0] expect_next_word0;
bit expect_next_word0_known;
bit session_aborted;

// A record copy kept unpopped into the next session
bit held_copy = 0;
logic [31:0] held_words [4];
longint held_index;
logic [31:0] held_map;

function automatic int candidate_at(int session_index, longint index);
  int low;
  int high;
  int middle;
  low = sessions[session_index].expected_first;
  high = low + sessions[session_index].expected_count - 1;
  while (low <= high) begin
    middle = (low + high) / 2;
    if (expected_index[middle] == index)
      return middle;
    if (expected_index[middle] < index)
      low = middle + 1;
    else
      high = middle - 1;
  end
  return -1;
endfunction

function automatic int candidates_between(int session_index, longint low_index, longint high_index);
  int count;
  count = 0;
  for (int entry = sessions[session_index].expected_first;
       entry < sessions[session_index].expected_first + sessions[session_index].expected_count; entry++)
    if (expected_index[entry] > low_index && expected_index[entry] < high_index)
      count++;
  return count;
endfunction

// Read every word of a record's window in each recording channel
task automatic check_window(longint index, int positions [4]);
  logic [11:0] addresses [$];
  int earliest [$];
  logic [31:0] expected [$];
  logic [31:0] data [$];
  int r1 [$];
  int clock;
  int first;
  int at;
  int position;
  bit complete;
  clock = int'(index >> 4);
  for (int channel = 0; channel < 4; channel++) begin
    if (!recording[channel])
      continue;
    first = valid_before[channel][clock] - pre_words;
    if (first < 0) begin
      fail($sformatf("record at %0d has a window before the first word of channel %0d", index, channel));
      continue;
    end
    for (int offset = 0; offset <= pre_words + post_words; offset++) begin
      at = valid_cycle[channel][first + offset];
      if (at >= cycle) begin
        fail($sformatf("record at %0d is offered before channel %0d wrote its window (word of cycle %0d)", index, channel, at));
        break;
      end
      position = (positions[channel] - pre_words + offset + ring[channel]) % ring[channel];
      for (int slice = 0; slice < slices(channel); slice++) begin
        addresses.push_back(slice_address(channel, position, slice));
        expected.push_back(slice_of(channel, at, slice));
      end
    end
  end
  if (verbose)
    note($sformatf("window of record at %0d: %0d reads", index, addresses.size()));
  read_words(addresses, earliest, data, r1, complete);
  if (!complete)
    return;
  begin
    int shown;
    shown = 0;
    foreach (addresses[entry])
      if (data[entry] !== expected[entry]) begin
        if (shown < 4)
          fail($sformatf("window of record at %0d: bank %0d row %0d reads 0x%08h, expected 0x%08h",
                         index, addresses[entry][11:9], addresses[entry][8:0], data[entry], expected[entry]));
        shown++;
      end
    if (shown > 4)
      fail($sformatf("window of record at %0d: %0d words differ in all", index, shown));
  end
endtask

// Reads anywhere in the banks, and reads that meet a write in one clock
task automatic check_random_reads(int count, bit collisions);
  logic [11:0] addresses [$];
  int earliest [$];
  logic [31:0] data [$];
  int r1 [$];
  logic [31:0] value;
  bit complete;
  for (int entry = 0; entry < count; entry++)
    addresses.push_back(12'(hash32(32'(cycle * 7 + entry) ^ 32'hBA5E)));
  for (int bank = 0; bank < 8; bank++)
    addresses.push_back({3'(bank), 9'(hash32(32'(cycle + bank)) % 512)});
  read_words(addresses, earliest, data, r1, complete);
  if (!complete)
    return;
  foreach (addresses[entry])
    if (shadow_word(addresses[entry], r1[entry], value) && data[entry] !== value)
      fail($sformatf("bank %0d row %0d reads 0x%08h at clock %0d, expected 0x%08h",
                     addresses[entry][11:9], addresses[entry][8:0], data[entry], r1[entry], value));
  if (!collisions)
    return;

  // read one word in the clocks before, of and after its write
  begin
    int channel;
    int target;
    int position;
    logic [11:0] address;
    channel = -1;
    for (int step = 0; step < 4 && channel < 0; step++)
      if (recording[(step + records_taken) % 4])
        channel = (step + records_taken) % 4;
    target = cycle + 24;
    while (!valid_flag[channel][target])
      target++;
    position = (valid_before[channel][target] - valid_before[channel][session_arm]) % ring[channel];
    address = slice_address(channel, position, records_taken % slices(channel));
    addresses.delete();
    earliest.delete();
    for (int step = 0; step < 3; step++) begin
      addresses.push_back(address);
      earliest.push_back(target + 7 + step);
    end
    read_words(addresses, earliest, data, r1, complete);
    if (!complete)
      return;
    foreach (addresses[entry]) begin
      if (r1[entry] == target + 9)
        collision_hits++;
      if (shadow_word(address, r1[entry], value) && data[entry] !== value)
        fail($sformatf("bank %0d row %0d read at clock %0d around its write at %0d: 0x%08h, expected 0x%08h",
                       address[11:9], address[8:0], r1[entry], target + 9, data[entry], value));
    end
  end
endtask

// One record: read, compare, read its window, pop
task automatic take_record();
  session_t session;
  logic [31:0] words [4];
  logic [31:0] again [4];
  logic [47:0] stamp;
  longint index;
  int fraction;
  int channel;
  int drops;
  int positions [4];
  int clock;
  int entry;
  session = sessions[current_session];
  for (int word = 0; word < 4; word++) begin
    reg_read_word(RECORD0 + 8'(word), words[word]);

    // reset a domain between the reads of one record
    if (word == 1 && records_taken == session.action_record && session.action == REG_RESET_IN_RECORD) begin
      logic [31:0] status;
      note("rst_reg_n between the reads of one record");
      apply_reset(REG_KIND, 0);
      forget_registers();
      wait_status_bit(RECORD_VALID, 1, 200, "RECORD_VALID after rst_reg_n");
      for (int repeat_word = 0; repeat_word < 4; repeat_word++)
        reg_read_word(RECORD0 + 8'(repeat_word), again[repeat_word]);
      if (again[0] !== words[0] || again[1] !== words[1])
        fail($sformatf("after rst_reg_n the record reads %08h %08h, before it %08h %08h", again[0], again[1], words[0], words[1]));
      words = again;
      break;
    end
    if (word == 1 && records_taken == session.action_record && session.action == SAMPLE_RESET_IN_RECORD) begin
      note("rst_sample_n between the reads of one record");
      apply_reset(SAMPLE_KIND, 0);
      session_aborted = 1;
      return;
    end
  end
  if (expect_next_word0_known && words[0] !== expect_next_word0)
    fail($sformatf("RECORD0 read 0x%08h right after the pop, then 0x%08h", expect_next_word0, words[0]));
  expect_next_word0_known = 0;

  // decode
  stamp = {words[1][15:0], words[0]};
  fraction = int'(words[1][21:16]);
  channel = int'(words[1][23:22]);
  drops = int'(words[1][31:24]);
  positions[0] = int'(words[2][10:0]);
  positions[1] = int'(words[2][26:16]);
  positions[2] = int'(words[3][10:0]);
  positions[3] = int'(words[3][26:16]);
  if (words[2][15:11] != 0 || words[2][31:27] != 0 || words[3][15:11] != 0 || words[3][31:27] != 0)
    fail($sformatf("unused record bits set: %08h %08h", words[2], words[3]));
  if (!origin_known)
    fail("a record before the time origin");
  index = longint'(stamp) + 16 * longint'(origin);
  clock = int'(index >> 4);
  drops_seen += drops;
  if (verbose)
    note($sformatf("record %0d: sample %0d (clock %0d lane %0d) fraction %0d channel %0d drops %0d positions %0d %0d %0d %0d",
                   records_taken, index, clock, index % 16, fraction, channel, drops, positions[0], positions[1],
                   positions[2], positions[3]));

  // compare with the expected records
  if (session.flags & PROPERTY) begin
    entry = candidate_at(current_session, index);
    if (entry < 0)
      fail($sformatf("record at sample %0d (time %0d) is no candidate trigger", index, stamp));
    else if (expected_fraction[entry] != fraction || expected_channel[entry] != channel)
      fail($sformatf("record at %0d: fraction %0d channel %0d, expected %0d %0d", index, fraction, channel,
                     expected_fraction[entry], expected_channel[entry]));
    if (records_taken > 0 && index <= last_record_index)
      fail($sformatf("record at %0d is not after the previous one at %0d", index, last_record_index));
    if (records_taken > 0 && drops > candidates_between(current_session, last_record_index, index))
      fail($sformatf("record at %0d counts %0d drops, with only %0d candidates since the previous record", index, drops,
                     candidates_between(current_session, last_record_index, index)));

    // with the writer never stopped, every candidate between two records was a dropped trigger
    if ((session.flags & EXACT_DROPS) && records_taken > 0
        && drops != candidates_between(current_session, last_record_index, index))
      fail($sformatf("record at %0d counts %0d drops, expected %0d", index, drops,
                     candidates_between(current_session, last_record_index, index)));
  end else begin
    while (expected_cursor < session.expected_count && expected_optional[session.expected_first + expected_cursor]
           && expected_index[session.expected_first + expected_cursor] != index)
      expected_cursor++;
    if (expected_cursor >= session.expected_count) begin
      fail($sformatf("unexpected record at sample %0d (time %0d), fraction %0d, channel %0d", index, stamp, fraction, channel));
    end else begin
      entry = session.expected_first + expected_cursor;
      if (expected_index[entry] != index || expected_fraction[entry] != fraction || expected_channel[entry] != channel
          || expected_drops[entry] != drops)
        fail($sformatf("record %0d: sample %0d fraction %0d channel %0d drops %0d, expected %0d %0d %0d %0d", records_taken,
                       index, fraction, channel, drops, expected_index[entry], expected_fraction[entry],
                       expected_channel[entry], expected_drops[entry]));
      expected_cursor++;
    end
  end

  // positions
  for (int other = 0; other < 4; other++)
    if (!recording[other] && positions[other] != 0)
      fail($sformatf("channel %0d records nothing but has position %0d", other, positions[other]));
    else if (recording[other] && positions[other] >= ring[other])
      fail($sformatf("channel %0d position %0d is outside its ring of %0d", other, positions[other], ring[other]));
  if (!(session.flags & PROPERTY)) begin
    if (session_arm < 0) begin
      for (int start = session.arm_cycle; start <= session.arm_cycle + session.arm_window && session_arm < 0; start++) begin
        bit match;
        match = 1;
        for (int other = 0; other < 4; other++)
          if (recording[other] && (valid_before[other][clock] - valid_before[other][start]) % ring[other] != positions[other])
            match = 0;
        if (match)
          session_arm = start;
      end
      if (session_arm < 0) begin
        fail($sformatf("positions %0d %0d %0d %0d of the first record fit no arm in cycles %0d to %0d", positions[0],
                       positions[1], positions[2], positions[3], session.arm_cycle, session.arm_cycle + session.arm_window));
      end else begin
        note($sformatf("first record: armed words start at cycle %0d", session_arm));
        if (session.action == FIRST_WORD_IN_BAND)
          check_first_word(session);
      end
    end else begin
      for (int other = 0; other < 4; other++)
        if (recording[other] && (valid_before[other][clock] - valid_before[other][session_arm]) % ring[other] != positions[other])
          fail($sformatf("record at %0d: channel %0d position %0d, expected %0d", index, other, positions[other],
                         (valid_before[other][clock] - valid_before[other][session_arm]) % ring[other]));
    end
  end

  // the trigger output announced it first
  if (trigger_first + records_taken >= trigger_seen.size())
    fail($sformatf("record at %0d came without trig_valid", index));
  else if (trigger_seen[trigger_first + records_taken].index != index
           || trigger_seen[trigger_first + records_taken].fraction != fraction
           || trigger_seen[trigger_first + records_taken].channel != channel)
    fail($sformatf("record at %0d differs from trig_valid number %0d (time %0d fraction %0d channel %0d)", index,
                   records_taken, trigger_seen[trigger_first + records_taken].index,
                   trigger_seen[trigger_first + records_taken].fraction, trigger_seen[trigger_first + records_taken].channel));

  last_record_index = index;
  last_record_cycle = clock;
  records_taken++;

  // window and bank reads
  if (session.flags & WINDOW)
    check_window(index, positions);
  if (session.random_reads > 0 && session_arm >= 0 && cycle + 400 < session.disarm_cycle)
    check_random_reads(session.random_reads, (session.flags & COLLISIONS) != 0);

  // keep the record for the next session to pop
  if (session.action == KEEP_OVER_REARM) begin
    held_words = words;
    held_index = index;
    held_map = registers[BANK_MAP];
    held_copy = 1;
    note($sformatf("S4: single-mode record at sample %0d left unpopped for the next arm", index));
    return;
  end

  // pop, then read at once
  if (session.pop_hold > 0)
    reg_idle(session.pop_hold);
  pop_record();
endtask

// Lowest and highest sample of a word
function automatic void lane_range(logic [127:0] word, output int low, output int high);
  low = 255;
  high = 0;
  for (int lane = 0; lane < 16; lane++) begin
    if (int'(word[8*lane +: 8]) < low)
      low = int'(word[8*lane +: 8]);
    if (int'(word[8*lane +: 8]) > high)
      high = int'(word[8*lane +: 8]);
  end
endfunction

// The first valid word after arm lies in the A channel's band, and lane 0 against the level gives A's state
function automatic void check_first_word(session_t session);
  int channel;
  int level;
  int lower;
  int upper;
  int at;
  int earlier;
  int low;
  int high;
  int state;
  int wanted;
  string side;
  string wanted_side;
  logic [127:0] word;
  channel = int'(registers[TRIGGER][5:4]);
  level = int'(registers[8'h10 + 4 * channel][7:0]);
  lower = level - int'(registers[8'h10 + 4 * channel][15:8]);
  upper = level + int'(registers[8'h10 + 4 * channel][15:8]);
  wanted = session.action_record;
  if (corrupt_case == "S5")
    wanted = 1 - wanted;
  at = session_arm;
  while (!valid_flag[channel][at])
    at++;
  word = word_of(channel, at);
  lane_range(word, low, high);
  state = int'(word[7:0]) >= level;
  note($sformatf("S5: first valid word after arm at cycle %0d (first armed clock %0d), lanes %0d to %0d in the band %0d to %0d, lane 0 at %0d against the level %0d, so A starts at %0d",
                 at, session_arm, low, high, lower, upper, word[7:0], level, state));
  if (low < lower || high > upper)
    fail($sformatf("S5: the first valid word after arm (cycle %0d) leaves the band", at));
  if (state != wanted)
    fail($sformatf("S5: lane 0 of the first valid word gives A %0d, the case needs %0d", state, wanted));

  // the last valid word before it that was not in the band
  earlier = at - 1;
  while (earlier > 0) begin
    if (valid_flag[channel][earlier]) begin
      lane_range(word_of(channel, earlier), low, high);
      if (low < lower || high > upper)
        break;
    end
    earlier--;
  end
  side = low > upper ? "above" : high < lower ? "below" : "across";
  wanted_side = wanted ? "below" : "above";
  note($sformatf("S5: before it the channel's last valid word outside the band is at cycle %0d, %0d clocks before the first armed clock, %s the band",
                 earlier, session_arm - earlier, side));
  if (side != wanted_side)
    fail($sformatf("S5: the word at cycle %0d lies %s the band, the case needs it %s", earlier, side, wanted_side));
endfunction

// Hold the old copy until the new acquisition's first record is complete behind it, then read and pop it
task automatic release_held_copy(int session_index);
  session_t session;
  logic [31:0] status;
  logic [31:0] words [4];
  logic [31:0] expected [4];
  longint index;
  int clock;
  int ready;
  int last;
  bit same;
  session = sessions[session_index];
  note($sformatf("S4: armed with BANK_MAP 0x%03h while the copy of sample %0d, taken with BANK_MAP 0x%03h, is unpopped",
                 registers[BANK_MAP], held_index, held_map));
  while (trigger_seen.size() <= trigger_first && cycle < session.end_cycle)
    wait_clocks(16);
  ready = cycle;
  if (trigger_seen.size() <= trigger_first) begin
    fail("S4: the new acquisition gave no record to wait behind the old copy");
  end else begin
    // complete once every recording channel has written POST words after the trigger's word
    index = trigger_seen[trigger_first].index;
    clock = int'(index >> 4);
    ready = trigger_seen[trigger_first].cycle;
    for (int channel = 0; channel < 4; channel++)
      if (recording[channel]) begin
        last = valid_cycle[channel][valid_before[channel][clock] + post_words] + 10;
        if (last > ready)
          ready = last;
      end
    wait_cycle(ready + 16);
  end

  // the old copy still reads as it did
  reg_read_word(STATUS, status);
  if (!status[RECORD_VALID])
    fail($sformatf("S4: RECORD_VALID is 0 after the re-arm, STATUS 0x%02h", status));
  for (int word = 0; word < 4; word++)
    reg_read_word(RECORD0 + 8'(word), words[word]);
  expected = held_words;
  if (corrupt_case == "S4")
    expected[0] = expected[0] ^ 32'h1;
  same = 1;
  for (int word = 0; word < 4; word++)
    if (words[word] !== expected[word])
      same = 0;
  if (!same)
    fail($sformatf("S4: after the re-arm the old copy reads %08h %08h %08h %08h, expected %08h %08h %08h %08h", words[0],
                   words[1], words[2], words[3], expected[0], expected[1], expected[2], expected[3]));
  note($sformatf("S4: old copy reads %08h %08h %08h %08h at cycle %0d; the new first record (sample %0d, trig_valid at cycle %0d) is complete by cycle %0d",
                 words[0], words[1], words[2], words[3], cycle, index, trigger_seen[trigger_first].cycle, ready));

  // its pop removes nothing, and the waiting record follows at once
  held_copy = 0;
  pop_record();
  note($sformatf("S4: old copy popped at cycle %0d", cycle));
  if (corrupt_case == "S4")
    expected_cursor++;
endtask

task automatic pop_record();
  logic [31:0] status;
  logic [31:0] word0;
  bit next_ready;
  int popped;
  next_ready = trigger_first + records_taken < trigger_seen.size()
               && trigger_seen[trigger_first + records_taken].cycle + 24 < cycle;
  reg_write_word(CONTROL, POP);
  popped = reg_edge;
  if (verbose)
    note("pop");
  reg_read_word(STATUS, status);
  if (status[RECORD_VALID])
    fail("RECORD_VALID is still high right after POP");
  reg_read_word(RECORD0, word0);
  if (word0 != 0) begin
    reg_read_word(STATUS, status);
    if (!status[RECORD_VALID])
      fail($sformatf("RECORD0 reads 0x%08h while RECORD_VALID is 0", word0));
    expect_next_word0 = word0;
    expect_next_word0_known = 1;
  end
  record_phase_bins[pop_phase_bin()]++;

  // a record already complete follows once the pop has crossed
  if (next_ready && !(sessions[current_session].flags & PROPERTY)) begin
    while (!status[RECORD_VALID] && reg_edge - popped < 40)
      reg_read_word(STATUS, status);
    if (!status[RECORD_VALID])
      fail("the next complete record was not offered within 40 clk_reg cycles of the pop");
    else if (reg_edge - popped > 16)
      fail($sformatf("the next complete record was offered %0d clk_reg cycles after the pop", reg_edge - popped));
  end
endtask

// The clk_sample phase of the clk_reg edge that took the last POP
function automatic int pop_phase_bin();
  realtime since;
  since = last_pop_edge_time - reg_period_ns - sample_period_ns / 2.0;
  while (since < 0)
    since = since + sample_period_ns;
  while (since >= sample_period_ns)
    since = since - sample_period_ns;
  return int'($floor(since * 8.0 / sample_period_ns)) % 8;
endfunction

task automatic wait_status_bit(int bit_index, bit value, int limit, string what);
  logic [31:0] status;
  for (int attempt = 0; attempt < limit; attempt++) begin
    reg_read_word(STATUS, status);
    if (status[bit_index] == value)
      return;
  end
  fail($sformatf("%s: STATUS bit %0d did not become %0d (STATUS 0x%02h)", what, bit_index, value, status));
endtask

// Write the session's settings and read them back
task automatic configure(int session_index);
  session_t session;
  session = sessions[session_index];
  for (int entry = session.config_first; entry < session.config_first + session.config_count; entry++) begin
    reg_write_word(config_address[entry], config_data[entry]);
    registers[config_address[entry]] = config_data[entry] & write_mask(config_address[entry]);
  end
  for (int entry = session.config_first; entry < session.config_first + session.config_count; entry++)
    reg_expect(config_address[entry], registers[config_address[entry]], 32'hFFFF_FFFF, "settings read back");
endtask

task automatic arm_and_check(int session_index, output bit armed);
  logic [31:0] status;
  session_t session;
  session = sessions[session_index];
  armed = 0;
  reg_write_word(CONTROL, ARM);
  reg_read_word(STATUS, status);
  if (session.flags & EXPECT_REFUSED) begin
    for (int attempt = 0; attempt < 100 && status[ARM_REQUESTED]; attempt++)
      reg_read_word(STATUS, status);
    if (status[ARM_REQUESTED] || !status[REFUSED] || !status[ERROR] || status[ARMED] || status[ACKNOWLEDGED])
      fail($sformatf("session %0d: arm should be refused, STATUS 0x%02h", session_index, status));
    reg_write_word(CONTROL, CLEAR_ERROR);
    reg_read_word(STATUS, status);
    if (status[ERROR] || !status[REFUSED])
      fail($sformatf("session %0d: after CLEAR_ERROR STATUS 0x%02h, expected REFUSED alone", session_index, status));
    return;
  end
  if (!status[ARM_REQUESTED] || status[REFUSED])
    fail($sformatf("session %0d: STATUS 0x%02h right after ARM", session_index, status));
  for (int attempt = 0; attempt < 100 && !(status[ARMED] && status[ACKNOWLEDGED]); attempt++)
    reg_read_word(STATUS, status);
  if (!status[ARMED] || !status[ACKNOWLEDGED] || status[REFUSED] || status[ERROR]) begin
    fail($sformatf("session %0d: arm not acknowledged, STATUS 0x%02h", session_index, status));
    return;
  end
  armed = 1;
endtask

task automatic disarm_and_check(int session_index);
  logic [31:0] status;
  reg_write_word(CONTROL, DISARM);
  reg_read_word(STATUS, status);
  if (status[ARM_REQUESTED])
    fail($sformatf("session %0d: ARM_REQUESTED still set right after DISARM", session_index));
  for (int attempt = 0; attempt < 100 && (status[ACKNOWLEDGED] || status[ARMED]); attempt++)
    reg_read_word(STATUS, status);
  if (status[ACKNOWLEDGED] || status[ARMED])
    fail($sformatf("session %0d: disarm not acknowledged, STATUS 0x%02h", session_index, status));
endtask

// A configuration write while armed is refused and sets ERROR
task automatic refused_write_check(string what);
  logic [31:0] status;
  logic [31:0] previous;
  reg_read_word(HOLDOFF, previous);
  reg_write_word(HOLDOFF, previous ^ 32'h00A5A5A5);
  reg_expect(HOLDOFF, previous, 32'hFFFF_FFFF, {what, ": refused write left HOLDOFF"});
  reg_read_word(STATUS, status);
  if (!status[ERROR])
    fail({what, ": a settings write while armed did not set ERROR"});
  reg_write_word(CONTROL, CLEAR_ERROR);
  reg_read_word(STATUS, status);
  if (status[ERROR])
    fail({what, ": ERROR stayed after CLEAR_ERROR"});
endtask

// Run one session of the case from arm to drained FIFO
task automatic run_session(int session_index);
  session_t session;
  logic [31:0] status;
  bit armed;
  bit disarmed;
  bit tried_write;
  int quiet;
  int trigger_end;
  session = sessions[session_index];
  current_session = session_index;
  expected_cursor = 0;
  records_taken = 0;
  session_arm = -1;
  session_write_end = 1 << 30;
  drops_seen = 0;
  session_aborted = 0;
  expect_next_word0_known = 0;
  read_backpressure = (session.flags & BACKPRESSURE) != 0;
  if (corrupt_case == "S5" && session.action == FIRST_WORD_IN_BAND)
    expected_cursor = 1;
  note($sformatf("session %0d: settings, arm at cycle %0d", session_index, session.arm_cycle));
  configure(session_index);
  derive_settings();
  if (cycle > session.arm_cycle)
    fail($sformatf("session %0d starts at cycle %0d, after its arm cycle %0d", session_index, cycle, session.arm_cycle));
  wait_cycle(session.arm_cycle);
  trigger_first = trigger_seen.size();
  arm_and_check(session_index, armed);
  if (!armed) begin
    read_backpressure = 0;
    return;
  end
  if (held_copy)
    release_held_copy(session_index);

  // handle records until disarmed and drained
  disarmed = 0;
  tried_write = 0;
  quiet = 0;
  forever begin
    if (session_aborted)
      break;
    if (!disarmed && !(session.flags & SINGLE) && cycle >= session.disarm_cycle) begin
      session_write_end = cycle;
      disarm_and_check(session_index);
      disarmed = 1;
    end
    reg_read_word(STATUS, status);
    if (!disarmed && (session.flags & SINGLE) && !status[ARMED]) begin
      if (!status[ARM_REQUESTED] || !status[ACKNOWLEDGED])
        fail($sformatf("single mode done: STATUS 0x%02h, expected ARM_REQUESTED and ACKNOWLEDGED", status));
      refused_write_check("single mode done");
      session_write_end = cycle;
      disarm_and_check(session_index);
      disarmed = 1;
    end
    if (status[RECORD_VALID] && !held_copy) begin
      take_record();
      quiet = 0;
      continue;
    end
    if (!disarmed && !tried_write && (session.flags & WRITE_WHILE_ARMED) && records_taken > 0) begin
      refused_write_check("armed");
      reg_write_word(CONTROL, ARM);
      reg_read_word(STATUS, status);
      if (!status[ARMED] || !status[ARM_REQUESTED] || status[REFUSED] || status[ERROR])
        fail($sformatf("ARM while armed changed STATUS to 0x%02h", status));
      tried_write = 1;
    end
    if (disarmed)
      quiet++;
    if (quiet > 40)
      break;
    if (cycle > session.end_cycle + 4000) begin
      fail($sformatf("session %0d still busy long after its end", session_index));
      break;
    end
  end
  read_backpressure = 0;
  if (session_aborted)
    return;

  // every required record came, and trig_valid matched them
  if (!(session.flags & PROPERTY)) begin
    for (int entry = expected_cursor; entry < session.expected_count; entry++)
      if (!expected_optional[session.expected_first + entry])
        fail($sformatf("session %0d: expected record at sample %0d never came", session_index,
                       expected_index[session.expected_first + entry]));
    for (int entry = trigger_first + records_taken; entry < trigger_seen.size(); entry++)
      if (candidate_or_optional(session_index, trigger_seen[entry].index) < 0)
        fail($sformatf("session %0d: trig_valid at sample %0d matches no record", session_index, trigger_seen[entry].index));
  end else begin
    if ((session.flags & EXPECT_DROPS) && drops_seen == 0)
      fail($sformatf("session %0d: the FIFO never dropped a trigger", session_index));
    if (records_taken < 3)
      fail($sformatf("session %0d: only %0d records", session_index, records_taken));
  end
  note($sformatf("session %0d: %0d records, %0d drops, %0d collisions", session_index, records_taken, drops_seen,
                 collision_hits));
endtask

function automatic int candidate_or_optional(int session_index, longint index);
  int entry;
  entry = candidate_at(session_index, index);
  if (entry >= 0 && (expected_optional[entry] || (sessions[session_index].flags & PROPERTY)))
    return entry;
  return -1;
endfunction
