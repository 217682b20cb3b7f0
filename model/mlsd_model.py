"""Beat-accurate reference model of the MLSD detector."""

import math
import random
import re
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

EVENT_DEFAULTS = [0x01, 0x0D, 0x1D, 0xDD, 0x05, 0x31, 0x15, 0x11]
TAP_DEFAULT = 32
CLIP_DEFAULT = 2
TIMEOUT_DEFAULT = 64
TIMEOUT_MIN = 32

BEAT_SYMBOLS = 8
SUB_BLOCK_BEATS = 16
SUB_BLOCK_SYMBOLS = BEAT_SYMBOLS * SUB_BLOCK_BEATS
LEAD_SYMBOLS = 16
WINDOW_SYMBOLS = SUB_BLOCK_SYMBOLS + 2 * LEAD_SYMBOLS
SURVIVOR_DEPTH = 16
METRIC_MODULUS = 1 << 14
METRIC_HALF = 1 << 13
EVENT_STEPS = 4
RATING_MAX = 15
LSB = 0
MSB = 1


# RTL package

def num_events_from_package(path="rtl/mlsd_pkg.sv"):
    package = Path(path)
    if not package.is_absolute() and not package.exists():
        package = REPOSITORY / package
    text = package.read_text()
    match = re.search(r"localparam\s+int\s+NUM_EVENTS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NUM_EVENTS not found in {package}")
    return int(match.group(1))


@lru_cache(maxsize=None)
def _package_events():
    return tuple(EVENT_DEFAULTS[:num_events_from_package()])


# Configuration

@dataclass(frozen=True)
class Config:
    tap: int = TAP_DEFAULT
    clip: int = CLIP_DEFAULT
    events: tuple = field(default_factory=_package_events)

    def __post_init__(self):
        if not 0 <= self.tap <= 63:
            raise ValueError(f"tap {self.tap} outside 0 to 63")
        if not 0 <= self.clip <= 3:
            raise ValueError(f"clip {self.clip} outside 0 to 3")
        object.__setattr__(self, "events", tuple(self.events))
        for code in self.events:
            if not 0 <= code <= 0xFF:
                raise ValueError(f"event code {code:#x} is not 8 bits")

    @classmethod
    def default(cls, num_events):
        return cls(events=tuple(EVENT_DEFAULTS[:num_events]))


# Symbols and beats

def gray(v):
    return v ^ (v >> 1)


def level_value(v):
    return 2 * v - 3


def pack_beat(samples8):
    if len(samples8) != BEAT_SYMBOLS:
        raise ValueError("a beat holds exactly 8 samples")
    data = 0
    for i, sample in enumerate(samples8):
        if not -128 <= sample <= 127:
            raise ValueError(f"sample {sample} is not 8-bit signed")
        data |= (sample & 0xFF) << (8 * i)
    return data


def unpack_beat(data):
    samples = []
    for i in range(BEAT_SYMBOLS):
        byte = (data >> (8 * i)) & 0xFF
        samples.append(byte - 256 if byte & 0x80 else byte)
    return samples


def expected(p, v, tap):
    return 64 * level_value(v) + tap * level_value(p)


# Engine

@lru_cache(maxsize=64)
def _branch_table(tap):
    table = []
    for y in range(-128, 128):
        row = []
        for p in range(4):
            for v in range(4):
                s = expected(p, v, tap)
                row.append((s * s - 8 * y * s) >> 8)
        table.append(row)
    return table


def branch_metric(y, p, v, tap):
    return _branch_table(tap)[y + 128][4 * p + v]


def below(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_HALF


def first_minimum(values):
    for p, value in enumerate(values):
        if not any(below(other, value) for q, other in enumerate(values) if q != p):
            return p
    raise AssertionError(f"no modular minimum among {values}")


def engine_window(samples, tap):
    if len(samples) != WINDOW_SYMBOLS:
        raise ValueError(f"a window holds {WINDOW_SYMBOLS} samples")
    table = _branch_table(tap)

    # The survivors carry over between sub-blocks in the engine, and the lead-in
    # flushes them, so any start value gives the same decisions.
    metrics = [0, 0, 0, 0]
    survivors = [[0] * SURVIVOR_DEPTH for _ in range(4)]
    decisions = []

    for u, y in enumerate(samples):
        row = table[y + 128]
        new_metrics = []
        new_survivors = []
        for v in range(4):
            candidates = [(metrics[p] + row[4 * p + v]) % METRIC_MODULUS for p in range(4)]
            best = first_minimum(candidates)
            new_metrics.append(candidates[best])
            new_survivors.append([best] + survivors[best][:SURVIVOR_DEPTH - 1])
        metrics = new_metrics
        survivors = new_survivors

        if u >= 2 * LEAD_SYMBOLS:
            decisions.append(survivors[first_minimum(metrics)][SURVIVOR_DEPTH - 1])

    return decisions


# Streams

def _config_list(configs, count):
    if isinstance(configs, Config):
        return [configs] * count
    configs = list(configs)
    if len(configs) != count:
        raise ValueError(f"{len(configs)} configurations for {count} sub-blocks")
    return configs


def stream_samples(beats):
    samples = []
    for data, _ in beats:
        samples.extend(unpack_beat(data))
    return samples


def decide_stream(samples, configs):
    length = len(samples)
    decisions = [0] * length
    for s, config in enumerate(configs):
        first = s * SUB_BLOCK_SYMBOLS - LEAD_SYMBOLS
        window = [samples[m] if 0 <= m < length else 0
                  for m in range(first, first + WINDOW_SYMBOLS)]
        core = engine_window(window, config.tap)
        for t, v in enumerate(core):
            m = s * SUB_BLOCK_SYMBOLS + t
            if m < length:
                decisions[m] = v
    return decisions


# Event stage

def event_steps(code):
    steps = []
    for j in range(EVENT_STEPS):
        field_bits = (code >> (2 * j)) & 3
        steps.append({1: 1, 3: -1}.get(field_bits, 0))
    return steps


def event_length(steps):
    used = [j for j in range(EVENT_STEPS) if steps[j]]
    return used[-1] + 1 if used else 0


def event_distance(steps, tap):
    nonzero = sum(1 for step in steps if step)
    adjacent = sum(steps[j] * steps[j - 1] for j in range(1, EVENT_STEPS))
    return nonzero * (16384 + 4 * tap * tap) + 512 * tap * adjacent


def rating(increment, clip):
    return min(RATING_MAX, max(0, increment) >> (8 + clip))


def flipped_bit(v, step):
    if step == 1:
        return MSB if v == 1 else LSB
    return MSB if v == 2 else LSB


@dataclass(frozen=True)
class Candidate:
    event: int
    start: int
    sign: int
    increment: int
    rating: int
    bits: tuple


def residuals(samples, decisions, tap, first, stop):
    values = []
    for m in range(first, stop):
        if m >= len(samples):
            values.append(0)
            continue
        previous = level_value(decisions[m - 1]) if m > 0 else 0
        values.append(4 * samples[m] - 64 * level_value(decisions[m]) - tap * previous)
    return values


def sub_block_candidates(samples, decisions, config, s):
    length = len(samples)
    first = s * SUB_BLOCK_SYMBOLS
    stop = min(first + SUB_BLOCK_SYMBOLS, length)
    tap = config.tap
    r = residuals(samples, decisions, tap, first, stop + EVENT_STEPS + 1)
    kr = [tap * value for value in r]

    for e, code in enumerate(config.events):
        steps = event_steps(code)
        span = event_length(steps)
        if not span:
            continue
        used = [j for j in range(span) if steps[j]]
        distance = event_distance(steps, tap)

        for n in range(first, stop):
            if n + span - 1 >= length:
                break
            offset = n - first
            p_sum = sum(steps[j] * r[offset + j] for j in used)
            q_sum = sum(steps[j] * kr[offset + j + 1] for j in used)
            correlation = 128 * p_sum + 2 * q_sum

            for sign in (1, -1):
                changed = [decisions[n + j] + sign * steps[j] for j in used]
                if not all(0 <= v <= 3 for v in changed):
                    continue
                increment = distance - 2 * sign * correlation
                bits = tuple(2 * (n + j) + flipped_bit(decisions[n + j], sign * steps[j])
                             for j in used)
                yield Candidate(e, n, sign, increment, rating(increment, config.clip), bits)


def stream_candidates(samples, decisions, configs):
    for s, config in enumerate(configs):
        yield from sub_block_candidates(samples, decisions, config, s)


def bit_reliabilities(samples, decisions, configs):
    reliabilities = [RATING_MAX] * (2 * len(samples))
    for candidate in stream_candidates(samples, decisions, configs):
        for bit in candidate.bits:
            if candidate.rating < reliabilities[bit]:
                reliabilities[bit] = candidate.rating
    return reliabilities


# Output

def detect_stream(beats, configs):
    if not beats:
        return []
    sub_blocks = -(-len(beats) // SUB_BLOCK_BEATS)
    configs = _config_list(configs, sub_blocks)
    samples = stream_samples(beats)
    decisions = decide_stream(samples, configs)
    reliabilities = bit_reliabilities(samples, decisions, configs)

    outputs = []
    for i, (_, start) in enumerate(beats):
        hard = 0
        rel = 0
        for position in range(BEAT_SYMBOLS):
            m = BEAT_SYMBOLS * i + position
            hard |= gray(decisions[m]) << (2 * position)
            for bit in (LSB, MSB):
                j = 2 * position + bit
                rel |= reliabilities[2 * m + bit] << (4 * j)
        outputs.append((hard, rel, bool(start)))
    return outputs


def split_streams(cycles, timeout=TIMEOUT_DEFAULT):
    timeout = max(TIMEOUT_MIN, timeout)
    streams = []
    idle = None
    for valid, data, start in cycles:
        if not valid:
            if idle is not None:
                idle += 1
            continue
        if idle is None or idle >= timeout:
            streams.append([])
        streams[-1].append((data, bool(start)))
        idle = 0
    return streams


# Counters

def framing_errors(starts):
    errors = 0
    previous = None
    for i, start in enumerate(starts):
        if not start:
            continue
        if previous is not None and (i - previous) % SUB_BLOCK_BEATS:
            errors += 1
        previous = i
    return errors


def zero_rel_bits(outputs):
    count = 0
    for _, rel, _ in outputs:
        for j in range(16):
            if (rel >> (4 * j)) & 0xF == 0:
                count += 1
    return count


# Stimulus

def channel(levels, tap, sigma, seed):
    generator = random.Random(seed)
    samples = []
    previous = 0
    for v in levels:
        x = level_value(v)
        noise = generator.gauss(0.0, sigma) if sigma else 0.0
        y = math.floor(16 * (x + tap / 64 * previous) + noise + 0.5)
        samples.append(max(-128, min(127, y)))
        previous = x
    return samples
