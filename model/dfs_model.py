"""Bit-exact frame-level model of the DFS detector; import DfsModel, write registers, feed samples and read records, events and contexts."""

import math
from dataclasses import dataclass

import taps

# SIZES
TAPS = 8
BRANCHES = 16
SUBCHANNELS = 16
STREAMS = 2
TICKS_PER_FRAME = (2, 1)
ENTRIES = 16
RING_SLOTS = 256
TEMPLATES = 8
LEARN_LIMIT = 65535
RUN_LIMIT = 1023

# FFT kernel exponent sign, flipped by check_model.py --break
KERNEL_SIGN = -1

LANE_TAPS = taps.lane_taps(TAPS)
BRANCH_TAPS = [[LANE_TAPS[BRANCHES * lane + branch] for lane in range(TAPS)] for branch in range(BRANCHES)]

# REGISTER MAP
CTRL = 0x0004
IRQ_ENABLE = 0x0008
DET_FACTOR = 0x0010
DET_SHIFT = 0x0014
DET_LEARN = 0x0018
DET_MAX_ACTIVE = 0x001C
MAX_WIDTH = 0x0020
TPL_COMMIT = 0x0024
TPL_BASE = 0x0100

CONFIG_RESET = {
    CTRL: 0x0,
    IRQ_ENABLE: 0x0,
    DET_FACTOR: 0x40,
    DET_SHIFT: 0x0502,
    DET_LEARN: 0x40,
    DET_MAX_ACTIVE: 0x0,
    MAX_WIDTH: 0xFFF,
}

CONFIG_MASK = {
    CTRL: 0x3,
    IRQ_ENABLE: 0x3F,
    DET_FACTOR: 0xFF,
    DET_SHIFT: 0x0F07,
    DET_LEARN: 0xFFFF,
    DET_MAX_ACTIVE: 0x3FF,
    MAX_WIDTH: 0xFFF,
}

TEMPLATE_MASK = (0x0FFF0FFF, 0xFFFFF, 0xFFFFF, 0x801F1FFF)


def tpl_width(template):
    return TPL_BASE + 16 * template


def tpl_pri_min(template):
    return TPL_BASE + 16 * template + 4


def tpl_pri_max(template):
    return TPL_BASE + 16 * template + 8


def tpl_match(template):
    return TPL_BASE + 16 * template + 12


# ARITHMETIC HELPERS
def sat16(value):
    return max(-32768, min(32767, value))


def rs(value):
    return sat16((value + 1) >> 1)


REV4 = [int(f"{index:04b}"[::-1], 2) for index in range(16)]


def encode(value, mantissa_bits):
    if value < (1 << mantissa_bits):
        return value
    exponent = value.bit_length() - mantissa_bits
    return (exponent << mantissa_bits) | (value >> exponent)


def decode(packed, mantissa_bits):
    mantissa = packed & ((1 << mantissa_bits) - 1)
    exponent = packed >> mantissa_bits
    return mantissa << exponent


# CHANNELIZER
def branch_sums(history, m):
    """u(p) of frame m for p = 0 .. 15; history[t] = (i, q) of sample t since the enable."""
    sums = []
    for branch in range(BRANCHES):
        total_i = 0
        total_q = 0
        newest = 8 * m + 7 - branch
        for lane, tap in enumerate(BRANCH_TAPS[branch]):
            time = newest - 16 * lane
            if time < 0:
                break
            sample_i, sample_q = history[time]
            total_i += tap * sample_i
            total_q += tap * sample_q
        sums.append((sat16((total_i + 4096) >> 13), sat16((total_q + 4096) >> 13)))
    return sums


def fft_input(sums, m):
    vector = [None] * BRANCHES
    for branch, value in enumerate(sums):
        vector[(8 * (m % 2) - branch) % 16] = value
    return vector


_coefficients = {}


def twiddle_coefficients(j, half):
    key = (KERNEL_SIGN, j, half)
    if key not in _coefficients:
        angle = KERNEL_SIGN * 2 * math.pi * j / (2 * half)
        _coefficients[key] = (round(16384 * math.cos(angle)), round(16384 * math.sin(angle)))
    return _coefficients[key]


def twiddle(value, j, half):
    re, im = value
    c, d = twiddle_coefficients(j, half)
    if (c, d) == (16384, 0):
        return value
    if (c, d) == (0, -16384):
        return (im, -re)
    return ((re * c - im * d + 8192) >> 14, (re * d + im * c + 8192) >> 14)


def fft16(vector):
    """Streamed radix-2 DIT FFT of a(0 .. 15); returns v4(k) in subchannel order."""
    values = [vector[REV4[s]] for s in range(16)]
    for stage in range(1, 5):
        half = 1 << (stage - 1)
        for s in range(16):
            if s & half:
                continue
            top_re, top_im = values[s]
            q_re, q_im = twiddle(values[s + half], s % half, half)
            values[s] = (rs(top_re + q_re), rs(top_im + q_im))
            values[s + half] = (rs(top_re - q_re), rs(top_im - q_im))
    return values


def power(value):
    return value[0] * value[0] + value[1] * value[1]


def channelize(history, m):
    return [power(value) for value in fft16(fft_input(branch_sums(history, m), m))]


# PACKING
def pack_context(smooth, floor, active, forced, run):
    return (smooth << 30) | (floor << 12) | (active << 11) | (forced << 10) | run


def unpack_context(word):
    return (word >> 30) & 0xFFFF, (word >> 12) & 0x3FFFF, (word >> 11) & 1, (word >> 10) & 1, word & 0x3FF


def pack_record(arrival, width, peak, centre, span, stream, truncated, closed):
    return (
        (arrival & 0xFFFFFF)
        | (width << 24)
        | (peak << 36)
        | (centre << 48)
        | (span << 56)
        | (stream << 60)
        | (truncated << 61)
        | (closed << 62)
    )


@dataclass(frozen=True)
class Record:
    arrival: int
    width: int
    peak: int
    centre: int
    span: int
    stream: int
    truncated: int
    closed: int

    @classmethod
    def unpack(cls, word):
        return cls(
            word & 0xFFFFFF,
            (word >> 24) & 0xFFF,
            (word >> 36) & 0xFFF,
            (word >> 48) & 0xFF,
            (word >> 56) & 0xF,
            (word >> 60) & 1,
            (word >> 61) & 1,
            (word >> 62) & 1,
        )


def pack_event(arrival32, template, stream, count, width, centre):
    return arrival32 | (template << 32) | (stream << 35) | (count << 36) | (width << 44) | (centre << 56)


# CONFIGURATION
@dataclass(frozen=True)
class Template:
    width_min: int = 0
    width_max: int = 0
    pri_min: int = 0
    pri_max: int = 0
    count: int = 0
    span_min: int = 0
    span_max: int = 0
    enable: int = 0

    @classmethod
    def from_words(cls, words):
        width, pri_min, pri_max, match = words
        return cls(
            width & 0xFFF,
            (width >> 16) & 0xFFF,
            pri_min & 0xFFFFF,
            pri_max & 0xFFFFF,
            match & 0xFF,
            (match >> 8) & 0x1F,
            (match >> 16) & 0x1F,
            (match >> 31) & 1,
        )

    def fits(self, record):
        span = record.span * (2 if record.stream else 1)
        return (
            self.enable == 1
            and self.width_min <= record.width <= self.width_max
            and self.span_min <= span <= self.span_max
        )


class Config:
    def __init__(self):
        self.registers = dict(CONFIG_RESET)
        self.shadow = [[0, 0, 0, 0] for _ in range(TEMPLATES)]

    def write(self, address, data):
        if address in CONFIG_MASK:
            self.registers[address] = data & CONFIG_MASK[address]
            return True
        offset = address - TPL_BASE
        if 0 <= offset < 16 * TEMPLATES and offset % 4 == 0:
            word = (offset % 16) // 4
            self.shadow[offset // 16][word] = data & TEMPLATE_MASK[word]
            return True
        return False

    def template(self, index):
        return Template.from_words(self.shadow[index])

    @property
    def enables(self):
        return self.registers[CTRL]

    @property
    def factor(self):
        return self.registers[DET_FACTOR]

    @property
    def smooth_shift(self):
        return self.registers[DET_SHIFT] & 0x7

    @property
    def floor_shift(self):
        return (self.registers[DET_SHIFT] >> 8) & 0xF

    @property
    def learn(self):
        return self.registers[DET_LEARN]

    @property
    def max_active(self):
        return self.registers[DET_MAX_ACTIVE]

    @property
    def max_width(self):
        return self.registers[MAX_WIDTH] or 4095


# DETECTOR
class Detector:
    def __init__(self):
        self.contexts = [0] * (STREAMS * SUBCHANNELS)
        self.valid = [False] * (STREAMS * SUBCHANNELS)

    def restart(self, stream):
        for subchannel in range(SUBCHANNELS):
            self.valid[SUBCHANNELS * stream + subchannel] = False

    def reset(self):
        self.valid = [False] * (STREAMS * SUBCHANNELS)

    def decide(self, stream, subchannel, power_value, learn_count, config):
        index = SUBCHANNELS * stream + subchannel
        level = power_value * 256

        if not self.valid[index]:
            self.valid[index] = True
            self.contexts[index] = pack_context(encode(level, 11), encode(level, 13), 0, 0, 0)
            return False

        smooth, floor, _, forced, run = unpack_context(self.contexts[index])
        level_smooth = decode(smooth, 11)
        level_floor = decode(floor, 13)

        level_smooth += (level - level_smooth) >> config.smooth_shift
        above = 16 * level_smooth > level_floor * config.factor
        learning = learn_count < config.learn

        if not above:
            forced = 0
        elif forced:
            forced = 1
        elif config.max_active != 0 and run >= config.max_active:
            forced = 1
        else:
            forced = 0
        active = int(above and not forced and not learning)
        run = min(run + 1, RUN_LIMIT) if active else 0
        if not active:
            level_floor += (level_smooth - level_floor) >> config.floor_shift

        self.contexts[index] = pack_context(encode(level_smooth, 11), encode(level_floor, 13), active, forced, run)
        return bool(active)


# MERGER
@dataclass
class Entry:
    mask: int
    lowest: int
    highest: int
    first: int
    last: int
    peak: int
    sum_p: int
    sum_pk: int
    tick: int               # tick of the first frame
    word: int = None        # the record, once closed
    slot: int = None        # once final
    closed_at: int = None   # frame in which it closed


def widen(subchannel):
    return (0b111 << subchannel >> 1) & 0xFFFF


class Merger:
    """One 16-entry pool for each stream, with its closed entries kept in age order until their slots are final."""

    def __init__(self):
        self.pools = [[] for _ in range(STREAMS)]
        self.committed = [0] * STREAMS
        self.given = [0] * STREAMS
        self.read = [0] * STREAMS
        self.written = [{} for _ in range(STREAMS)]
        self.dropped = [0] * STREAMS

        # diagnostics for the case generator
        self.hazards = []
        self.lifetimes = [[] for _ in range(STREAMS)]
        self.bridges = [[] for _ in range(STREAMS)]    # frame, first frames and closed records moved, per join

    def restart(self, stream):
        self.pools[stream] = []
        self.committed[stream] = 0
        self.given[stream] = 0
        self.read[stream] = 0
        self.written[stream] = {}

    def reset(self):
        for stream in range(STREAMS):
            self.restart(stream)
        self.dropped = [0] * STREAMS

    def open_count(self, stream):
        return sum(entry.word is None for entry in self.pools[stream])

    def take(self, stream, frame, subchannel, power_value, tick):
        pool = self.pools[stream]
        matches = [entry for entry in pool if entry.word is None and entry.mask >> subchannel & 1]
        if len(matches) > 1:
            joined = next(index for index, entry in enumerate(pool) if entry is matches[1])
            waiting = sum(entry.word is not None for entry in pool[joined:])
            self.bridges[stream].append((frame, [entry.first for entry in matches], waiting))
        if len(matches) > 2:
            self.hazards.append(f"rx{stream} frame {frame}: subchannel {subchannel} reaches {len(matches)} entries")

        if matches:
            entry = matches[0]
            for younger in matches[1:]:
                entry.mask |= younger.mask
                entry.lowest = min(entry.lowest, younger.lowest)
                entry.highest = max(entry.highest, younger.highest)
                entry.peak = max(entry.peak, younger.peak)
                entry.sum_p += younger.sum_p
                entry.sum_pk += younger.sum_pk
                pool.remove(younger)
                self.committed[stream] -= 1
            entry.mask |= widen(subchannel)
            entry.lowest = min(entry.lowest, subchannel)
            entry.highest = max(entry.highest, subchannel)
            entry.last = frame
            entry.peak = max(entry.peak, power_value)
            entry.sum_p += power_value
            entry.sum_pk += power_value * subchannel
            if len(matches) > 1:
                self.release(stream, frame)
            return

        if self.open_count(stream) >= ENTRIES or self.committed[stream] - self.read[stream] >= RING_SLOTS:
            self.dropped[stream] += 1
            return
        pool.append(Entry(
            widen(subchannel), subchannel, subchannel, frame, frame, power_value,
            power_value, power_value * subchannel, tick,
        ))
        self.committed[stream] += 1

    def end_frame(self, stream, frame, max_width):
        ticks = TICKS_PER_FRAME[stream]
        for entry in self.pools[stream]:
            if entry.word is not None:
                continue
            reached = (frame - entry.first + 1) * ticks >= max_width
            if entry.last < frame:
                if reached:
                    self.hazards.append(f"rx{stream} frame {frame}: pulse ended as it reached MAX_WIDTH")
                self.close(stream, entry, frame, truncated=0, closed=0)
            elif reached:
                self.close(stream, entry, frame, truncated=1, closed=0)
        self.release(stream, frame)

    def close_all(self, stream, frame):
        for entry in self.pools[stream]:
            if entry.word is None:
                self.close(stream, entry, frame, truncated=0, closed=1)
        self.release(stream, frame)

    def close(self, stream, entry, frame, truncated, closed):
        ticks = TICKS_PER_FRAME[stream]
        entry.closed_at = frame
        if entry.sum_p:
            centre = 16 * entry.sum_pk // entry.sum_p
        else:
            centre = 16 * entry.lowest
        entry.word = pack_record(
            arrival=entry.tick & 0xFFFFFF,
            width=min((entry.last - entry.first + 1) * ticks, 4095),
            peak=encode(entry.peak, 7),
            centre=centre,
            span=entry.highest - entry.lowest,
            stream=stream,
            truncated=truncated,
            closed=closed,
        )

    def release(self, stream, frame):
        """Slots ahead of the second-oldest open entry are final, and their closed records are written."""
        pool = self.pools[stream]
        opened = [index for index, entry in enumerate(pool) if entry.word is None]
        final = opened[1] if len(opened) > 1 else len(pool)
        for entry in pool[:final]:
            if entry.slot is None:
                entry.slot = self.given[stream]
                self.given[stream] += 1
            if entry.word is not None:
                self.written[stream][entry.slot] = entry.word
                self.lifetimes[stream].append((entry.first, entry.closed_at, frame))
        pool[:final] = [entry for entry in pool[:final] if entry.word is None]

    def readable(self, stream):
        words = []
        while self.read[stream] in self.written[stream]:
            words.append(self.written[stream].pop(self.read[stream]))
            self.read[stream] += 1
        return words


# MATCHER
@dataclass
class Tracker:
    valid: bool = False
    last: int = 0
    count: int = 0


class Matcher:
    def __init__(self):
        self.active = [Template() for _ in range(TEMPLATES)]
        self.trackers = [[Tracker() for _ in range(TEMPLATES)] for _ in range(STREAMS)]

    def clear_stream(self, stream):
        self.trackers[stream] = [Tracker() for _ in range(TEMPLATES)]

    def clear_template(self, template):
        for stream in range(STREAMS):
            self.trackers[stream][template] = Tracker()

    def expire(self, stream, tick):
        for number, tracker in enumerate(self.trackers[stream]):
            if tracker.valid and (tick - tracker.last) & 0xFFFFFFFF >= 1 << 30:
                self.trackers[stream][number] = Tracker()

    def match(self, word, tick):
        record = Record.unpack(word)
        stream = record.stream
        arrival32 = (tick - ((tick - record.arrival) & 0xFFFFFF)) & 0xFFFFFFFF
        events = []
        for number, template in enumerate(self.active):
            if not template.fits(record):
                continue
            tracker = self.trackers[stream][number]
            if not tracker.valid:
                tracker.valid, tracker.last, tracker.count = True, arrival32, 1
            else:
                distance = (arrival32 - tracker.last) & 0xFFFFFFFF
                if distance < template.pri_min:
                    continue
                if distance <= template.pri_max:
                    tracker.last, tracker.count = arrival32, (tracker.count + 1) & 0xFF
                else:
                    tracker.last, tracker.count = arrival32, 1
            if tracker.count == template.count:
                events.append(pack_event(arrival32, number, stream, template.count, record.width, record.centre))
                tracker.count = 0
        return events


# WHOLE DETECTOR
class DfsModel:
    def __init__(self):
        self.config = Config()
        self.detector = Detector()
        self.merger = Merger()
        self.matcher = Matcher()
        self.core_reset()

    # configuration side
    def write(self, address, data):
        previous = self.config.enables
        if address == TPL_COMMIT:
            self.commit(data & 0xFF)
            return
        if not self.config.write(address, data):
            return
        if address == CTRL:
            self.apply_enables(previous, self.config.enables)

    def commit(self, mask):
        for number in range(TEMPLATES):
            if mask >> number & 1:
                self.matcher.active[number] = self.config.template(number)
                self.matcher.clear_template(number)

    def apply_enables(self, previous, current):
        for stream in range(STREAMS):
            if current >> stream & 1 and not previous >> stream & 1:
                self.restart(stream)
            if previous >> stream & 1 and not current >> stream & 1:
                self.disable(stream)

    def fabric_reset(self):
        previous = self.config.enables
        self.config = Config()
        self.matcher.active = [Template() for _ in range(TEMPLATES)]
        self.apply_enables(previous, 0)

    # core side
    def core_reset(self):
        self.detector.reset()
        self.merger.reset()
        self.matcher.trackers = [[Tracker() for _ in range(TEMPLATES)] for _ in range(STREAMS)]
        self.events_dropped = 0
        self.history = [[] for _ in range(STREAMS)]
        self.frames = [0] * STREAMS
        self.tick_offset = [0] * STREAMS
        self.tick_move = None
        self.records = [[] for _ in range(STREAMS)]
        self.events = [[] for _ in range(STREAMS)]
        for stream in range(STREAMS):
            if self.config.enables >> stream & 1:
                self.restart(stream)

    def restart(self, stream):
        self.history[stream] = []
        self.frames[stream] = 0
        self.tick_offset[stream] = 0
        self.detector.restart(stream)
        self.merger.restart(stream)
        self.matcher.clear_stream(stream)
        self.records[stream] = []

    def disable(self, stream):
        self.merger.close_all(stream, max(self.frames[stream] - 1, 0))
        self.deliver(stream)

    def tick(self, stream):
        return (max(self.frames[stream] - 1, 0) * TICKS_PER_FRAME[stream] + self.tick_offset[stream]) & 0xFFFFFFFF

    def move_tick(self, at, offset):
        """From the frame whose tick is `at` on, each stream's tick counter runs `offset` ahead (a bench deposit)."""
        self.tick_move = (at, offset)

    def feed(self, stream, samples):
        if not self.config.enables >> stream & 1:
            return
        history = self.history[stream]
        for sample in samples:
            history.append(sample)
            if len(history) == 8 * (self.frames[stream] + 1):
                self.process_frame(stream)

    def process_frame(self, stream):
        frame = self.frames[stream]
        self.frames[stream] += 1
        if self.tick_move and frame * TICKS_PER_FRAME[stream] == self.tick_move[0]:
            self.tick_offset[stream] = self.tick_move[1]
        learn_count = min(frame, LEARN_LIMIT)
        powers = channelize(self.history[stream], frame)
        for subchannel, power_value in enumerate(powers):
            if self.detector.decide(stream, subchannel, power_value, learn_count, self.config):
                self.merger.take(stream, frame, subchannel, power_value, self.tick(stream))
        self.merger.end_frame(stream, frame, self.config.max_width)
        self.matcher.expire(stream, self.tick(stream))
        self.deliver(stream)

    def deliver(self, stream):
        for word in self.merger.readable(stream):
            self.records[stream].append(word)
            self.events[stream].extend(self.matcher.match(word, self.tick(stream)))

    # readback
    def context_words(self):
        return list(self.detector.contexts)

    @property
    def pulses_dropped(self):
        return list(self.merger.dropped)

    def open_pulses(self, stream):
        return self.merger.open_count(stream)
