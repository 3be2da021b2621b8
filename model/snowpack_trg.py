# Snowpack-TRG reference model

MASK32 = 0xFFFFFFFF
SATURATE = 65535
CHANNELS = 4
LANES = 16
RING_WORDS = 512
SELECT_DELAY = 4
WRITE_LATENCY = 9
READ_LATENCY = 5
ID_VALUE = 0x54524733

# Register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
TRIGGER = 0x03
B_PARAM = 0x04
HOLDOFF = 0x05
BANK_MAP = 0x06
PRE = 0x07
POST = 0x08
RECORD0 = 0x20

# Control and status bits
ARM = 1
DISARM = 2
CLEAR_ERROR = 4
POP = 8
ARM_REQUESTED = 1
ARMED = 2
REFUSED = 4
ERROR = 8
RECORD_VALID = 16
SAMPLE_RESET = 32
ACKNOWLEDGED = 64
POP_EMPTY = 128


def levels_address(channel):
    return 0x10 + 4 * channel


def qualifier_address(channel):
    return 0x11 + 4 * channel


def widths_address(channel):
    return 0x12 + 4 * channel


# Writable bits of every register
WRITE_MASKS = {TRIGGER: 0xF7, B_PARAM: 0xFFFF, HOLDOFF: 0xFFFFFF, BANK_MAP: 0x3FF, PRE: 0x7FF, POST: 0x7FF}
for _channel in range(CHANNELS):
    WRITE_MASKS[levels_address(_channel)] = MASK32
    WRITE_MASKS[qualifier_address(_channel)] = 0x37
    WRITE_MASKS[widths_address(_channel)] = MASK32


def hash32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


# Sample streams

class Stream:
    """One channel's samples as breakpoints of a piecewise-linear wave with optional noise, and its valid pattern.

    A breakpoint is (sample index, value, noise amplitude); sample index 16 * cycle + lane counts from the bench's
    first clock. A valid segment is (first cycle, mode, parameter): mode 0 valid, 1 invalid, 2 invalid with a
    probability of parameter/256, 3 invalid where bit (cycle - first) mod 32 of parameter is set.
    """

    def __init__(self, channel, breakpoints, valid_segments=((0, 0, 0),)):
        self.channel = channel
        self.breakpoints = sorted(breakpoints)
        self.valid_segments = sorted(valid_segments)
        assert self.breakpoints and self.valid_segments[0][0] == 0
        self.sample_cache = {}
        self.valid_cache = {}

    def sample(self, index):
        points = self.breakpoints
        if index < points[0][0]:
            return points[0][1]
        low, high = 0, len(points) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if points[middle][0] <= index:
                low = middle
            else:
                high = middle - 1
        start, value, noise = points[low]
        if low + 1 < len(points):
            end, target, _ = points[low + 1]
            value += ((target - value) * (index - start)) // (end - start)
        if noise:
            value += hash32(index + self.channel * 0x9E3779B9) % (2 * noise + 1) - noise
        return min(255, max(0, value))

    def samples(self, cycle):
        found = self.sample_cache.get(cycle)
        if found is None:
            found = self.sample_cache[cycle] = [self.sample(16 * cycle + lane) for lane in range(LANES)]
        return found

    def valid(self, cycle):
        found = self.valid_cache.get(cycle)
        if found is None:
            found = self.valid_cache[cycle] = self.compute_valid(cycle)
        return found

    def compute_valid(self, cycle):
        segment = self.valid_segments[0]
        for candidate in self.valid_segments:
            if candidate[0] <= cycle:
                segment = candidate
        start, mode, parameter = segment
        if mode == 0:
            return True
        if mode == 1:
            return False
        if mode == 2:
            return (hash32(cycle ^ (self.channel << 24) ^ 0x01234567) & 0xFF) >= parameter
        return not (parameter >> ((cycle - start) % 32)) & 1

    def pins(self, cycle):
        """The 128-bit word on the pins: samples when valid, else filler that the design must ignore."""
        if self.valid(cycle):
            values = self.samples(cycle)
        else:
            values = [hash32((16 * cycle + lane) ^ 0xDEADBEEF ^ (self.channel << 28)) & 0xFF for lane in range(LANES)]
        return pack(values)


def pack(values, width=8):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


# Settings as the registers hold them

class Settings:
    def __init__(self, registers):
        self.registers = {address: registers.get(address, 0) & mask for address, mask in WRITE_MASKS.items()}
        trigger = self.registers[TRIGGER]
        self.single = trigger & 1
        self.b_mode = (trigger >> 1) & 3
        self.a_channel = (trigger >> 4) & 3
        self.b_channel = (trigger >> 6) & 3
        self.b_param = self.registers[B_PARAM]
        self.holdoff = self.registers[HOLDOFF]
        bank_map = self.registers[BANK_MAP]
        self.group_code = bank_map & 3
        self.group_channels = [(bank_map >> (2 + 2 * group)) & 3 for group in range(4)]
        self.pre = self.registers[PRE]
        self.post = self.registers[POST]
        self.levels = []
        self.kinds = []
        self.slopes = []
        self.decimations = []
        self.widths = []
        for channel in range(CHANNELS):
            levels = self.registers[levels_address(channel)]
            self.levels.append(tuple((levels >> shift) & 0xFF for shift in (0, 8, 16, 24)))
            qualifier = self.registers[qualifier_address(channel)]
            self.kinds.append(qualifier & 3)
            self.slopes.append((qualifier >> 2) & 1)
            self.decimations.append((qualifier >> 4) & 3)
            widths = self.registers[widths_address(channel)]
            self.widths.append((widths & 0xFFFF, widths >> 16))

    @property
    def group_size(self):
        return {0: 1, 1: 2, 2: 4}.get(self.group_code)

    def groups(self):
        """(group, first pair, channel) of every group that the map has."""
        size = self.group_size
        return [(group, group * size, self.group_channels[group]) for group in range(4 // size)]

    def recording(self):
        return [channel for _, _, channel in self.groups()]

    def pairs_per_word(self, channel):
        return 2 if self.decimations[channel] == 0 else 1

    def ring(self, channel):
        return RING_WORDS * self.group_size // self.pairs_per_word(channel)

    def refusal(self):
        """The reason arm is refused, or None."""
        if self.b_mode == 3:
            return "B mode 3"
        if self.b_mode == 2 and self.b_param == 0:
            return "B count 0"
        if self.group_size is None:
            return "group size 3"
        channels = self.recording()
        if len(set(channels)) != len(channels):
            return "channel in two groups"
        for channel in channels:
            if self.decimations[channel] == 3:
                return "decimation 3"
            if self.group_size < self.pairs_per_word(channel):
                return "full rate on one pair"
            if self.pre + self.post + 1 > self.ring(channel):
                return "window over ring"
        return None

    def bank_slices(self, channel, position):
        """[(bank, row, bit offset in the record word)] that hold the word at position."""
        size = self.group_size
        per_word = self.pairs_per_word(channel)
        group = self.recording().index(channel)
        slots = size // per_word
        row = position // slots
        slot = position % slots
        slices = []
        for part in range(per_word):
            pair = group * size + slot * per_word + part
            slices.append((2 * pair, row, 64 * part))
            slices.append((2 * pair + 1, row, 64 * part + 32))
        return slices


# Channel partition

def comparator(samples, level, hysteresis, carried):
    upper = level + hysteresis
    lower = level - hysteresis
    states = []
    state = carried
    for value in samples:
        if value > upper:
            state = 1
        elif value < lower:
            state = 0
        states.append(state)
    return states


def crossings(states, carried):
    rising = []
    falling = []
    before = carried
    for state in states:
        rising.append(int(state and not before))
        falling.append(int(before and not state))
        before = state
    return rising, falling


def decimate(samples, decimation):
    if decimation == 0:
        return pack(samples)
    if decimation == 1:
        return pack(samples[0::2])
    values = []
    for group in range(4):
        lanes = samples[4 * group:4 * group + 4]
        values += [min(lanes), max(lanes)]
    return pack(values)


class Channel:
    def __init__(self, settings, channel):
        self.level_a, self.hysteresis_a, self.level_b, self.hysteresis_b = settings.levels[channel]
        self.kind = settings.kinds[channel]
        self.slope = settings.slopes[channel]
        self.decimation = settings.decimations[channel]
        self.width_low, self.width_high = settings.widths[channel]
        self.fresh = True
        self.state_a = 0
        self.state_b = 0
        self.runt = 0
        self.distance = SATURATE
        self.last_sample = None
        self.words = {}

    def threshold(self):
        """The interpolated threshold and whether the qualified crossing rises."""
        upper_a = self.level_a + self.hysteresis_a
        lower_a = self.level_a - self.hysteresis_a
        if self.kind == 0:
            return (lower_a, False) if self.slope else (upper_a, True)
        if self.kind in (1, 2):
            return (upper_a, True) if self.slope else (lower_a, False)
        return (upper_a, True) if self.slope else (self.level_b - self.hysteresis_b, False)

    def word(self, cycle, samples):
        """Take one valid word and return its event mask and record word."""
        self.words[cycle] = (self.last_sample, samples)
        self.last_sample = samples[15]
        record = decimate(samples, self.decimation)
        if self.fresh:
            self.fresh = False
            carried_a = int(samples[0] >= self.level_a)
            carried_b = int(samples[0] >= self.level_b)
            self.state_a = comparator(samples, self.level_a, self.hysteresis_a, carried_a)[-1]
            self.state_b = comparator(samples, self.level_b, self.hysteresis_b, carried_b)[-1]
            self.runt = 0
            self.distance = SATURATE
            return 0, record

        # compare and find crossings
        states_a = comparator(samples, self.level_a, self.hysteresis_a, self.state_a)
        states_b = comparator(samples, self.level_b, self.hysteresis_b, self.state_b)
        rise_a, fall_a = crossings(states_a, self.state_a)
        rise_b, fall_b = crossings(states_b, self.state_b)

        # qualify lane by lane
        mask = 0
        runt = self.runt
        last_a = None
        for lane in range(LANES):
            crossing_a = rise_a[lane] or fall_a[lane]
            width = None
            if crossing_a:
                width = lane - last_a if last_a is not None else min(SATURATE, self.distance + lane)
            if self.kind == 0:
                event = fall_a[lane] if self.slope else rise_a[lane]
            elif self.kind == 1:
                event = (rise_a[lane] if self.slope else fall_a[lane]) and width < self.width_low
            elif self.kind == 2:
                event = (rise_a[lane] if self.slope else fall_a[lane]) and self.width_low <= width <= self.width_high
            else:
                event = (rise_a[lane] if self.slope else fall_b[lane]) and runt
            if event:
                mask |= 1 << lane
            if self.slope:
                runt = 0 if fall_b[lane] else (1 if fall_a[lane] else runt)
            else:
                runt = 0 if rise_a[lane] else (1 if rise_b[lane] else runt)
            if crossing_a:
                last_a = lane

        # carry the state to the next valid word
        self.state_a = states_a[-1]
        self.state_b = states_b[-1]
        self.runt = runt
        self.distance = 16 - last_a if last_a is not None else min(SATURATE, self.distance + 16)
        return mask, record

    def fraction(self, cycle, lane):
        last_sample, samples = self.words[cycle]
        before = samples[lane - 1] if lane else last_sample
        after = samples[lane]
        threshold, rising = self.threshold()
        if rising:
            numerator, denominator = threshold - before, after - before
        else:
            numerator, denominator = before - threshold, before - after
        if denominator == 0:
            return 0
        return (64 * numerator // denominator) & 63


# Sequencer, record writer, record FIFO and banks

class Record:
    def __init__(self, time, fraction, channel, clock):
        self.time = time
        self.fraction = fraction
        self.channel = channel
        self.clock = clock
        self.dropped = 0
        self.positions = [0] * CHANNELS
        self.indices = {}
        self.accepted = False
        self.complete_cycle = None
        self.pop_cycle = None

    def words(self, origin=0):
        stamp = (self.time - 16 * origin) & ((1 << 48) - 1)
        return [stamp & MASK32,
                (stamp >> 32) | (self.fraction << 16) | (self.channel << 22) | (min(255, self.dropped) << 24),
                self.positions[0] | (self.positions[1] << 16),
                self.positions[2] | (self.positions[3] << 16)]

    def key(self):
        return (self.time, self.fraction, self.channel)


class Acquisition:
    """One armed session, clock by clock from the first armed word.

    Pops follow a fixed policy: the oldest complete record leaves pop_delay clocks after it is complete, or pop_gap
    clocks after the previous pop, whichever is later, and never before pop_from. A pop_delay of None leaves every
    record in the FIFO. Runs whose FIFO never fills do not depend on that policy. Each record keeps the channel and
    positions with which it was accepted, so a later arm request with other settings does not change it.
    stop_restarts_fill=True restarts the pre-trigger fill at every stopped clock, valid word or not, to show what a
    case would find with that rule.
    """

    def __init__(self, settings, streams, arm_cycle, end_cycle, depth=16, pop_delay=0, pop_gap=None, banks=False,
                 pop_from=0, trigger_fill=True, stop_restarts_fill=False):
        self.settings = settings
        self.streams = streams
        self.arm_cycle = arm_cycle
        self.end_cycle = end_cycle
        self.depth = depth
        self.pop_delay = pop_delay
        self.pop_gap = (pop_delay or 0) if pop_gap is None else pop_gap
        self.pop_from = pop_from
        self.trigger_fill = trigger_fill
        self.stop_restarts_fill = stop_restarts_fill
        self.channels = [Channel(settings, channel) for channel in range(CHANNELS)]
        self.recording = settings.recording()
        self.written = {channel: 0 for channel in self.recording}
        self.fill = {channel: 0 for channel in self.recording}
        self.blocked = {channel: False for channel in self.recording}
        self.lost = {channel: 0 for channel in self.recording}
        self.stopped_cycles = {channel: [] for channel in self.recording}
        self.word_cycles = {channel: [] for channel in self.recording}
        self.banks = {} if banks else None
        self.triggers = []
        self.records = []
        self.fifo = []
        self.dropped = 0
        self.stop_cycle = None
        self.highest_occupancy = 0

    # acceptance
    def fits(self, positions):
        if len(self.fifo) >= self.depth:
            return False
        if not self.fifo:
            return True
        oldest = self.fifo[0]
        for channel in self.recording:
            ring = self.settings.ring(channel)
            if (oldest.positions[channel] - self.settings.pre - positions[channel]) % ring <= self.settings.post:
                return False
        return True

    def trigger(self, cycle, time, fraction, channel, fill_done):
        """Accept a trigger whose own word has the pre-trigger fill and whose post-trigger part fits, else drop it.

        The fill matters for B by delay and by count, whose trigger word can follow a stop that A's word did not.
        trigger_fill=False gives the acceptance without that condition, to show what a case would find without it.
        """
        record = Record(time, fraction, channel, cycle)
        for recording in self.recording:
            record.positions[recording] = self.written[recording] % self.settings.ring(recording)
            record.indices[recording] = self.written[recording]
        self.triggers.append(record)
        if (fill_done or not self.trigger_fill) and self.fits(record.positions):
            record.accepted = True
            record.dropped = self.dropped
            self.dropped = 0
            self.fifo.append(record)
            self.records.append(record)
            self.highest_occupancy = max(self.highest_occupancy, len(self.fifo))
        else:
            self.dropped = min(255, self.dropped + 1)
        return record

    def run(self):
        settings = self.settings
        looking = True
        holdoff_end = 0
        pending_time = None
        pending_fraction = None
        count = 0
        last_pop = None
        a_channel = self.channels[settings.a_channel]
        b_channel = self.channels[settings.b_channel]

        for cycle in range(self.arm_cycle, self.end_cycle):
            # pop the oldest complete record
            if self.fifo and self.fifo[0].complete_cycle is not None and self.pop_delay is not None:
                oldest = self.fifo[0]
                due = max(oldest.complete_cycle + self.pop_delay, (last_pop if last_pop is not None else 0) + self.pop_gap,
                          self.pop_from - 1)
                if cycle > due:
                    oldest.pop_cycle = cycle
                    last_pop = cycle
                    self.fifo.pop(0)

            # stop and resume the writer
            for channel in self.recording:
                blocked = False
                if self.fifo:
                    start = (self.fifo[0].positions[channel] - settings.pre) % settings.ring(channel)
                    blocked = self.written[channel] % settings.ring(channel) == start
                self.blocked[channel] = blocked

            # channel words
            masks = {}
            records = {}
            for index, channel in enumerate(self.channels):
                if not self.streams[index].valid(cycle):
                    continue
                if index in (settings.a_channel, settings.b_channel):
                    masks[index], records[index] = channel.word(cycle, self.streams[index].samples(cycle))
                else:
                    records[index] = None

            # sequencer
            fill_done = all(self.fill[channel] >= settings.pre for channel in self.recording)
            decided = None
            if looking:
                mask = masks.get(settings.a_channel, 0)
                lane_a = None
                if fill_done:
                    for lane in range(LANES):
                        if (mask >> lane) & 1 and 16 * cycle + lane >= holdoff_end:
                            lane_a = lane
                            break
                if lane_a is not None:
                    time_a = 16 * cycle + lane_a
                    fraction_a = a_channel.fraction(cycle, lane_a)
                    if settings.b_mode == 0:
                        decided = (time_a, fraction_a, settings.a_channel)
                    elif settings.b_mode == 1:
                        looking = False
                        pending_time = time_a + settings.b_param
                        pending_fraction = fraction_a
                    else:
                        looking = False
                        count = 0
                        b_mask = masks.get(settings.b_channel, 0)
                        for lane in range(lane_a + 1, LANES):
                            if (b_mask >> lane) & 1:
                                count += 1
                                if count == settings.b_param:
                                    decided = (16 * cycle + lane, b_channel.fraction(cycle, lane), settings.b_channel)
                                    break
            elif settings.b_mode == 2:
                b_mask = masks.get(settings.b_channel, 0)
                for lane in range(LANES):
                    if (b_mask >> lane) & 1:
                        count += 1
                        if count == settings.b_param:
                            decided = (16 * cycle + lane, b_channel.fraction(cycle, lane), settings.b_channel)
                            break
            if settings.b_mode == 1 and pending_time is not None and cycle >= pending_time // 16:
                decided = (pending_time, pending_fraction, settings.a_channel)
                pending_time = None
            if decided is not None:
                record = self.trigger(cycle, *decided, fill_done)
                looking = True
                holdoff_end = record.time + settings.holdoff

            # record writer and banks
            # A word that a stop keeps from being written restarts the pre-trigger fill, after its own clock's trigger.
            for channel in self.recording:
                if self.blocked[channel]:
                    self.stopped_cycles[channel].append(cycle)
                    if self.stop_restarts_fill:
                        self.fill[channel] = 0
                if channel not in records:
                    continue
                if self.blocked[channel]:
                    self.lost[channel] += 1
                    self.fill[channel] = 0
                    continue
                if self.banks is not None:
                    word = decimate(self.streams[channel].samples(cycle), settings.decimations[channel])
                    position = self.written[channel] % settings.ring(channel)
                    for bank, row, offset in settings.bank_slices(channel, position):
                        self.banks[(bank, row)] = (word >> offset) & MASK32
                self.word_cycles[channel].append(cycle)
                self.written[channel] += 1
                self.fill[channel] += 1

            # completion
            for record in self.fifo:
                if record.complete_cycle is None and all(
                        self.written[channel] > record.indices[channel] + settings.post for channel in self.recording):
                    record.complete_cycle = cycle
            if settings.single and self.records and self.records[0].complete_cycle is not None:
                self.stop_cycle = cycle
                break
        return self

    def window(self, record, channel):
        """The cycles of the words in the record's window of one channel."""
        first = record.indices[channel] - self.settings.pre
        return [self.word_cycles[channel][index] for index in range(first, record.indices[channel] + self.settings.post + 1)]


def expected_bank_words(settings, streams, channel, cycles):
    """The 32-bit bank words of the record words of the given cycles, in read order."""
    decimation = settings.decimations[channel]
    values = []
    for cycle in cycles:
        word = decimate(streams[channel].samples(cycle), decimation)
        for part in range(settings.pairs_per_word(channel) * 2):
            values.append((word >> (32 * part)) & MASK32)
    return values
