"""Tests of the reference model against the specification's rules and examples."""

import random
import sys
import time
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import mlsd_model as model  # noqa: E402
from model.mlsd_model import (  # noqa: E402
    Config, channel, detect_stream, engine_window, framing_errors, gray,
    pack_beat, unpack_beat, zero_rel_bits)

ONLY_STEP_UP = 0x01


def make_beats(samples, starts=()):
    return [(pack_beat(samples[8 * i:8 * i + 8]), i in starts)
            for i in range(len(samples) // 8)]


def hard_levels(outputs):
    inverse = {gray(v): v for v in range(4)}
    return [inverse[(hard >> (2 * i)) & 3] for hard, _, _ in outputs for i in range(8)]


def bit_ratings(outputs):
    return [(rel >> (4 * j)) & 0xF for _, rel, _ in outputs for j in range(16)]


def random_levels(count, seed):
    generator = random.Random(seed)
    return [generator.randrange(4) for _ in range(count)]


def exact_viterbi(samples, tap):
    metrics = [0, 0, 0, 0]
    survivors = [[0] * 16 for _ in range(4)]
    decisions = []
    for u, y in enumerate(samples):
        new_metrics = []
        new_survivors = []
        for v in range(4):
            candidates = [metrics[p] + model.branch_metric(y, p, v, tap) for p in range(4)]
            best = candidates.index(min(candidates))
            new_metrics.append(candidates[best])
            new_survivors.append([best] + survivors[best][:15])
        metrics = new_metrics
        survivors = new_survivors
        if u >= 32:
            decisions.append(survivors[metrics.index(min(metrics))][15])
    return decisions


# Symbols and beats

def test_gray_and_levels():
    assert [gray(v) for v in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert [model.level_value(v) for v in range(4)] == [-3, -1, 1, 3]


def test_beat_packing():
    samples = [-128, -1, 0, 1, 127, -77, 45, 3]
    data = pack_beat(samples)
    assert data & 0xFF == 0x80
    assert (data >> 56) & 0xFF == 3
    assert unpack_beat(data) == samples
    with pytest.raises(ValueError):
        pack_beat([128] + [0] * 7)


def test_package_and_defaults():
    num_events = model.num_events_from_package()
    assert 4 <= num_events <= 8
    assert Config().events == tuple(model.EVENT_DEFAULTS[:num_events])
    assert Config.default(8).events == tuple(model.EVENT_DEFAULTS)
    assert Config().tap == 32 and Config().clip == 2
    assert model.event_steps(0xDD) == [1, -1, 1, -1]
    assert model.event_steps(0x31) == [1, 0, -1, 0]
    assert model.event_steps(0x80) == [0, 0, 0, 0]


def test_package_without_parameter(tmp_path):
    package = tmp_path / "mlsd_pkg.sv"
    package.write_text("package mlsd_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        model.num_events_from_package(package)


# Engine

def test_branch_metric_range():
    values = [model.branch_metric(y, p, v, tap)
              for tap in range(64) for y in range(-128, 128)
              for p in range(4) for v in range(4)]
    assert min(values) == -957
    assert max(values) == 2091


def test_modular_metrics_match_exact_metrics():
    generator = random.Random(7)
    for trial in range(20):
        tap = generator.randrange(64)
        levels = random_levels(160, trial)
        samples = channel(levels, tap, 12.0, trial)
        assert engine_window(samples, tap) == exact_viterbi(samples, tap)


def test_tie_rule_picks_lowest_index():
    # Zero samples at tap 0 sit exactly between -1 and +1, so every compare
    # between those two levels ties and the lowest index must win.
    outputs = detect_stream(make_beats([0] * 64), Config(tap=0))
    assert hard_levels(outputs) == [1] * 64
    ratings = bit_ratings(outputs)
    assert ratings[1::2] == [0] * 64
    assert ratings[0::2] == [15] * 64
    assert zero_rel_bits(outputs) == 64


# Noiseless streams

@pytest.mark.parametrize("tap", [0, 13, 32, 45, 56, 63])
def test_noiseless_stream(tap):
    levels = random_levels(8 * 200, tap)
    outputs = detect_stream(make_beats(channel(levels, tap, 0.0, 0)), Config(tap=tap))
    assert hard_levels(outputs) == levels
    assert bit_ratings(outputs) == [15] * 16 * 200


def test_equal_metric_start():
    levels = random_levels(126, 3) + [3, 3] + [2] * 128 + random_levels(128, 4)
    outputs = detect_stream(make_beats(channel(levels, 56, 0.0, 0)), Config(tap=56))
    assert hard_levels(outputs) == levels


def test_one_beat_stream():
    levels = [3, 0, 1, 2, 2, 1, 0, 3]
    beats = make_beats(channel(levels, 40, 0.0, 0), starts={0})
    outputs = detect_stream(beats, Config(tap=40))
    assert len(outputs) == 1
    assert outputs[0][2] is True
    assert hard_levels(outputs) == levels
    assert bit_ratings(outputs) == [15] * 16

    samples = model.stream_samples(beats)
    decisions = model.decide_stream(samples, [Config(tap=40)])
    for candidate in model.stream_candidates(samples, decisions, [Config(tap=40)]):
        span = model.event_length(model.event_steps(Config().events[candidate.event]))
        assert 0 <= candidate.start
        assert candidate.start + span - 1 < 8


@pytest.mark.parametrize("sub_blocks", [1, 2, 3])
def test_sub_block_plus_one_beat(sub_blocks):
    beats_count = 16 * sub_blocks + 1
    levels = random_levels(8 * beats_count, sub_blocks)
    beats = make_beats(channel(levels, 24, 0.0, 0), starts={0, 16})
    configs = [Config(tap=24)] * (sub_blocks + 1)
    outputs = detect_stream(beats, configs)
    assert len(outputs) == beats_count
    assert [start for _, _, start in outputs] == [i in (0, 16) for i in range(beats_count)]
    assert hard_levels(outputs) == levels
    with pytest.raises(ValueError):
        detect_stream(beats, configs[:-1])


def test_stream_of_several_thousand_beats():
    levels = random_levels(8 * 3000, 11)
    beats = make_beats(channel(levels, 32, 3.0, 11))
    began = time.perf_counter()
    outputs = detect_stream(beats, Config())
    elapsed = time.perf_counter() - began
    assert len(outputs) == 3000
    assert elapsed < 10.0


# Reliability

@pytest.mark.parametrize("offset", [14, 15])
def test_reliability_example(offset):
    # The example's residual of +0.9 level units is 14.4 LSBs, so we run the
    # two integer offsets around it and check both against the level-unit
    # formula, which is linear in the residual.
    levels = [2, 3, 0, 1, 2, 0, 3, 1] * 2
    target = 11
    assert levels[target] == 1
    samples = channel(levels, 32, 0.0, 0)
    samples[target] += offset
    config = Config(tap=32, events=(ONLY_STEP_UP,) + (0,) * 5)
    decisions = model.decide_stream(samples, [config])
    assert decisions == levels

    def level_units(residual, step):
        return (residual - 2 * step) ** 2 - residual ** 2 + Fraction(1)

    assert level_units(Fraction(9, 10), 1) == Fraction(7, 5)
    assert level_units(Fraction(9, 10), -1) == Fraction(43, 5)

    found = [candidate for candidate in model.stream_candidates(samples, decisions, [config])
             if candidate.start == target]
    by_sign = {candidate.sign: candidate for candidate in found}
    assert sorted(by_sign) == [-1, 1]
    residual = Fraction(offset, 16)
    assert by_sign[1].increment == level_units(residual, 1) * 4096
    assert by_sign[-1].increment == level_units(residual, -1) * 4096
    assert by_sign[1].bits == (2 * target + model.MSB,)
    assert by_sign[-1].bits == (2 * target + model.LSB,)

    ratings = bit_ratings(detect_stream(make_beats(samples), config))
    assert ratings[2 * target + 1] == by_sign[1].increment >> 10
    assert ratings[2 * target] == 15


@pytest.mark.parametrize("taps", [(0, 0), (32, 32), (63, 9)])
def test_increment_is_squared_error_change(taps):
    levels = random_levels(8 * 34, sum(taps))
    samples = channel(levels, taps[0], 9.0, 5)
    length = len(samples)
    configs = [Config(tap=tap, events=tuple(model.EVENT_DEFAULTS)) for tap in (*taps, taps[1])]
    decisions = model.decide_stream(samples, configs)

    def signal(indices, m, tap):
        x = model.level_value(indices[m]) if m < length else 0
        previous = model.level_value(indices[m - 1]) if 0 < m <= length else 0
        return 64 * x + tap * previous

    checked = 0
    for candidate in model.stream_candidates(samples, decisions, configs):
        tap = configs[candidate.start // 128].tap
        steps = model.event_steps(model.EVENT_DEFAULTS[candidate.event])
        changed = list(decisions)
        for j, step in enumerate(steps):
            if step:
                changed[candidate.start + j] += candidate.sign * step
        change = 0
        for m in range(candidate.start, candidate.start + 5):
            before = 4 * samples[m] - signal(decisions, m, tap) if m < length else 0
            after = before - signal(changed, m, tap) + signal(decisions, m, tap)
            change += after * after - before * before
        assert candidate.increment == change
        checked += 1
    assert checked > 1000


def test_outer_levels_have_one_sign():
    levels = [0, 3, 0, 3, 0, 3, 0, 3]
    samples = channel(levels, 32, 0.0, 0)
    config = Config(tap=32, events=(ONLY_STEP_UP,) + (0,) * 5)
    decisions = model.decide_stream(samples, [config])
    for candidate in model.stream_candidates(samples, decisions, [config]):
        assert candidate.sign == (1 if levels[candidate.start] == 0 else -1)
        assert candidate.bits == (2 * candidate.start + model.LSB,)


def test_rating_clip():
    assert model.rating(-5, 2) == 0
    assert model.rating(1023, 2) == 0
    assert model.rating(1024, 2) == 1
    assert model.rating(15 * 256, 0) == 15
    assert model.rating(16 * 2048, 3) == 15


def test_distance_formula():
    for code in model.EVENT_DEFAULTS:
        steps = model.event_steps(code)
        for tap in (0, 17, 63):
            changes = [128 * (steps[j] if j < 4 else 0) + 2 * tap * (steps[j - 1] if j > 0 else 0)
                       for j in range(5)]
            assert model.event_distance(steps, tap) == sum(c * c for c in changes)


# Configuration sets

def test_tap_per_sub_block():
    levels = random_levels(8 * 48, 21)
    first = channel(levels, 0, 0.0, 0)
    second = channel(levels, 63, 0.0, 0)
    samples = first[:128] + second[128:]
    beats = make_beats(samples)
    outputs = detect_stream(beats, [Config(tap=0), Config(tap=63), Config(tap=63)])
    assert hard_levels(outputs) == levels
    wrong = detect_stream(beats, [Config(tap=0)] * 3)
    assert hard_levels(wrong) != levels


def test_clip_per_start_sub_block():
    sub_blocks = 8
    levels = random_levels(8 * 16 * sub_blocks, 31)
    beats = make_beats(channel(levels, 32, 10.0, 31))
    clips = [3 * (s % 2) for s in range(sub_blocks)]
    pure = {clip: bit_ratings(detect_stream(beats, Config(clip=clip))) for clip in (0, 3)}
    mixed = bit_ratings(detect_stream(beats, [Config(clip=clip) for clip in clips]))

    mixed_bits = 0
    for s, clip in enumerate(clips):
        first = 256 * s
        shared = range(first, first + 6) if s else range(0)
        for bit in range(first, first + 256):
            if bit in shared:
                assert pure[3][bit] <= mixed[bit] <= pure[0][bit]
                mixed_bits += mixed[bit] != pure[clip][bit]
            else:
                assert mixed[bit] == pure[clip][bit]
    assert mixed_bits > 0


# Counters and streams

def test_framing_errors_count_from_previous_start():
    starts = [False] * 64
    for i in (3, 8, 24, 40, 41):
        starts[i] = True
    assert framing_errors(starts) == 2
    assert framing_errors([False] * 20) == 0
    assert framing_errors([True] + [False] * 15 + [True]) == 0


def test_zero_rel_bits():
    outputs = [(0, 0xF0F0_0000_0000_FFFF, False), (0, (1 << 64) - 1, True)]
    assert zero_rel_bits(outputs) == 10


def test_split_streams():
    beat = (True, 5, False)
    gap = (False, 0, False)
    cycles = [beat] + [gap] * 31 + [beat] + [gap] * 32 + [beat, beat]
    assert [len(stream) for stream in model.split_streams(cycles, 64)] == [4]
    assert [len(stream) for stream in model.split_streams(cycles, 10)] == [2, 2]
    assert [len(stream) for stream in model.split_streams(cycles, 33)] == [4]
