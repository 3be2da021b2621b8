#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import snowpack_trg as model  # noqa: E402

CASE_MAGIC = 0x534E4F5750414B31
ARM_WINDOW = 64
DISARM_LAG = 64

# Records complete this close before the disarm write may still be lost, since the fraction comes later
DISARM_MARGIN = 32

# Session flags, as the bench reads them
EXPECT_REFUSED = 1
PROPERTY = 2
WINDOW = 4
SINGLE = 8
WRITE_WHILE_ARMED = 16
BACKPRESSURE = 32
EXPECT_DROPS = 64
COLLISIONS = 128
EXACT_DROPS = 256
RECORD_WORDS = 512
REG_RESET_IN_RECORD = 1
SAMPLE_RESET_IN_RECORD = 2
KEEP_OVER_REARM = 3
FIRST_WORD_IN_BAND = 4
KEEP_FOR_NEXT = 5
HOLD_POPS = 6
POP_WITH_ARM = 7

# Words of every channel are invalid this long around an arm that must fix the first armed word
PINNED_ARM = ARM_WINDOW + 17


# Register values

def levels(level_a, hysteresis_a, level_b=0, hysteresis_b=0):
    return level_a | (hysteresis_a << 8) | (level_b << 16) | (hysteresis_b << 24)


def qualifier(kind, slope=0, decimation=1):
    return kind | (slope << 2) | (decimation << 4)


def widths(low, high=0):
    return low | (high << 16)


def trigger(a_channel, b_channel=0, b_mode=0, single=0):
    return single | (b_mode << 1) | (a_channel << 4) | (b_channel << 6)


def bank_map(size_code, channels):
    order = list(channels) + [channel for channel in range(4) if channel not in channels]
    value = size_code
    for group, channel in enumerate(order):
        value |= channel << (2 + 2 * group)
    return value


def registers(trigger_value, bank_map_value, pre, post, b_param=0, holdoff=0, channels=None):
    """Every setting, with quiet defaults for channels not given."""
    values = {model.TRIGGER: trigger_value, model.B_PARAM: b_param, model.HOLDOFF: holdoff,
              model.BANK_MAP: bank_map_value, model.PRE: pre, model.POST: post}
    for channel in range(4):
        level, kind, width = (channels or {}).get(channel, (levels(128, 8), qualifier(0), widths(0)))
        values[model.levels_address(channel)] = level
        values[model.qualifier_address(channel)] = kind
        values[model.widths_address(channel)] = width
    return values


# Waves

class Wave:
    """Knots of one channel: the wave runs straight from knot to knot, with the noise of the knot it leaves."""

    def __init__(self, value, noise=0):
        self.knots = [(0, value, noise)]

    @property
    def value(self):
        return self.knots[-1][1]

    @property
    def index(self):
        return self.knots[-1][0]

    def to(self, index, value, noise=None):
        """Run straight to value at index; a noise given holds for this stretch and after it."""
        assert index > self.index, (index, self.index)
        if noise is not None:
            self.knots[-1] = self.knots[-1][:2] + (noise,)
        self.knots.append((index, value, self.knots[-1][2]))

    def hold(self, index, noise=None):
        if index > self.index:
            self.to(index, self.value, noise)

    def step(self, index, value, noise=None):
        """Keep the level up to sample index - 1 and take value at index, with noise from there on."""
        self.hold(index - 1)
        self.to(index, value)
        if noise is not None:
            self.knots[-1] = self.knots[-1][:2] + (noise,)

    def ramp(self, start, length, value, noise=None):
        self.hold(start)
        self.to(start + length, value, noise)


def sample(cycle, lane=0):
    return 16 * cycle + lane


# Sessions

class Session:
    def __init__(self, values, arm, disarm, end, flags=0, pop_hold=0, random_reads=0, action=0, action_record=0,
                 max_pop=300, pop_gap=160, allow_stop=False, depth=16, occupancy=6):
        self.values = values
        self.arm = arm
        self.disarm = disarm
        self.end = end
        self.flags = flags
        self.pop_hold = pop_hold
        self.random_reads = random_reads
        self.action = action
        self.action_record = action_record
        self.max_pop = max_pop
        self.pop_gap = pop_gap
        self.allow_stop = allow_stop
        self.depth = depth
        self.occupancy = occupancy
        self.expected = []

    @property
    def settings(self):
        return model.Settings(self.values)


class Run:
    def __init__(self, name, cycles, description):
        self.name = name
        self.cycles = cycles
        self.description = description
        self.waves = [Wave(128) for _ in range(4)]
        self.valid = [[(0, 0, 0)] for _ in range(4)]
        self.sessions = []
        self.parameters = []

    def streams(self):
        return [model.Stream(channel, self.waves[channel].knots, self.valid[channel]) for channel in range(4)]

    def invalid(self, channel, first, last=None):
        """Make channel's words of cycles first to last invalid."""
        last = first if last is None else last
        segments = [segment for segment in self.valid[channel] if not first <= segment[0] <= last + 1]
        before = [segment for segment in self.valid[channel] if segment[0] <= first]
        after = [segment for segment in self.valid[channel] if segment[0] <= last + 1]
        segments += [(first, 1, 0), (last + 1, after[-1][1], after[-1][2])]
        assert before
        self.valid[channel] = sorted(segments)

    def add(self, session):
        self.sessions.append(session)
        return session


def key(record):
    return (record.time, record.fraction, record.channel)


def simulate(streams, session, arm, end, pop_delay, banks=False, **policy):
    settings = session.settings
    if "pop_gap" not in policy:
        policy["pop_gap"] = session.pop_gap if pop_delay else 0
    return model.Acquisition(settings, streams, arm, end, depth=session.depth, pop_delay=pop_delay, banks=banks,
                             **policy).run()


def exact_expectations(run, session, streams):
    """The records a session must give, whatever the arm latency, disarm latency and pop delay."""
    settings = session.settings
    assert settings.refusal() is None, settings.refusal()
    single = bool(session.flags & SINGLE)
    early_end = session.end if single else session.disarm - DISARM_MARGIN
    late_end = session.end if single else session.disarm + DISARM_LAG
    required = None
    seen = {}
    for arm in (session.arm, session.arm + ARM_WINDOW // 2, session.arm + ARM_WINDOW):
        for pop_delay in (0, session.max_pop):
            done = simulate(streams, session, arm, late_end, pop_delay)
            for record in done.records:
                seen.setdefault(key(record), record)
            dropped = [record for record in done.triggers if not record.accepted]
            assert not dropped, f"{run.name}: trigger at {dropped[0].time} dropped with pop delay {pop_delay}"
            if not session.allow_stop:
                assert not any(done.lost.values()), f"{run.name}: writer stopped with pop delay {pop_delay}"
            assert done.highest_occupancy <= session.occupancy, f"{run.name}: {done.highest_occupancy} records waiting"
            keys = [(key(record), record.dropped) for record in done.records
                    if record.complete_cycle is not None and record.complete_cycle < early_end]
            if required is None:
                required = keys
            assert keys == required, f"{run.name}: records depend on arm or pop timing at arm {arm}"
            if single:
                assert done.stop_cycle is not None and len(done.records) == 1, f"{run.name}: single mode"
    required_keys = {entry[0] for entry in required}
    expected = [(record.time, record.fraction, record.channel, record.dropped, False) for record in
                (seen[entry[0]] for entry in required)]
    expected += [(record.time, record.fraction, record.channel, 0, True) for found, record in seen.items()
                 if found not in required_keys]
    expected.sort()
    assert len({entry[0] for entry in expected}) == len(expected)
    if session.action == SAMPLE_RESET_IN_RECORD:
        expected = [entry if index <= session.action_record else entry[:4] + (True,) for index, entry in
                    enumerate(expected)]
    return expected


def pop_policies(session):
    """The pop timings that a session's records must not depend on."""
    if session.action == KEEP_FOR_NEXT:
        return [dict(pop_delay=None)]
    if session.action == HOLD_POPS:
        return [dict(pop_delay=0, pop_from=session.action_record + late, pop_gap=gap)
                for late in (0, 20, 45) for gap in (30, 300, 900)]
    return [dict(pop_delay=0), dict(pop_delay=session.max_pop)]


def record_expectations(run, session, streams):
    """Every record of a session with its positions, the same for any arm latency and pop timing.

    The words of every channel are invalid around the arm, so the first armed word and every position are fixed.
    No record may complete near the disarm, so every entry is required.
    """
    settings = session.settings
    assert settings.refusal() is None, settings.refusal()
    early_end = session.disarm - DISARM_MARGIN
    late_end = session.disarm + DISARM_LAG
    first_word = session.arm + PINNED_ARM
    for channel in range(4):
        assert not any(streams[channel].valid(cycle) for cycle in range(session.arm - 8, first_word)), \
            f"{run.name}: channel {channel} has a valid word around arm {session.arm}"
    required = None
    for arm in (session.arm, session.arm + ARM_WINDOW // 2, session.arm + ARM_WINDOW):
        for policy in pop_policies(session):
            done = simulate(streams, session, arm, late_end, **policy)
            records = [(record.time, record.fraction, record.channel, record.dropped, False, *record.words()[2:])
                       for record in done.records]
            assert all(record.complete_cycle is not None and record.complete_cycle < early_end
                       for record in done.records), f"{run.name}: a record completes near the disarm at {session.disarm}"
            assert done.highest_occupancy <= session.occupancy, f"{run.name}: {done.highest_occupancy} records waiting"
            if not session.allow_stop:
                assert not any(done.lost.values()), f"{run.name}: writer stopped with {policy}"
            if required is None:
                required = records
            assert records == required, f"{run.name}: records of arm {session.arm} depend on arm or pop timing"
    return required


def check_refill(run, session, streams):
    """The session's writer stops, and without the fill rule one more record would come, whose window has a gap.

    Every record that the rule lets through holds the PRE words received just before its trigger word.
    """
    settings = session.settings
    policy = pop_policies(session)[0]
    done = simulate(streams, session, session.arm, session.disarm, **policy)
    loose = simulate(streams, session, session.arm, session.disarm, trigger_fill=False, **policy)
    assert any(done.lost.values()), f"{run.name}: the writer of arm {session.arm} never stopped"

    def received(record, channel):
        return [cycle for cycle in range(record.clock) if streams[channel].valid(cycle)][-settings.pre:]

    for record in done.records:
        for channel in settings.recording():
            assert done.window(record, channel)[:settings.pre] == received(record, channel), \
                f"{run.name}: the window of {record.time} has a gap"
    kept = {key(record) for record in done.records}
    extra = [record for record in loose.records if key(record) not in kept]
    assert len(extra) == 1, f"{run.name}: {len(extra)} records depend on the fill rule at arm {session.arm}"
    dropped = [record for record in done.records if record.dropped]
    assert dropped and dropped[0].time > extra[0].time, f"{run.name}: no later record counts the drop"
    for channel in settings.recording():
        assert loose.window(extra[0], channel)[:settings.pre] != received(extra[0], channel), \
            f"{run.name}: the window of {extra[0].time} has no gap"


def check_quiet_stop(run, session, streams):
    """The session's writer stops while every channel's words are invalid, so the stop loses no word.

    Whatever the pop timing, a record whose PRE words lie on both sides of the stop holds the PRE words received just
    before its trigger word, and a writer that restarted the fill at every stopped clock would drop it.
    """
    settings = session.settings
    for policy in pop_policies(session):
        done = simulate(streams, session, session.arm, session.disarm, **policy)
        restarted = simulate(streams, session, session.arm, session.disarm, stop_restarts_fill=True, **policy)
        assert not any(done.lost.values()), f"{run.name}: the writer of arm {session.arm} lost words with {policy}"

        # one stop, with every channel's words invalid throughout
        stops = [done.stopped_cycles[channel] for channel in settings.recording()]
        assert all(stops), f"{run.name}: the writer of arm {session.arm} never stopped with {policy}"
        first, last = stops[0][0], stops[0][-1]
        assert all(stop == list(range(first, last + 1)) for stop in stops), \
            f"{run.name}: the writers of arm {session.arm} stop more than once or apart with {policy}"
        assert not any(streams[channel].valid(cycle) for channel in range(4) for cycle in range(first, last + 1)), \
            f"{run.name}: a word is valid in the stop from {first} to {last}"

        # records whose window spans the stop
        def received(record, channel):
            return [cycle for cycle in range(record.clock) if streams[channel].valid(cycle)][-settings.pre:]

        spanning = [record for record in done.records if all(
            done.window(record, channel)[0] < first and done.window(record, channel)[settings.pre - 1] > last
            for channel in settings.recording())]
        assert spanning, f"{run.name}: no record of arm {session.arm} has its window across the stop with {policy}"
        dropped = {key(record) for record in restarted.triggers if not record.accepted}
        for record in spanning:
            for channel in settings.recording():
                assert done.window(record, channel)[:settings.pre] == received(record, channel), \
                    f"{run.name}: the window of {record.time} has a gap"
            assert key(record) in dropped, f"{run.name}: the record at {record.time} does not need the fill kept"


def candidates(streams, session, start, end):
    """First qualified lane of each of the A channel's words: every trigger a session may give with holdoff 0."""
    settings = session.settings
    assert settings.b_mode == 0 and settings.holdoff == 0
    channel = model.Channel(settings, settings.a_channel)
    found = []
    for cycle in range(start, end):
        if not streams[settings.a_channel].valid(cycle):
            continue
        mask, _ = channel.word(cycle, streams[settings.a_channel].samples(cycle))
        if mask:
            lane = (mask & -mask).bit_length() - 1
            found.append((16 * cycle + lane, channel.fraction(cycle, lane), settings.a_channel, 0, True))
    return found


def check_first_word(run, session, previous):
    """The first valid word after any arm in the window lies in the band, and A before arm is the other state.

    session.action_record holds the state that lane 0 must give. The previous session must leave A in the other
    state whatever its arm and disarm latency, and the last valid word before the band must lie beyond it.
    """
    streams = run.streams()
    settings = session.settings
    channel = settings.a_channel
    level, hysteresis = settings.levels[channel][:2]
    lower, upper = level - hysteresis, level + hysteresis
    carried = session.action_record
    stream = streams[channel]
    for arm in range(session.arm, session.arm + ARM_WINDOW + 1):
        first = arm
        while not stream.valid(first):
            first += 1
        samples = stream.samples(first)
        assert all(lower <= value <= upper for value in samples), f"{run.name}: word {first} leaves the band"
        assert int(samples[0] >= level) == carried, f"{run.name}: lane 0 of word {first} gives the wrong state"

    # state that the previous session leaves
    single = bool(previous.flags & SINGLE)
    ends = [previous.end] if single else [previous.disarm - DISARM_MARGIN, previous.disarm + DISARM_LAG]
    for arm in (previous.arm, previous.arm + ARM_WINDOW // 2, previous.arm + ARM_WINDOW):
        for end in ends:
            done = simulate(streams, previous, arm, end, 0)
            assert done.channels[channel].state_a == 1 - carried, f"{run.name}: A before arm {session.arm}"

    # the last valid word before the band lies wholly on the other side
    cycle = session.arm - 9
    while not stream.valid(cycle):
        cycle -= 1
    samples = stream.samples(cycle)
    side = all(value > upper for value in samples) if carried == 0 else all(value < lower for value in samples)
    assert side, f"{run.name}: word {cycle} before arm {session.arm} is not on the other side of the band"


def window_selfcheck(run, session, streams):
    """The model's own banks hold the first records' windows where their positions say."""
    settings = session.settings
    first = simulate(streams, session, session.arm, session.end, 0)
    for record in first.records[:2]:
        if record.complete_cycle is None:
            continue
        done = simulate(streams, session, session.arm, record.complete_cycle + 1, 0, banks=True)
        for channel in settings.recording():
            cycles = done.window(record, channel)
            wanted = model.expected_bank_words(settings, streams, channel, cycles)
            stored = []
            for offset in range(len(cycles)):
                position = (record.positions[channel] - settings.pre + offset) % settings.ring(channel)
                for bank, row, _ in settings.bank_slices(channel, position):
                    stored.append(done.banks.get((bank, row)))
            assert stored == wanted, f"{run.name}: model banks disagree with the window of {record.time}"


def write_case(run, folder):
    streams = run.streams()
    tokens = [CASE_MAGIC, run.cycles, len(run.parameters), *run.parameters]
    for channel in range(4):
        knots = run.waves[channel].knots
        tokens.append(len(knots))
        for index, value, noise in knots:
            assert 0 <= value <= 255 and 0 <= noise <= 255 and index < 1 << 48
            tokens.append(index | (value << 48) | (noise << 56))
    for channel in range(4):
        tokens.append(len(run.valid[channel]))
        for start, mode, parameter in run.valid[channel]:
            tokens.append(start | (mode << 24) | (parameter << 32))
    tokens.append(len(run.sessions))
    total = 0
    for session in run.sessions:
        if session.flags & EXPECT_REFUSED:
            assert session.settings.refusal() is not None
            session.expected = []
        elif session.flags & PROPERTY:
            session.expected = candidates(streams, session, session.arm, session.end)
        elif session.flags & RECORD_WORDS:
            session.expected = record_expectations(run, session, streams)
            if session.flags & WINDOW:
                window_selfcheck(run, session, streams)
        else:
            session.expected = exact_expectations(run, session, streams)
            if session.flags & WINDOW:
                window_selfcheck(run, session, streams)
        total += len(session.expected)
        tokens += [session.flags, session.arm, session.disarm, session.end, ARM_WINDOW, session.pop_hold,
                   session.random_reads, session.action, session.action_record]
        config = sorted(session.values.items())
        tokens.append(len(config))
        tokens += [(address << 32) | (value & model.MASK32) for address, value in config]
        tokens.append(len(session.expected))
        for index, fraction, channel, dropped, optional, *positions in session.expected:
            tokens += [index, fraction | (channel << 8) | (dropped << 16) | (int(optional) << 32)]
            if session.flags & RECORD_WORDS:
                tokens.append(positions[0] | (positions[1] << 32))
    tokens.append(CASE_MAGIC)
    path = os.path.join(folder, f"{run.name}.hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by model/generate_cases.py from the reference model; do not edit. Run {run.name}: "
                     f"{run.description}\n")
        for start in range(0, len(tokens), 8):
            handle.write(" ".join(f"{token:016x}" for token in tokens[start:start + 8]) + "\n")
    print(f"{run.name}: {run.cycles} cycles, {len(run.sessions)} sessions, {total} expected entries, "
          f"{os.path.getsize(path)} bytes")


# Wave building blocks

def edge_pulses(wave, starts, low, high, rise, length, fall, noise=0):
    """Pulses from low to high, each rising over rise samples from its start and held for length samples."""
    for start in starts:
        wave.ramp(start, rise, high, noise)
        wave.ramp(start + rise + length, fall, low, noise)


def square_steps(wave, start, end, period, low, high):
    index = start
    while index + period <= end:
        wave.step(index, high)
        wave.step(index + period // 2, low)
        index += period


def band_words(wave, first_cycle, last_cycle, lane0, others):
    """Words that hold lane0 at lane 0 and others at lanes 1 to 15."""
    for cycle in range(first_cycle, last_cycle + 1):
        wave.step(sample(cycle), lane0)
        wave.step(sample(cycle, 1), others)


def noisy_edges(wave, rng, first_cycle, last_cycle, spacing, low=60, high=200, quiet=()):
    """Steps from low to high at random lanes, spacing cycles apart on average, held a few words.

    No step falls near an arm in quiet, so the records do not depend on the arm's latency.
    """
    cycle = first_cycle
    while cycle < last_cycle:
        if not any(arm - 8 <= cycle <= arm + ARM_WINDOW + 40 for arm in quiet):
            start = sample(cycle, rng.randrange(16))
            wave.step(start, high)
            wave.step(start + rng.randrange(20, 60), low)
        cycle += spacing + rng.randrange(-spacing // 4, spacing // 4 + 1)


# Runs

def workload():
    run = Run("workload", 16000, "sustained four-channel acquisition with reads")
    rng = random.Random(11)
    arm, disarm = 400, 14600
    values = registers(trigger(0, 1, b_mode=2), bank_map(0, [0, 1, 2, 3]), pre=12, post=12, b_param=3, holdoff=3000,
                       channels={0: (levels(130, 12), qualifier(0, 0, 1), widths(0)),
                                 1: (levels(125, 15), qualifier(0, 1, 2), widths(0)),
                                 2: (levels(128, 6, 60, 6), qualifier(3, 0, 1), widths(0)),
                                 3: (levels(100, 20), qualifier(2, 0, 2), widths(5, 40))})
    run.waves[0] = Wave(60, 4)
    run.waves[1] = Wave(200, 3)
    starts = [sample(arm + 300 + 650 * pulse, rng.randrange(16)) for pulse in range(21)]
    edge_pulses(run.waves[0], starts, 60, 200, 5, 500, 9, 4)
    for start in starts:
        for burst in range(5):
            begin = start + 40 + 45 * burst + rng.randrange(8)
            run.waves[1].ramp(begin, 3, 40)
            run.waves[1].ramp(begin + 23, 3, 200)
    run.waves[2] = Wave(30, 5)
    for period in range(run.cycles * 16 // 2500):
        run.waves[2].to(2500 * period + 1250, 220)
        run.waves[2].to(2500 * period + 2500, 30)
    run.waves[3] = Wave(128, 100)
    run.add(Session(values, arm, disarm, disarm + 400, WINDOW | COLLISIONS, random_reads=8, max_pop=420))
    return run


def idle():
    run = Run("idle", 6000, "a short acquisition, then disarmed with samples streaming")
    rng = random.Random(12)
    values = registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=8, post=8, holdoff=4000,
                       channels={0: (levels(130, 12), qualifier(0, 0, 1), widths(0)),
                                 1: (levels(120, 10), qualifier(1, 0, 2), widths(30)),
                                 2: (levels(128, 8), qualifier(0, 1, 1), widths(0)),
                                 3: (levels(128, 8), qualifier(0, 0, 2), widths(0))})
    run.waves[0] = Wave(60, 3)
    noisy_edges(run.waves[0], rng, 700, 5900, 300)
    for channel in (1, 2, 3):
        run.waves[channel] = Wave(128, 60 + 20 * channel)
    run.add(Session(values, 400, 2400, 2800, WINDOW))
    run.parameters = [3000, 5800]
    return run


def maps():
    run = Run("maps", 27000, "the three bank maps, both decimations and full rate, reads and collisions,"
              " a record kept over a re-arm with a new map")
    rng = random.Random(13)
    for channel in range(4):
        run.waves[channel] = Wave(60, 3)
        noisy_edges(run.waves[channel], rng, 300 + 37 * channel, 26800, 180 + 20 * channel)
    quiet = (levels(130, 12), qualifier(0, 0, 1), widths(0))

    def channel_set(decimations):
        return {channel: (levels(130, 12), qualifier(0, 0, decimation), widths(0))
                for channel, decimation in decimations.items()}

    run.add(Session(registers(trigger(2), bank_map(0, [2, 0, 3, 1]), pre=8, post=20, holdoff=9600,
                              channels=channel_set({0: 2, 1: 1, 2: 1, 3: 2})),
                    400, 4000, 4400, WINDOW | COLLISIONS, random_reads=12, max_pop=400))
    run.add(Session(registers(trigger(1, b_mode=1), bank_map(1, [1, 3]), pre=10, post=30, b_param=100, holdoff=9600,
                              channels=channel_set({0: 1, 1: 0, 2: 1, 3: 1})),
                    4700, 9000, 9400, WINDOW | COLLISIONS, random_reads=12, max_pop=400))

    # The single-mode record stays unpopped while the map changes and the next session arms, and is popped only once
    # that session's first record waits complete behind it.
    kept = run.add(Session(registers(trigger(0, single=1), bank_map(2, [0]), pre=500, post=523, holdoff=0xFFFFFF,
                                     channels=channel_set({0: 0, 1: 1, 2: 1, 3: 1})),
                           9700, 0, 13000, WINDOW | SINGLE, action=KEEP_OVER_REARM, allow_stop=True))
    after = run.add(Session(registers(trigger(3), bank_map(2, [2]), pre=40, post=60, holdoff=9600,
                                      channels={**channel_set({0: 1, 2: 2, 3: 1}), 1: (quiet[0], qualifier(0, 0, 3), 0)}),
                            16000, 20500, 20900, WINDOW | COLLISIONS | BACKPRESSURE, random_reads=12, max_pop=400))
    assert kept.values[model.BANK_MAP] != after.values[model.BANK_MAP]

    run.add(Session(registers(trigger(0, 3, b_mode=2), bank_map(1, [3, 0]), pre=20, post=30, b_param=2, holdoff=9600,
                              channels=channel_set({0: 0, 1: 1, 2: 1, 3: 2})),
                    21300, 25800, 26200, WINDOW | COLLISIONS, random_reads=12, max_pop=400))
    return run


def overflow():
    run = Run("overflow", 50000, "triggers faster than pops: full FIFO, drops, the writer's stop and resume")
    rng = random.Random(14)
    run.waves[0] = Wave(60, 2)
    noisy_edges(run.waves[0], rng, 500, 43800, 24)
    for channel in (1, 2, 3):
        run.waves[channel] = Wave(128, 100)
    run.valid[1] = [(0, 0, 0), (600, 2, 70)]
    run.valid[2] = [(0, 0, 0), (600, 3, 0x00410001)]
    run.valid[3] = [(0, 0, 0), (600, 2, 20)]
    fast = {0: (levels(130, 12), qualifier(0, 0, 1), 0), 1: (levels(128, 8), qualifier(0, 0, 2), 0),
            2: (levels(128, 8), qualifier(0, 0, 1), 0), 3: (levels(128, 8), qualifier(0, 0, 2), 0)}
    run.add(Session(registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=3, post=5, channels=fast),
                    400, 10000, 10400, PROPERTY | WINDOW | EXPECT_DROPS, pop_hold=50))
    run.add(Session(registers(trigger(0), bank_map(1, [0, 1]), pre=30, post=120, channels=fast),
                    16000, 30500, 30900, PROPERTY | WINDOW | EXPECT_DROPS))
    run.add(Session(registers(trigger(0), bank_map(2, [0]), pre=3, post=5, channels=fast),
                    34500, 41500, 41900, PROPERTY | WINDOW | EXPECT_DROPS | EXACT_DROPS))

    # Fill the FIFO with records that are not yet complete, one edge every two words against a POST of 120, so that
    # triggers keep coming while the oldest entry waits. Fifteen records taken one at a time first move the FIFO's
    # pointers away from entry 0. The windows are not read, since each holds 124 words.
    dense = run.add(Session(registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=3, post=120, channels=fast),
                            44300, 49000, 49400, PROPERTY | EXPECT_DROPS))
    for record in range(15):
        start = sample(dense.arm + 130 + 250 * record, rng.randrange(16))
        run.waves[0].step(start, 200)
        run.waves[0].step(start + 40, 60)
    for cycle in range(dense.arm + 4000, dense.arm + 4200, 2):
        start = sample(cycle, rng.randrange(12))
        run.waves[0].step(start, 200)
        run.waves[0].step(start + rng.randrange(4, 16), 60)
    return run


def pops():
    run = Run("pops", 20000, "pops at every phase, reads right after a pop, resets between the reads of a record")
    rng = random.Random(15)
    run.waves[0] = Wave(60, 2)
    noisy_edges(run.waves[0], rng, 600, 19800, 70, quiet=(400, 13200, 16200))
    for channel in (1, 2, 3):
        run.waves[channel] = Wave(128, 90)
    values = registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=2, post=3, holdoff=600,
                       channels={0: (levels(130, 12), qualifier(0, 0, 1), 0)})
    run.add(Session(values, 400, 12400, 12800, 0, action=REG_RESET_IN_RECORD, action_record=40, max_pop=150, pop_gap=50))
    run.add(Session(values, 13200, 16000, 16400, 0, action=SAMPLE_RESET_IN_RECORD, action_record=10, max_pop=150, pop_gap=50))
    windowed = dict(values)
    windowed[model.HOLDOFF] = 1200
    run.add(Session(windowed, 16200, 19200, 19600, WINDOW, max_pop=150, pop_gap=90))
    return run


def control():
    run = Run("control", 22000, "registers, arm refusals, writes while armed, re-arm on steady levels, single mode,"
              " first word after arm inside the band")
    rng = random.Random(16)
    base = {0: (levels(100, 20), qualifier(0, 0, 1), 0)}

    def good(changes=None):
        values = registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=8, post=8, holdoff=4000, channels=base)
        values.update(changes or {})
        return values

    # refusals
    refused = [{model.TRIGGER: trigger(0, b_mode=3)},
               {model.TRIGGER: trigger(0, b_mode=2), model.B_PARAM: 0},
               {model.BANK_MAP: bank_map(0, [0, 1, 2, 3]) | 3},
               {model.BANK_MAP: 0 | (0 << 2) | (0 << 4) | (2 << 6) | (3 << 8)},
               {model.qualifier_address(0): qualifier(0, 0, 0)},
               {model.qualifier_address(2): qualifier(0, 0, 3)},
               {model.PRE: 256, model.POST: 256}]
    arm = 1400
    for changes in refused:
        run.add(Session(good(changes), arm, arm + 10, arm + 20, EXPECT_REFUSED))
        arm += 300

    # re-arm on a steady level above, then below, the level, each after a disarm with events in flight
    wave = Wave(60, 0)
    first = run.add(Session(good(), arm, arm + 1402, arm + 1900, WINDOW | WRITE_WHILE_ARMED, max_pop=250, pop_gap=200))
    square_steps(wave, sample(arm + 150), sample(first.disarm + 60), 80, 60, 160)
    wave.step(sample(first.disarm + 60) + 3, 110)
    above = run.add(Session(good(), first.disarm + 700, first.disarm + 2052, first.disarm + 2600, WINDOW, max_pop=250, pop_gap=200))
    wave.hold(sample(above.arm + 250))
    wave.ramp(sample(above.arm + 250), 6, 135)
    wave.ramp(sample(above.arm + 262), 6, 110)
    wave.ramp(sample(above.arm + 300), 6, 60)
    wave.step(sample(above.arm + 340, 9), 160)
    square_steps(wave, sample(above.arm + 420), sample(above.disarm + 60), 96, 60, 160)
    wave.step(sample(above.disarm + 60) + 5, 95)
    below = run.add(Session(good(), above.disarm + 700, above.disarm + 1500, above.disarm + 1900, WINDOW, max_pop=250, pop_gap=200))
    wave.hold(sample(below.arm + 250))
    wave.step(sample(below.arm + 250, 6), 160)
    wave.step(sample(below.arm + 300, 2), 60)
    wave.step(sample(below.arm + 500, 13), 170)

    # a first word of a pulse that began before arm is no glitch
    glitch = run.add(Session(good({model.qualifier_address(0): qualifier(1, 0, 1), model.widths_address(0): widths(5000)}),
                             below.disarm + 700, below.disarm + 1500, below.disarm + 1900, WINDOW))
    wave.step(sample(glitch.arm - 200, 4), 160)
    wave.step(sample(glitch.arm + 150, 7), 40)
    wave.step(sample(glitch.arm + 400, 3), 160)
    wave.step(sample(glitch.arm + 406, 7), 40)
    wave.step(sample(glitch.arm + 600, 3), 160)
    wave.step(sample(glitch.arm + 1000, 3), 40)

    # single mode: one record, then ARMED falls by itself
    single = run.add(Session(good({model.TRIGGER: trigger(0, single=1), model.HOLDOFF: 0xFFFFFF}),
                             glitch.disarm + 700, 0, glitch.disarm + 1700, WINDOW | SINGLE | WRITE_WHILE_ARMED))
    wave.hold(sample(single.arm + 200))
    noisy_edges(wave, rng, single.arm + 200, single.end + 300, 100)

    # first word after arm inside the band, then a fall through the lower threshold
    # The first session's lane 0 sits on the level and the rest on the lower threshold, with A low before arm and the
    # words around arm invalid. The second's lane 0 sits one below the level and the rest on the upper threshold, with
    # A high before arm, so only its second fall is an event.
    falling = good({model.qualifier_address(0): qualifier(0, 1, 1)})
    at_level = run.add(Session(falling, single.end + 1200, single.end + 1800, single.end + 2200, WINDOW,
                               action=FIRST_WORD_IN_BAND, action_record=1, max_pop=250, pop_gap=200))
    first_valid = at_level.arm + ARM_WINDOW + 17
    run.invalid(0, at_level.arm - 4, first_valid - 1)
    band_words(wave, first_valid, at_level.arm + 110, 100, 80)
    wave.step(sample(at_level.arm + 130, 3), 110)
    wave.ramp(sample(at_level.arm + 130, 9), 5, 50)
    wave.step(sample(at_level.arm + 250, 6), 160)
    wave.ramp(sample(at_level.arm + 420, 2), 7, 40)
    wave.step(sample(at_level.arm + 480, 11), 160)
    below_level = run.add(Session(falling, at_level.disarm + 700, at_level.disarm + 1300, at_level.disarm + 1700,
                                  WINDOW, action=FIRST_WORD_IN_BAND, action_record=0, max_pop=250, pop_gap=200))
    band_words(wave, below_level.arm - 8, below_level.arm + 110, 99, 120)
    wave.step(sample(below_level.arm + 130, 4), 115)
    wave.ramp(sample(below_level.arm + 130, 8), 6, 50)
    wave.step(sample(below_level.arm + 200, 5), 160)
    wave.ramp(sample(below_level.arm + 300, 7), 4, 60)
    run.waves[0] = wave
    for channel in (1, 2, 3):
        run.waves[channel] = Wave(128, 50)
    check_first_word(run, at_level, single)
    check_first_word(run, below_level, at_level)
    return run


def sequencer():
    run = Run("sequencer", 16000, "B by count and delay, A and B in one word and one channel, holdoff mid-word")
    waves = [Wave(60), Wave(60), Wave(200), Wave(60)]

    def rises(channel, cycle, lane_list, low=60, high=200):
        for lane in lane_list:
            waves[channel].step(sample(cycle, lane), high)
            waves[channel].step(sample(cycle, lane) + 1 if lane < 15 else sample(cycle + 1, 0), low)

    def falls(channel, cycle, lane_list, low=60, high=200):
        for lane in lane_list:
            waves[channel].step(sample(cycle, lane), low)
            waves[channel].step(sample(cycle, lane) + 1 if lane < 15 else sample(cycle + 1, 0), high)

    edge = (levels(130, 12), qualifier(0, 0, 1), 0)
    fall_edge = (levels(130, 12), qualifier(0, 1, 1), 0)

    # B count across channels
    run.add(Session(registers(trigger(0, 1, b_mode=2), bank_map(0, [0, 1, 2, 3]), pre=4, post=8, b_param=3,
                                      channels={0: edge, 1: edge}), 400, 1500, 1900, WINDOW))
    rises(1, 700, [1, 3, 5, 9, 13])
    rises(0, 700, [3])
    rises(0, 850, [10])
    rises(1, 850, [12])
    rises(1, 851, [0, 4])
    rises(0, 1000, [15])
    rises(1, 1003, [2, 7, 14])
    rises(1, 1148, [2, 6, 9])
    rises(0, 1150, [0])
    rises(1, 1151, [3, 6, 9])

    # A and B on one channel
    run.add(Session(registers(trigger(2, 2, b_mode=2), bank_map(0, [0, 1, 2, 3]), pre=4, post=8, b_param=2,
                                    channels={2: fall_edge}), 2200, 3000, 3400, WINDOW))
    falls(2, 2500, [1, 6, 11], high=200)
    falls(2, 2700, [14])
    falls(2, 2701, [2, 8])

    # holdoff ending mid-word, and one trigger a word
    holdoff = 16 * 120 + 3
    run.add(Session(registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=4, post=8, holdoff=holdoff,
                                     channels={0: edge}), 3700, 5200, 5600, WINDOW))
    rises(0, 4000, [4])
    rises(0, 4120, [5, 9])
    rises(0, 4239, [15])
    rises(0, 4240, [12])
    rises(0, 4361, [2, 10])
    rises(0, 4480, [3])
    rises(0, 4481, [1])
    run.add(Session(registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=4, post=8, channels={0: edge}),
                           5500, 6300, 6700, WINDOW))
    rises(0, 5800, [2, 10])
    rises(0, 5801, [1])
    rises(0, 5900, [0, 15])

    # B by delay, with the trigger's word invalid in the A channel and valid in the other
    run.add(Session(registers(trigger(1, b_mode=1), bank_map(1, [0, 1]), pre=4, post=6, b_param=37, holdoff=200,
                                      channels={0: (levels(130, 12), qualifier(0, 0, 1), 0),
                                                1: (levels(130, 12), qualifier(0, 0, 2), 0)}),
                            7000, 8200, 8600, WINDOW))
    rises(1, 7300, [5])
    rises(1, 7301, [3])
    run.invalid(1, 7302)
    rises(1, 7500, [12])
    rises(1, 7503, [14])
    rises(1, 7504, [0])
    run.add(Session(registers(trigger(1, b_mode=1), bank_map(1, [0, 1]), pre=4, post=6, b_param=3,
                                     channels={1: (levels(130, 12), qualifier(0, 0, 2), 0)}), 8900, 9800, 10200, WINDOW))
    rises(1, 9200, [7])
    rises(1, 9300, [14])
    run.add(Session(registers(trigger(1, b_mode=1), bank_map(1, [0, 1]), pre=4, post=6, b_param=1000, holdoff=100,
                                    channels={1: (levels(130, 12), qualifier(0, 0, 2), 0)}), 10500, 11800, 12200, WINDOW))
    rises(1, 10800, [0])
    rises(1, 10820, [4])
    rises(1, 10900, [9])

    # single mode with a count across channels
    run.add(Session(registers(trigger(2, 3, b_mode=2, single=1), bank_map(1, [2, 3]), pre=6, post=10, b_param=2,
                              holdoff=0xFFFFFF, channels={2: edge, 3: fall_edge}), 12500, 0, 13500, WINDOW | SINGLE))
    waves[2].step(sample(12400), 60)
    waves[3].step(sample(12400), 200)
    rises(2, 12800, [6])
    falls(3, 12800, [4, 9])
    falls(3, 12801, [1, 12])
    rises(2, 13000, [3])
    falls(3, 13000, [5, 8])
    for channel in range(4):
        run.waves[channel] = waves[channel]
    return run


def crossings():
    run = Run("crossings", 30000, "qualifiers, lane 0 crossings, slow edges in the band, fractions")
    rng = random.Random(17)
    waves = [Wave(40 + 20 * channel, 0) for channel in range(4)]
    full = bank_map(0, [0, 1, 2, 3])
    cursor = [600]

    def session(channel, settings_of_channel, length, flags=0):
        start = cursor[0]
        values = registers(trigger(channel), full, pre=4, post=4, channels={channel: settings_of_channel})
        made = run.add(Session(values, start, start + length, start + length + 400, flags, max_pop=200, pop_gap=60))
        cursor[0] = start + length + 700
        return made

    def random_edges(wave, first, count, rising, low_range, high_range, valley):
        cycle = first
        for _ in range(count):
            lane = rng.randrange(16)
            before = rng.randrange(*low_range) if rising else rng.randrange(*high_range)
            after = rng.randrange(*high_range) if rising else rng.randrange(*low_range)
            wave.step(sample(cycle, lane) - 3, valley)
            wave.step(sample(cycle, lane) - 1, before)
            wave.step(sample(cycle, lane), after)
            cycle += rng.randrange(70, 90)
        return cycle

    # rising edges, lane 0 with and without invalid words before, slow edges
    edge = session(0, (levels(100, 10), qualifier(0, 0, 1), 0), 3900)
    wave = waves[0]
    wave.hold(sample(edge.arm + 200))
    cycle = random_edges(wave, edge.arm + 200, 36, True, (0, 111), (111, 256), 20)
    wave.step(sample(cycle + 5), 20)
    wave.step(sample(cycle + 10), 100)
    wave.step(sample(cycle + 11, 0), 180)
    wave.step(sample(cycle + 20), 20)
    wave.step(sample(cycle + 30, 15), 95)
    wave.step(sample(cycle + 32, 0), 140)
    run.invalid(0, cycle + 31)
    wave.step(sample(cycle + 40), 20)
    wave.step(sample(cycle + 50, 15), 60)
    run.invalid(0, cycle + 51, cycle + 52)
    wave.step(sample(cycle + 53, 0), 230)
    wave.step(sample(cycle + 60), 60, 3)
    wave.ramp(sample(cycle + 70, 5), 600, 140, 3)
    wave.ramp(sample(cycle + 120), 10, 60, 0)
    wave.ramp(sample(cycle + 130, 2), 200, 108, 1)
    wave.ramp(sample(cycle + 150), 200, 92, 1)
    wave.step(sample(cycle + 170), 100, 9)
    wave.step(sample(cycle + 250), 50, 0)

    # falling edges
    fall = session(1, (levels(150, 25), qualifier(0, 1, 1), 0), 3600)
    wave = waves[1]
    wave.step(sample(fall.arm - 100), 220)
    cycle = random_edges(wave, fall.arm + 200, 36, False, (0, 125), (125, 256), 240)
    wave.step(sample(cycle + 5), 240)
    run.invalid(1, cycle + 9)
    wave.step(sample(cycle + 8, 15), 170)
    wave.step(sample(cycle + 10, 0), 30)
    wave.step(sample(cycle + 20), 240, 3)
    wave.ramp(sample(cycle + 30, 9), 500, 100, 3)
    wave.step(sample(cycle + 80), 220, 0)

    # glitch and pulse width, counting only valid words
    def pulses(channel, first, widths_list, high, low, cross_invalid):
        wave = waves[channel]
        cycle = first
        for width in widths_list:
            start = sample(cycle, rng.randrange(16))
            wave.step(start, high)
            wave.step(start + width, low)
            cycle = (start + width) // 16 + 12
        if cross_invalid:
            wave.step(sample(cycle, 10), high)
            run.invalid(channel, cycle + 1)
            wave.step(sample(cycle + 2, 4), low)
            cycle += 14
        return cycle

    glitch_high = session(2, (levels(120, 10), qualifier(1, 0, 1), widths(20)), 1200)
    waves[2].hold(sample(glitch_high.arm + 200))
    pulses(2, glitch_high.arm + 200, [5, 19, 20, 21, 100, 1, 3], 200, 40, True)
    glitch_low = session(3, (levels(120, 10), qualifier(1, 1, 1), widths(20)), 1200)
    waves[3].step(sample(glitch_low.arm - 150), 200)
    pulses(3, glitch_low.arm + 200, [5, 19, 20, 21, 100, 2], 30, 200, True)
    width_high = session(0, (levels(120, 10), qualifier(2, 0, 1), widths(10, 30)), 1200)
    waves[0].step(sample(width_high.arm - 150), 40)
    pulses(0, width_high.arm + 200, [9, 10, 20, 30, 31, 12, 29], 200, 40, True)
    width_long = session(1, (levels(120, 10), qualifier(2, 1, 1), widths(60000, 65535)), 5200)
    waves[1].step(sample(width_long.arm - 150), 200)
    waves[1].step(sample(width_long.arm + 200, 3), 30)
    waves[1].step(sample(width_long.arm + 4600, 11), 200)

    # runt pulses of both polarities
    runt = (levels(180, 5, 80, 5), qualifier(3, 0, 1), 0)
    runt_low = session(2, runt, 1200)
    wave = waves[2]
    wave.step(sample(runt_low.arm - 150), 50)
    cycle = runt_low.arm + 200
    for peak in (120, 220, 150, 179, 186, 100):
        wave.ramp(sample(cycle, rng.randrange(16)), 7, peak)
        wave.ramp(sample(cycle + 3, rng.randrange(16)), 9, 50)
        cycle += 30
    wave.step(sample(cycle, 5), 220)
    wave.step(sample(cycle + 4, 2), 50)
    wave.step(sample(cycle + 30, 7), 120)
    wave.step(sample(cycle + 31, 2), 50)
    runt_high = session(3, (levels(180, 5, 80, 5), qualifier(3, 1, 1), 0), 1200)
    wave = waves[3]
    wave.step(sample(runt_high.arm - 150), 220)
    cycle = runt_high.arm + 200
    for trough in (150, 20, 100, 74, 86, 170):
        wave.ramp(sample(cycle, rng.randrange(16)), 7, trough)
        wave.ramp(sample(cycle + 3, rng.randrange(16)), 9, 220)
        cycle += 30
    wave.step(sample(cycle, 5), 20)
    wave.step(sample(cycle + 4, 2), 220)

    # thresholds past the sample range are never crossed
    never_up = session(0, (levels(250, 10), qualifier(0, 0, 1), 0), 600)
    waves[0].step(sample(never_up.arm - 150), 100)
    square_steps(waves[0], sample(never_up.arm + 100), sample(never_up.arm + 500), 64, 0, 255)
    never_down = session(1, (levels(5, 10), qualifier(0, 1, 1), 0), 600)
    waves[1].step(sample(never_down.arm - 150), 100)
    square_steps(waves[1], sample(never_down.arm + 100), sample(never_down.arm + 500), 64, 0, 255)
    assert cursor[0] < run.cycles
    for channel in range(4):
        run.waves[channel] = waves[channel]
    return run


def qualifiers():
    run = Run("qualifiers", 60000, "every qualifier and slope on every channel, at every lane, with B delays and a long POST")
    rng = random.Random(19)
    waves = [Wave(100, 0) for _ in range(4)]
    cursor = [500]

    # Draw levels whose thresholds leave room for full and runt pulses
    def draw_levels():
        while True:
            level_a = rng.randrange(130, 215)
            hysteresis_a = rng.randrange(1, 40)
            level_b = rng.randrange(40, 110)
            hysteresis_b = rng.randrange(1, 64)
            if level_a + hysteresis_a > 248 or level_b - hysteresis_b < 8:
                continue
            if level_b + hysteresis_b + 6 > level_a + hysteresis_a or level_b - hysteresis_b + 6 > level_a - hysteresis_a:
                continue
            return level_a, hysteresis_a, level_b, hysteresis_b

    def draw_widths(long_widths):
        if long_widths:
            low = rng.randrange(17, 120)
            return low, low + rng.randrange(0, 90)
        low = rng.randrange(4, 13)
        return low, min(15, low + rng.randrange(0, 7))

    # Draw bursts of one to three pulses at random lanes
    def bursts(channel, first, last, kind, slope, thresholds, long_widths, width_pair):
        level_a, hysteresis_a, level_b, hysteresis_b = thresholds
        upper_a, lower_a = level_a + hysteresis_a, level_a - hysteresis_a
        upper_b, lower_b = level_b + hysteresis_b, level_b - hysteresis_b
        wave = waves[channel]
        floor = min(lower_a, lower_b)
        base = rng.randrange(0, floor - 2) if not slope else rng.randrange(upper_a + 2, 256)
        wave.step(sample(first - 60), base)
        index = sample(first, rng.randrange(16))
        while index < sample(last):
            for _ in range(rng.choice((1, 1, 2) if kind == 0 else (1, 1, 2, 3))):
                if kind == 3 and rng.random() < 0.6:
                    if slope:
                        peak = rng.randrange(lower_b + 1, lower_a - 1)
                    else:
                        peak = rng.randrange(upper_b + 1, upper_a)
                elif slope:
                    peak = rng.randrange(0, floor - 1)
                else:
                    peak = rng.randrange(upper_a + 1, 256)
                if kind == 1:
                    width = rng.randrange(max(1, width_pair[0] - 12), width_pair[0] + 4)
                elif kind == 2:
                    width = rng.randrange(max(1, width_pair[0] - 3), width_pair[1] + 4)
                else:
                    width = rng.randrange(1, 18)
                rise = rng.choice((0, 0, 1, 2, 3, 5))
                fall = rng.choice((0, 0, 1, 2, 3, 5))
                if rise:
                    wave.ramp(index, rise, peak)
                else:
                    wave.step(index, peak)
                index = wave.index + width
                if fall:
                    wave.ramp(index, fall, base)
                else:
                    wave.step(index, base)
                index = wave.index + rng.randrange(1, 12)
            index += 16 * rng.randrange(48, 72)
        wave.hold(sample(last + 20))

    def add_session(channel, kind, slope, events, b_mode=0, b_param=0, post=3, map_value=None, flags=0,
                    long_widths=False, decimation=None):
        start = cursor[0]
        thresholds = draw_levels()
        width_pair = draw_widths(long_widths)
        decimation = decimation if decimation is not None else 1 + (kind + slope + channel) % 2
        setting = (levels(*thresholds), qualifier(kind, slope, decimation), widths(*width_pair))
        values = registers(trigger(channel, b_mode=b_mode), map_value or bank_map(0, [0, 1, 2, 3]), pre=2, post=post,
                           b_param=b_param, channels={channel: setting})
        length = 150 + 60 * events + post
        made = run.add(Session(values, start, start + length, start + length + 400, flags, max_pop=80, pop_gap=30,
                                occupancy=10))
        bursts(channel, start + 130, start + length - 60 - post, kind, slope, thresholds, long_widths, width_pair)
        cursor[0] = start + length + 850
        return made

    # Sweep the kinds, slopes and channels
    # A long B delay gets a POST of 12, so that an older record still waits in the FIFO when a fraction comes
    # before its trigger is decided. Its windows are not read, since those reads would hold the pops back.
    delays = [0, 5, 9, 14, 23, 250, 333, 41]
    for channel in range(4):
        for slope in (0, 1):
            delay = delays[2 * channel + slope]
            add_session(channel, 0, slope, 9, b_mode=1, b_param=delay, post=12 if delay > 200 else 3,
                        flags=0 if delay > 200 else WINDOW)
            add_session(channel, 1, slope, 9)
            add_session(channel, 2, slope, 9)
            add_session(channel, 3, slope, 9)
        add_session(channel, 1 + channel % 2, channel % 2, 8, long_widths=True)

    # Record a POST past 256 words at full rate in one group of four pairs
    add_session(0, 0, 0, 2, post=270, map_value=bank_map(2, [0]), decimation=0, flags=WINDOW)
    assert cursor[0] < run.cycles, cursor[0]
    for channel in range(4):
        run.waves[channel] = waves[channel]
    return run


def resets():
    run = Run("resets", 40000, "each reset alone and both, mid-traffic and in each cycle of every transfer")
    rng = random.Random(18)
    run.waves[0] = Wave(60, 0)
    noisy_edges(run.waves[0], rng, 100, 39800, 40)
    for channel in (1, 2, 3):
        run.waves[channel] = Wave(128, 90)
    values = registers(trigger(0), bank_map(0, [0, 1, 2, 3]), pre=2, post=4,
                       channels={0: (levels(130, 12), qualifier(0, 0, 1), 0), 1: (levels(128, 8), qualifier(0, 0, 2), 0),
                                 2: (levels(128, 8), qualifier(0, 0, 1), 0), 3: (levels(128, 8), qualifier(0, 0, 2), 0)})
    run.add(Session(values, 0, 39000, run.cycles, PROPERTY | WINDOW))
    return run


def thresholds():
    run = Run("thresholds", 65000, "B levels bit by bit, and B by count over dense qualifier patterns at every lane")
    rng = random.Random(20)
    waves = [Wave(60, 0) for _ in range(4)]
    cursor = [500]

    def add_session(values, length):
        start = cursor[0]
        made = run.add(Session(values, start, start + length, start + length + 400, 0, max_pop=80, pop_gap=30,
                               occupancy=10))
        cursor[0] = start + length + 500
        return made

    # Walk single bits through the B level and hysteresis with runt pulses
    # A pulse to exactly the upper B threshold must not set the runt state, one sample above must. The fall then
    # steps across the lower B threshold by at most 64, so that the fraction shows every bit of it.
    pairs = [(171, 1), (87, 2), (55, 4), (212, 8), (31, 16), (144, 32), (66, 64), (200, 130), (100, 0)]
    for channel in range(4):
        for level_b, hysteresis_b in pairs:
            setting = (levels(240, 4, level_b, hysteresis_b), qualifier(3, 0, 1 + channel % 2), widths(0))
            made = add_session(registers(trigger(channel), bank_map(0, [0, 1, 2, 3]), pre=2, post=3,
                                         channels={channel: setting}), 400)
            wave = waves[channel]
            wave.step(sample(made.arm - 60), 0)
            upper, lower = level_b + hysteresis_b, level_b - hysteresis_b
            cycle = made.arm + 130
            for above in (0, 1, 1, 0, 1, 1):
                index = sample(cycle, rng.randrange(16))
                peak = min(upper + above, 235)
                wave.step(index, peak)
                if above and upper + above <= 235:
                    margin = min(rng.choice((1, 9, 23, 40, 57)), 243 - lower)
                    wave.step(index + 3, lower + margin)
                    wave.step(index + 4, max(0, lower - (64 - margin)))
                else:
                    wave.step(index + 3, 0)
                wave.step(index + 5, 0)
                cycle += 40

    # Count every qualified lane of the B mask, with A on a clean edge of the next channel
    # Dense runs of levels in and between the hysteresis bands make many events in a word, so that a wrong
    # mask bit at any lane before the N-th event moves the trigger.
    kinds = [(levels(200, 5, 80, 5), qualifier(3, 0, 1), widths(0), (20, 78, 150, 198, 230)),
             (levels(200, 5, 80, 5), qualifier(3, 1, 1), widths(0), (20, 78, 150, 198, 230)),
             (levels(120, 10), qualifier(2, 0, 1), widths(3, 6), (20, 115, 230)),
             (levels(120, 10), qualifier(2, 1, 2), widths(2, 9), (20, 125, 230)),
             (levels(120, 10), qualifier(1, 0, 1), widths(4), (20, 115, 230)),
             (levels(120, 10), qualifier(1, 1, 2), widths(7), (20, 125, 230))]
    for channel in range(4):
        a_channel = (channel + 1) % 4
        for level, kind, width, alphabet in kinds:
            count = rng.randrange(2, 6)
            values = registers(trigger(a_channel, channel, b_mode=2), bank_map(0, [0, 1, 2, 3]), pre=2, post=3,
                               b_param=count, channels={a_channel: (levels(130, 12), qualifier(0, 0, 1), widths(0)),
                                                        channel: (level, kind, width)})
            blocks = 12
            made = add_session(values, 200 + 50 * blocks)
            wave = waves[channel]
            base = alphabet[0]
            wave.step(sample(made.arm - 60), base)
            waves[a_channel].step(sample(made.arm - 60), 60)
            for block in range(blocks):
                cycle = made.arm + 130 + 50 * block
                waves[a_channel].step(sample(cycle, rng.randrange(16)), 200)
                waves[a_channel].step(sample(cycle + 8), 60)
                index = sample(cycle - 1, rng.randrange(16))
                while index < sample(cycle + 9):
                    wave.step(index, rng.choice(alphabet))
                    index += rng.choice((1, 1, 1, 2, 2, 3, 4, 5, 7, 9))
                wave.step(index, base)
    assert cursor[0] < run.cycles, cursor[0]
    for channel in range(4):
        run.waves[channel] = waves[channel]
    return run


def lanes():
    run = Run("lanes", 34000, "runt thresholds and the carried runt state at every lane, in-word pulse widths at every end lane")
    rng = random.Random(21)
    waves = [Wave(0, 0) for _ in range(4)]
    cursor = [400]

    def add_session(channel, setting, events, spacing):
        start = cursor[0]
        length = 130 + spacing * events + 40
        values = registers(trigger(channel), bank_map(0, [0, 1, 2, 3]), pre=2, post=3, channels={channel: setting})
        made = run.add(Session(values, start, start + length, start + length + 400, 0, max_pop=80, pop_gap=30,
                               occupancy=10))
        cursor[0] = start + length + 450
        return made

    # Runt pulses with slope 0, one lane at a time
    # Each slot first sets the runt state at lane L of a word that starts low, then falls through the lower B
    # threshold at lane L of the next word by one step (lower, then lower - 1), so a threshold bit that reads 0
    # moves the event. A full pulse then clears the state. A second pulse starts a word in the band and clears
    # the state at lane L by rising above A, which must leave no event at the fall that follows.
    def runt_rising(channel, lower_b, level_a, low, band, high):
        setting = (levels(level_a, 4, lower_b + 1, 1), qualifier(3, 0, 1 + channel % 2), widths(0))
        made = add_session(channel, setting, 16, 40)
        wave = waves[channel]
        wave.step(sample(made.arm - 60), low)
        for lane in range(16):
            cycle = made.arm + 130 + 40 * lane
            wave.step(sample(cycle, lane), band)
            wave.step(sample(cycle + 1, lane) - 1, lower_b)
            wave.step(sample(cycle + 1, lane), lower_b - 1)
            wave.step(sample(cycle + 1, lane) + 1, low)
            wave.step(sample(cycle + 3, 5), high)
            wave.step(sample(cycle + 5, 9), low)
            wave.step(sample(cycle + 10, 3), band)
            wave.step(sample(cycle + 11, lane), high)
            wave.step(sample(cycle + 13, 7), low)

    # Runt pulses with slope 1, the mirror image from a high level
    # The event rises through the upper A threshold by one step, and the clearing pulse falls below B.
    def runt_falling(channel, upper_a, level_b, low, band, high):
        setting = (levels(upper_a - 5, 5, level_b, 5), qualifier(3, 1, 1 + channel % 2), widths(0))
        made = add_session(channel, setting, 16, 40)
        wave = waves[channel]
        wave.step(sample(made.arm - 60), high)
        for lane in range(16):
            cycle = made.arm + 130 + 40 * lane
            wave.step(sample(cycle, lane), band)
            wave.step(sample(cycle + 1, lane) - 1, upper_a)
            wave.step(sample(cycle + 1, lane), upper_a + 1)
            wave.step(sample(cycle + 1, lane) + 1, high)
            wave.step(sample(cycle + 3, 5), low)
            wave.step(sample(cycle + 5, 9), high)
            wave.step(sample(cycle + 10, 3), band)
            wave.step(sample(cycle + 11, lane), low)
            wave.step(sample(cycle + 13, 7), high)

    # Pulses of exactly the qualified width, ending at every lane
    # Pulses of width 1 at random lanes before each one give the width encoder earlier crossings to pass over.
    def widths_at_lanes(channel, width, slope):
        setting = (levels(120, 10), qualifier(2, slope, 1 + channel % 2), widths(width, width))
        base, peak = (200, 40) if slope else (40, 200)
        made = add_session(channel, setting, 16 - width, 36)
        wave = waves[channel]
        wave.step(sample(made.arm - 60), base)
        for end in range(width, 16):
            cycle = made.arm + 130 + 36 * (end - width)
            start = end - width
            lane = 0
            while lane + 1 < start:
                if rng.random() < 0.5:
                    wave.step(sample(cycle, lane), peak)
                    wave.step(sample(cycle, lane + 1), base)
                    lane += 2
                lane += 1
            wave.step(sample(cycle, start), peak)
            wave.step(sample(cycle, end), base)

    # Runt pulses with A below B, slope 0
    # The first valid word after arm is held back past the arm's latency and sets the runt state, which must
    # still end at 0, so the fall once the pre-trigger fill is done gives no event. Each later pulse then passes a whole word
    # above both thresholds with the runt state set, and its fall through B must be an event.
    def runt_inverted(channel):
        setting = (levels(80, 5, 180, 5), qualifier(3, 0, 1 + channel % 2), widths(0))
        made = add_session(channel, setting, 8, 40)
        wave = waves[channel]
        wave.step(sample(made.arm - 60), 20)
        first = made.arm + ARM_WINDOW + 40
        run.invalid(channel, made.arm - 20, first - 1)
        wave.step(sample(first, 5), 130)
        wave.step(sample(first, 12), 230)
        wave.step(sample(first + 3, 2), 130)
        wave.step(sample(first + 3, 9), 20)
        for pulse in range(8):
            cycle = first + 20 + 40 * pulse
            lane = (5 * pulse + 3) % 16
            wave.step(sample(cycle, lane), 130)
            wave.step(sample(cycle + 1, lane), 230)
            wave.step(sample(cycle + 3, lane), 130)
            wave.step(sample(cycle + 4, 5), 20)

    for channel in range(4):
        runt_inverted(channel)
        if channel % 2 == 0:
            runt_rising(channel, 170, 240, 100, 200, 250)
            runt_falling(channel, 85, 30, 5, 50, 150)
        else:
            runt_rising(channel, 85, 200, 40, 150, 250)
            runt_falling(channel, 170, 80, 20, 120, 220)
        for width in (2, 3, 4, 5):
            widths_at_lanes(channel, width, (width + channel) % 2)
    assert cursor[0] < run.cycles, cursor[0]
    for channel in range(4):
        run.waves[channel] = waves[channel]
    return run


def record_path():
    run = Run("record_path", 35000, "records kept over new settings and a refused arm or an arm with a pop, and"
              " triggers by delay and count whose word follows a writer stop and resume, with words lost or with"
              " none valid in the stop; follows the control run")
    rng = random.Random(22)
    run.waves = [Wave(60, 3) for _ in range(4)]
    channels = {channel: (levels(128, 10), qualifier(0, 0, 1), widths(0)) for channel in range(4)}

    def rise(channel, cycle):
        start = sample(cycle, rng.randrange(16))
        run.waves[channel].step(start, 200)
        run.waves[channel].step(start + 160, 60)

    # Fix the first armed word, so that the model knows every position
    def pin(arm):
        for channel in range(4):
            run.invalid(channel, arm - 8, arm + PINNED_ARM - 1)
        return arm + PINNED_ARM

    # Records left in the FIFO, then new settings and a refused arm
    # The first map gives channel 3 a ring of 1024 words, so a position past 511 shows a cut to the next ring.
    kept = run.add(Session(registers(trigger(3), bank_map(1, [3, 1]), pre=10, post=6, channels=channels),
                           16000, 16900, 17300, RECORD_WORDS | WINDOW, action=KEEP_FOR_NEXT, occupancy=16))
    first = pin(kept.arm)
    for offset in (100, 250, 400, 600):
        rise(3, first + offset)
    run.add(Session(registers(trigger(0, b_mode=3), bank_map(0, [0, 1, 2, 3]), pre=40, post=6, channels=channels),
                    17700, 17710, 17720, EXPECT_REFUSED))

    # Records left in the FIFO, then new legal settings and one write of POP with ARM
    kept = run.add(Session(registers(trigger(2), bank_map(0, [0, 1, 2, 3]), pre=20, post=5, channels=channels),
                           19300, 19900, 20300, RECORD_WORDS | WINDOW, action=KEEP_FOR_NEXT, occupancy=16))
    first = pin(kept.arm)
    for offset in (100, 250, 400):
        rise(2, first + offset)
    popped = run.add(Session(registers(trigger(1), bank_map(1, [1, 0]), pre=31, post=8, channels=channels),
                             21000, 21700, 22100, RECORD_WORDS | WINDOW, action=POP_WITH_ARM))
    first = pin(popped.arm)
    for offset in (150, 300):
        rise(1, first + offset)

    # A trigger by delay, then one by count, whose word follows a stop and resume with less than PRE words written
    # Two channels with rings of 1024 words record, and no pop comes before the cycle in action_record. The writer
    # stops where it would reach the first record's window, 974 words after that record. Every word is invalid for
    # 61 clocks from the first pop, which covers the resume, so the words lost and every later position are fixed.
    # The next trigger then lies 20 words into the new fill, and the trigger after it counts it as dropped.
    # In a quiet stop every word is invalid from the first stopped clock instead, which comes right after the 1179th
    # word, so the stop loses no word and the fill stands. The same trigger must then be accepted, with 30 of its PRE
    # words from before the stop.
    def refill(start, b_mode, b_param, rises, quiet=False):
        values = registers(trigger(0, 1, b_mode=b_mode), bank_map(1, [0, 1]), pre=50, post=5, b_param=b_param,
                           channels=channels)
        first = start + PINNED_ARM
        hold = first + 1199
        made = run.add(Session(values, start, first + 2000, first + 2400, RECORD_WORDS | WINDOW, action=HOLD_POPS,
                               action_record=hold, allow_stop=not quiet))
        pin(start)
        for channel in range(4):
            run.invalid(channel, first + 1179 if quiet else hold, hold + 60)
        for channel, offset in rises:
            rise(channel, first + offset)
        return made

    delay = refill(22600, 1, 2000, [(0, 80), (0, 480), (0, 1155), (0, 1340)])
    count = refill(25600, 2, 2, [(0, 150), (1, 160), (1, 205), (0, 580), (1, 590), (1, 605), (0, 1150), (1, 1160),
                                 (1, 1280), (0, 1340), (1, 1350), (1, 1380)])

    # The same triggers across a quiet stop
    # These sessions leave out the second record, whose pop could come late enough for a second stop.
    quiet_delay = refill(28600, 1, 2000, [(0, 80), (0, 1155), (0, 1340)], quiet=True)
    quiet_count = refill(31600, 2, 2, [(0, 150), (1, 160), (1, 205), (0, 1150), (1, 1160), (1, 1280), (0, 1340),
                                       (1, 1350), (1, 1380)], quiet=True)
    streams = run.streams()
    for made in (delay, count):
        check_refill(run, made, streams)
    for made in (quiet_delay, quiet_count):
        check_quiet_stop(run, made, streams)
    return run


RUNS = [workload, idle, maps, overflow, pops, control, sequencer, crossings, qualifiers, resets, thresholds, lanes,
        record_path]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for build in RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        write_case(build(), arguments.out)


if __name__ == "__main__":
    main()
