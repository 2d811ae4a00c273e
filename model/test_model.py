# ============================================================================
# test_model.py
# Self-checks of the Deneb-BFA reference model
# ============================================================================

import copy
import random
import sys
from fractions import Fraction

from bfa_model import (
    Analyzer, Config, POWER_MAX, SUM_MAX, accumulate, bracket, channel_powers,
    cic_trace, cosine_word, fiber_beats, loop_update, mixer, normalize,
    oscillator, pack_samples, pack_state, pi_update, power, pwl_offset,
    quarter_table, ratio, sine_word, split_samples, sram_address,
    status_from_ring, status_to_ring, unpack_state,
)


def beats_of(samples_by_position, start=True):
    return [(1, int(start and p == 0), pack_samples(samples))
            for p, samples in enumerate(samples_by_position)]


def constant_trace(length, value):
    return beats_of([[value] * 4 for _ in range(length)])


def random_trace(rng, length):
    return beats_of([[rng.randint(-2048, 2047) for _ in range(4)] for _ in range(length)])


def short_config(**fields):
    values = dict(trace_len_m1=31, tone_on=0xF, loop_en=1)
    values.update(fields)
    return Config(**values)


# ============================================================================
# Oscillator
# ============================================================================

def test_quarter_table_values():
    table = quarter_table(10)
    assert len(table) == 256
    # 511 sin(pi/1024) = 1.568, 511 sin(3 pi/1024) = 4.703
    assert table[0] == 2
    assert table[1] == 5
    assert table[255] == 511
    assert all(low <= high for low, high in zip(table, table[1:]))
    assert quarter_table(8)[63] == 127


def test_oscillator_quadrants():
    table = quarter_table(10)
    for index in range(1024):
        assert sine_word(index + 512, table, 10) == -sine_word(index, table, 10)
        assert sine_word(511 - index, table, 10) == sine_word(index, table, 10)
        assert cosine_word(index, table, 10) == sine_word(index + 256, table, 10)

    # phase 2^22 is index 256, the start of quadrant 1
    assert oscillator(0, 0x400000, osc_w=10) == (511, 2)
    assert oscillator(1, 0x400000, osc_w=10) == (-2, 511)
    assert oscillator(2, 0x400000, osc_w=10) == (-511, -2)

    # the phase wraps modulo 2^24
    assert oscillator(3, 0x800000, osc_w=10) == (-511, -2)
    assert oscillator(0x1000, 0x1000, osc_w=10) == (511, 2)

    # the design's width
    assert oscillator(0, 0x400000) == (127, 2)
    assert oscillator(2, 0x400000) == (-127, -2)


def test_mixer_signs():
    assert mixer(3, 5, 7) == (15, -21)
    assert mixer(-2048, -511, 2) == (2048 * 511, 4096)
    assert mixer(-2048, 511, -511) == (-2048 * 511, -2048 * 511)


# ============================================================================
# Filter
# ============================================================================

def cic_recursion(samples):
    """Three integrators at the sample rate, decimation by 4, three combs."""
    first = second = third = 0
    decimated = []
    for n, x in enumerate(samples):
        first += x
        second += first
        third += second
        if n % 4 == 3:
            decimated.append(third)
    output = decimated
    for _ in range(3):
        previous = 0
        combed = []
        for value in output:
            combed.append(value - previous)
            previous = value
        output = combed
    return output


def mixed_trace(beats, tone_freq):
    table = quarter_table(10)
    i_samples, q_samples = [], []
    for p, (_, _, data) in enumerate(beats):
        for k, x in enumerate(split_samples(data)):
            cos_word, sin_word = oscillator(4 * p + k, tone_freq, table, 10)
            i_mixed, q_mixed = mixer(x, cos_word, sin_word)
            i_samples.append(i_mixed)
            q_samples.append(q_mixed)
    return i_samples, q_samples


def test_polyphase_equals_cic_recursion():
    rng = random.Random(11)
    for _ in range(20):
        samples = [rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(4 * 40)]
        assert cic_trace(samples) == cic_recursion(samples)


def test_filter_state_is_zero_at_each_trace_start():
    rng = random.Random(12)
    freqs = [0x123456, 0x0ABCDE, 0x654321, 0x00FFFF]
    analyzer = Analyzer(short_config(tone_freq=freqs, loop_en=0), osc_w=10)
    for _ in range(3):
        beats = random_trace(rng, 32)
        analyzer.run(beats)
        for tone, freq in enumerate(freqs):
            i_samples, q_samples = mixed_trace(beats, freq)
            expected = [power(i, q, 10) for i, q in
                        zip(cic_recursion(i_samples), cic_recursion(q_samples))]
            assert analyzer.sums[tone][:32] == expected
            assert channel_powers([data for _, _, data in beats], freq, 10) == expected


# ============================================================================
# Power and accumulator
# ============================================================================

def test_power_rounding():
    # s = 29, so one LSB of W is 2^29 and the half is 2^28
    assert power(16383, 0, osc_w=10) == 0
    assert power(16384, 0, osc_w=10) == 1
    assert power(-16384, 0, osc_w=10) == 1
    assert power(0, 16384, osc_w=10) == 1
    assert power(16384, 16384, osc_w=10) == 1
    assert power(28377, 0, osc_w=10) == 1
    assert power(28378, 0, osc_w=10) == 2
    assert power(1 << 27, 1 << 27, osc_w=10) == POWER_MAX
    assert power(1 << 26, 0, osc_w=10) == 1 << 23


def test_power_rounding_design_width():
    # s = 25 at OSC_W = 8
    assert power(4095, 0) == 0
    assert power(4096, 0) == 1
    assert power(1 << 25, 1 << 25) == POWER_MAX


def test_accumulator_saturation():
    assert accumulate(123, 456, True) == 456
    assert accumulate(SUM_MAX - 10, 9, False) == SUM_MAX - 1
    assert accumulate(SUM_MAX - 10, 10, False) == SUM_MAX
    assert accumulate(SUM_MAX - 10, 11, False) == SUM_MAX
    assert accumulate(SUM_MAX, POWER_MAX, False) == SUM_MAX

    # 256 words of the largest W still fit
    total = 0
    for trace in range(256):
        total = accumulate(total, POWER_MAX, trace == 0)
    assert total == 256 * POWER_MAX < SUM_MAX


def test_full_scale_over_256_traces():
    analyzer = Analyzer(short_config(tone_on=0x1, avg_m1=255), osc_w=10)
    results = []
    for trace in range(256):
        results.append(analyzer.run(constant_trace(32, -2048)))
    assert all(not batch for batch in results[:255])
    assert len(results[255]) == 32
    assert analyzer.averages == 1

    # tone 0 at frequency 0: cos = Q[255] = 511, sin = Q[0] = 2, gain 64
    exact = (2048 * 511 * 64) ** 2 + (2048 * 2 * 64) ** 2
    word = int(Fraction(exact, 1 << 29) + Fraction(1, 2))
    assert word == 8356000
    for p in range(2, 32):
        assert analyzer.sums[0][p] == 256 * word


def test_full_scale_design_width():
    analyzer = Analyzer(short_config(tone_on=0x1, avg_m1=255))
    for trace in range(256):
        analyzer.run(constant_trace(32, -2048))

    # cos = Q[63] = 127, sin = Q[0] = 2, gain 64, s = 25
    exact = (2048 * 127 * 64) ** 2 + (2048 * 2 * 64) ** 2
    word = int(Fraction(exact, 1 << 25) + Fraction(1, 2))
    for p in range(2, 32):
        assert analyzer.sums[0][p] == 256 * word


# ============================================================================
# Loop arithmetic
# ============================================================================

def test_normalize_and_ratio_corners():
    assert normalize(1, 0) == (0x8000, 0)
    assert normalize(0, 0x80000000) == (0, 0x8000)
    assert normalize(0xFFFFFFFF, 0) == (0xFFFF, 0)
    assert normalize(0x12345, 1) == (0x91A2, 0)
    assert normalize(0xFFFF0000, 0x10000) == (0xFFFF, 1)

    assert ratio(0, 0x8000) == 65535
    assert ratio(0x8000, 0) == 0
    assert ratio(0xFFFF, 0xFFFF) == 32768
    assert ratio(0x8000, 0x4000) == 21845
    assert ratio(1, 0xFFFF) == 65535
    assert ratio(0xFFFF, 1) == 1


def test_table_corners():
    config = Config()
    assert pwl_offset(0, config.pwl_base, config.pwl_slope) == 0
    assert pwl_offset(4096, config.pwl_base, config.pwl_slope) == 1024
    assert pwl_offset(65535, config.pwl_base, config.pwl_slope) == 16383

    base = [100] * 16
    assert pwl_offset(1, base, [-1] * 16) == 99
    assert pwl_offset(4095, base, [-0x8000] * 16) == 100 - 32760
    assert pwl_offset(4095, base, [0x7FFF] * 16) == 100 + 32759
    assert pwl_offset(4095 + 4096 * 15, base, [0] * 15 + [-3]) == 97


def test_measured_shift_clamps():
    # r = 1 and a slope of -1 give an offset of -1 below tone 0 at 0
    config = Config(tone_on=0xF, kp_shift=0, ki_shift=15, start_est=0x1000,
                    tone_pos=[0, 0x6000, 0xA000, 0xE000])
    config.pwl_base[0] = 0
    config.pwl_slope[0] = -1
    update = loop_update(config, None, [0xFFFF0000, 0x10000, 0, 0])
    assert update.first and not update.held and update.pair == 0
    assert update.est == 0
    assert unpack_state(update.word) == (0, -1, 0)

    # tone 2 at 0xE000 plus 16383 passes the top of the scale
    config = Config(tone_on=0xF, start_est=0xF000, tone_pos=[0x2000, 0x6000, 0xE000, 0xE000])
    update = loop_update(config, None, [0, 0, 0, 1])
    assert update.pair == 2
    assert update.est == 0xF000 + 1023 + 63
    assert unpack_state(update.word) == (2, 63, 0xF000 + 1023 + 63)


def test_result_pair_is_the_pair_used():
    config = Config(tone_on=0xF, kp_shift=0, start_est=0x5F00)
    update = loop_update(config, None, [0, 1, 0, 0])
    # m = 0x2000 + 16383, err = 255, g' = 3, e' = 0x5F00 + 255 + 3
    assert update.est == 0x6002
    assert update.pair == 0
    assert unpack_state(update.word) == (1, 3, 0x6002)


def test_pi_update_clamps():
    assert pi_update(0, 8190, 65535, 15, 0) == (8191, 8192)
    assert pi_update(65535, -8190, 0, 15, 0) == (-8192, 57341)
    assert pi_update(100, 0, 99, 0, 0) == (-1, 98)
    assert pi_update(100, 0, 99, 4, 4) == (-1, 98)
    assert pi_update(0, 8191, 65535, 0, 0) == (8191, 65535)


def test_bracket_and_state_word():
    positions = [0x2000, 0x6000, 0xA000, 0xE000]
    assert bracket(0x5FFF, positions) == 0
    assert bracket(0x6000, positions) == 1
    assert bracket(0x9FFF, positions) == 1
    assert bracket(0xA000, positions) == 2
    assert bracket(0xFFFF, positions) == 2
    assert pack_state(2, -1, 0x1234) == 0xBFFF1234
    assert unpack_state(0xBFFF1234) == (2, -1, 0x1234)
    assert unpack_state(pack_state(1, -8192, 0)) == (1, -8192, 0)
    assert sram_address(0x5FF) == (2, 0x1FF)


# ============================================================================
# Hold and first rules
# ============================================================================

def test_hold_rule():
    config = Config(tone_on=0b1101, start_est=0x8000)
    update = loop_update(config, None, [5, None, 7, 9])
    assert update.held and update.first and update.pair == 1
    assert update.est == 0x8000
    assert update.word == pack_state(1, 0, 0x8000)

    config.tone_on = 0xF
    stored = pack_state(1, -5, 0x7000)
    update = loop_update(config, stored, [5, 0, 0, 9])
    assert update.held and not update.first
    assert update.word == stored and update.est == 0x7000

    update = loop_update(config, stored, [5, 0, 1, 9])
    assert not update.held


def first_flags(analyzer, length):
    results = analyzer.run(constant_trace(length, 300))
    assert [result.pos for result in results] == list(range(length))
    assert [result.last for result in results] == [False] * (length - 1) + [True]
    return [result.first for result in results]


def test_first_rule_and_primed_length():
    config = short_config(tone_freq=[0, 0x200000, 0x400000, 0x600000])
    analyzer = Analyzer(config)
    assert first_flags(analyzer, 32) == [True] * 32
    assert first_flags(analyzer, 32) == [False] * 32

    # a longer trace primes only the new positions
    longer = config.copy()
    longer.trace_len_m1 = 63
    analyzer.apply_config(longer)
    assert first_flags(analyzer, 64) == [False] * 32 + [True] * 32
    assert first_flags(analyzer, 64) == [False] * 64

    # shrinking then growing again loses the upper half
    analyzer.apply_config(config)
    analyzer.apply_config(longer)
    assert first_flags(analyzer, 64) == [False] * 32 + [True] * 32

    # switching the loop off and on starts it again
    stopped = longer.copy()
    stopped.loop_en = 0
    analyzer.apply_config(stopped)
    assert analyzer.run(constant_trace(64, 300)) == []
    analyzer.apply_config(longer)
    assert first_flags(analyzer, 64) == [True] * 64

    # a core reset forgets every state and waits for the ring's configuration
    analyzer.core_reset(longer)
    assert analyzer.run(constant_trace(64, 300)) == []
    assert analyzer.skipped_traces == 1
    analyzer.apply_update()
    assert first_flags(analyzer, 64) == [True] * 64


def test_interrupted_first_pass_stays_unprimed():
    analyzer = Analyzer(short_config())
    results = analyzer.run(constant_trace(32, 300)[:10] + constant_trace(32, 300))
    assert analyzer.early_starts == 1
    assert len(results) == 11
    assert not any(result.closing for result in results[:10])
    assert first_flags(analyzer, 32) == [True] * 32


def test_held_pair_in_analyzer():
    analyzer = Analyzer(short_config(tone_on=0b0011, start_est=0x8000))
    for first in (True, False):
        results = analyzer.run(constant_trace(32, 300))
        assert all(result.held and result.first == first for result in results)
        assert all(result.est == 0x8000 and result.pair == 1 for result in results)


# ============================================================================
# Loop freeze
# ============================================================================

def frozen_config(**fields):
    values = dict(tone_on=0xF, kp_shift=15, ki_shift=15)
    values.update(fields)
    return Config(**values)


def test_freeze_keeps_state():
    rng = random.Random(17)
    config = frozen_config()
    stored = pack_state(2, -1234, 0xB123)
    for _ in range(20):
        sums = [rng.randrange(1, SUM_MAX) for _ in range(4)]
        update = loop_update(config, stored, sums)
        assert update.held and not update.first
        assert update.word == stored
        assert update.est == 0xB123 and update.pair == 2
        stored = update.word
    assert unpack_state(stored) == (2, -1234, 0xB123)


def test_freeze_first_update_gives_start_word():
    config = frozen_config(start_est=0x6100)
    update = loop_update(config, None, [900, 7000, 300, 20])
    assert update.held and update.first
    assert update.est == 0x6100 and update.pair == 1
    assert update.word == pack_state(1, 0, 0x6100)


def test_single_shift_at_15_is_a_gain():
    stored = pack_state(1, 300, 0x7000)
    sums = [100, 4000, 9000, 100]
    frozen = loop_update(frozen_config(), stored, sums)
    assert frozen.word == stored
    for kp_shift, ki_shift in ((15, 3), (1, 15), (15, 14), (14, 15)):
        config = frozen_config(kp_shift=kp_shift, ki_shift=ki_shift)
        assert not config.frozen
        update = loop_update(config, stored, sums)
        assert not update.held
        assert update.word != frozen.word and update.est != 0x7000

    # release 1.0 took both shifts at 15 as gains, which creep by up to two codes
    pair, integ, est = unpack_state(stored)
    measured = 0x6000 + 0x1000
    assert pi_update(est, integ, measured, 15, 15) == (300, 0x7000 + 300)
    assert pi_update(est, integ, measured - 0x8000, 15, 15) == (299, 0x7000 + 298)


def test_freeze_and_release_in_analyzer():
    freqs = [0, 0x200000, 0x400000, 0x600000]
    running = short_config(tone_freq=freqs, kp_shift=1, ki_shift=3, start_est=0x9000)
    analyzer = Analyzer(running)
    rng = random.Random(19)
    for _ in range(2):
        analyzer.run(random_trace(rng, 32))
    kept = analyzer.state[:32]
    assert kept != [pack_state(2, 0, 0x9000)] * 32
    reference = copy.deepcopy(analyzer)

    frozen = running.copy()
    frozen.kp_shift = frozen.ki_shift = 15
    analyzer.apply_config(frozen)
    for _ in range(3):
        results = analyzer.run(random_trace(rng, 32))
        assert [result.word for result in results] == \
            [(unpack_state(word)[0] << 27) | (p << 16) | (1 << 29) | (word & 0xFFFF)
             for p, word in enumerate(kept)]
        assert not any(result.first for result in results)
        assert analyzer.state[:32] == kept

    # the release goes on from the kept state
    analyzer.apply_config(running)
    trace = random_trace(rng, 32)
    released = analyzer.run(trace)
    assert [result.word for result in released] == [result.word for result in reference.run(trace)]
    assert not any(result.held or result.first for result in released)


def test_freeze_beyond_primed_length():
    freqs = [0, 0x200000, 0x400000, 0x600000]
    running = short_config(tone_freq=freqs, kp_shift=1, ki_shift=3)
    analyzer = Analyzer(running)
    rng = random.Random(23)
    analyzer.run(random_trace(rng, 32))
    kept = analyzer.state[:32]

    longer = running.copy()
    longer.trace_len_m1 = 63
    longer.kp_shift = longer.ki_shift = 15
    longer.start_est = 0x5000
    analyzer.apply_config(longer)
    start_word = pack_state(0, 0, 0x5000)
    for first in (True, False):
        results = analyzer.run(random_trace(rng, 64))
        assert all(result.held for result in results)
        assert [result.first for result in results] == [False] * 32 + [first] * 32
        assert all(result.est == 0x5000 and result.pair == 0 for result in results[32:])
        assert analyzer.state[:64] == kept + [start_word] * 32
        assert analyzer.primed == 64

    released = longer.copy()
    released.kp_shift, released.ki_shift = 1, 3
    analyzer.apply_config(released)
    results = analyzer.run(random_trace(rng, 64))
    assert not any(result.first or result.held for result in results)
    sums = [[analyzer.sums[tone][p] for tone in range(4)] for p in range(64)]
    assert [result.est for result in results[32:]] == \
        [loop_update(released, start_word, sums[p]).est for p in range(32, 64)]


def test_freeze_from_loop_start():
    frozen = short_config(kp_shift=15, ki_shift=15, loop_en=0, start_est=0x3000)
    analyzer = Analyzer(frozen)
    assert analyzer.run(constant_trace(32, 300)) == []
    started = frozen.copy()
    started.loop_en = 1
    analyzer.apply_config(started)
    for first in (True, False):
        results = analyzer.run(constant_trace(32, 300))
        assert all(result.held and result.first == first for result in results)
        assert all(result.est == 0x3000 and result.pair == 0 for result in results)

    # the closing word is that of release 1.0
    assert len(analyzer.run(constant_trace(32, 300)[:12])) == 12
    results = analyzer.run(constant_trace(32, 300))
    assert results[0].word == (3 << 27) | (1 << 29) | (12 << 16) and results[0].last

    # a core reset restarts the primed length and keeps the freeze
    analyzer.core_reset(started)
    assert analyzer.config.kp_shift == 2 and analyzer.config.ki_shift == 6
    analyzer.apply_update()
    results = analyzer.run(constant_trace(32, 300))
    assert all(result.held and result.first for result in results)


# ============================================================================
# Trace acceptance
# ============================================================================

def test_early_start_abandons_average():
    analyzer = Analyzer(short_config(tone_on=0x1, avg_m1=2))
    assert analyzer.run(constant_trace(32, 1000)) == []
    assert analyzer.run(constant_trace(32, 1000)[:31]) == []
    assert analyzer.early_starts == 0
    assert analyzer.run(constant_trace(32, 500)) == []
    assert analyzer.early_starts == 1
    assert analyzer.averages == 0

    # the early trace is refused, so three more traces form the average
    assert analyzer.run(constant_trace(32, 200)) == []
    assert analyzer.run(constant_trace(32, 200)) == []
    results = analyzer.run(constant_trace(32, 200))
    assert len(results) == 32
    assert analyzer.averages == 1
    single = channel_powers([data for _, _, data in constant_trace(32, 200)], 0)
    assert analyzer.sums[0][:32] == [3 * value for value in single]


def test_start_spacing_and_idle_beats():
    analyzer = Analyzer(short_config(tone_on=0x1))
    idle = [(0, 0, 0)] * 3
    stray = [(1, 0, pack_samples([7, 7, 7, 7]))] * 5
    trace = constant_trace(32, 400)
    gapped = trace[:10] + idle + trace[10:20] + idle + trace[20:]
    results = analyzer.run(stray + gapped + stray + trace)
    assert analyzer.early_starts == 0
    assert len(results) == 64

    reference = Analyzer(short_config(tone_on=0x1))
    assert [result.word for result in reference.run(trace)] == \
        [result.word for result in results[:32]]

    # a start one beat short of L is early
    analyzer.run(trace[:31] + trace)
    assert analyzer.early_starts == 1


def test_pending_update_and_clock_source():
    config = short_config(tone_on=0x1)
    analyzer = Analyzer(config)
    trace = constant_trace(32, 400)

    analyzer.request_update(config)
    assert analyzer.run(trace) == []
    assert analyzer.skipped_traces == 1
    analyzer.apply_update()
    assert len(analyzer.run(trace)) == 32

    long_range = config.copy()
    long_range.mode_lr = 1
    analyzer.apply_config(long_range)
    assert analyzer.switching
    assert analyzer.run(trace + trace[:10]) == []
    assert analyzer.skipped_traces == 1
    analyzer.source_lr = 1
    assert len(analyzer.run(trace)) == 32
    assert analyzer.early_starts == 0
    assert analyzer.averages == 2


def test_update_closes_start_window():
    long_config = short_config(tone_on=0x1, trace_len_m1=63)
    analyzer = Analyzer(long_config)
    analyzer.request_update(short_config(tone_on=0x1))
    assert analyzer.run(constant_trace(64, 100)[:40]) == []
    assert analyzer.skipped_traces == 1
    analyzer.apply_update()
    assert len(analyzer.run(constant_trace(32, 100))) == 32
    assert analyzer.early_starts == 0

    # without an update the same spacing is early
    assert len(analyzer.run(constant_trace(32, 100)[:20])) == 20
    results = analyzer.run(constant_trace(32, 100))
    assert [(result.closing, result.pos) for result in results] == [(True, 20)]
    assert analyzer.early_starts == 1


def test_closing_word_of_early_start():
    analyzer = Analyzer(short_config(avg_m1=1))
    assert analyzer.run(constant_trace(32, 300)) == []

    # the first trace of an average sends nothing, so a cut there is silent
    assert analyzer.run(constant_trace(32, 300)[:31]) != []
    results = analyzer.run(constant_trace(32, 300))
    assert analyzer.early_starts == 1
    assert len(results) == 1
    closing = results[0]
    assert closing.word == (3 << 27) | (1 << 29) | (31 << 16)
    assert closing.last and closing.closing and closing.held
    assert closing.est == 0 and closing.pos == 31 and not closing.first

    assert analyzer.run(constant_trace(32, 300)[:5]) == []
    assert analyzer.run(constant_trace(32, 300)) == []
    assert analyzer.early_starts == 2


def test_idle_cut_while_update_pending():
    config = short_config()
    analyzer = Analyzer(config)
    idle = [(0, 0, 0)]
    trace = constant_trace(32, 300)

    # no cut without a pending update
    results = analyzer.run(trace[:8] + idle * 200 + trace[8:])
    assert len(results) == 32 and results[-1].last and not results[-1].closing

    assert len(analyzer.run(trace[:8])) == 8
    analyzer.request_update(config)
    assert analyzer.run(idle * 63) == []
    assert analyzer.trace_in_progress
    results = analyzer.run(idle)
    assert len(results) == 1 and results[0].closing and results[0].pos == 8
    assert not analyzer.trace_in_progress
    assert analyzer.early_starts == 0

    # the cut closes the window, so the next start is on time
    analyzer.apply_update()
    assert len(analyzer.run(trace)) == 32
    assert analyzer.early_starts == 0

    # also when a ring reset discards the update after the cut
    assert len(analyzer.run(trace[:8])) == 8
    analyzer.request_update(config)
    assert len(analyzer.run(idle * 64)) == 1
    analyzer.discard_update()
    assert len(analyzer.run(trace)) == 32
    assert analyzer.early_starts == 0


def test_switch_closes_start_window():
    config = short_config(tone_on=0x1)
    analyzer = Analyzer(config)
    trace = constant_trace(32, 400)
    analyzer.run(trace[:10])
    long_range = config.copy()
    long_range.mode_lr = 1
    analyzer.request_update(long_range)
    analyzer.run([(0, 0, 0)] * 64)
    analyzer.apply_update()
    assert analyzer.run(trace[:3]) == []
    analyzer.source_lr = 1
    assert len(analyzer.run(trace)) == 32
    assert analyzer.early_starts == 0
    assert analyzer.skipped_traces == 0


def test_update_refused_inside_trace():
    analyzer = Analyzer(short_config())
    analyzer.run(constant_trace(32, 100)[:5])
    analyzer.request_update(Config())
    try:
        analyzer.apply_update()
    except RuntimeError:
        pass
    else:
        raise AssertionError("update applied inside an accepted trace")


# ============================================================================
# Register ring
# ============================================================================

def test_ring_offsets():
    ring = Config().to_ring()
    assert ring < 1 << 721
    assert (ring >> 6) & 0xF == 2
    assert (ring >> 10) & 0xF == 6
    assert (ring >> 14) & 0x7FF == 0x7FF
    assert (ring >> 33) & 0xFFFF == 0x8000
    assert (ring >> 145) & 0xFFFF == 0x2000
    assert (ring >> 193) & 0xFFFF == 0xE000
    assert (ring >> 241) & 0xFFFF == 0x400
    assert (ring >> 705) & 0xFFFF == 0x400

    changed = Config(tone_freq=[0, 0, 0, 0xFFFFFF]).to_ring() ^ ring
    assert changed == ((1 << 24) - 1) << 121

    config = Config()
    config.pwl_slope[15] = -1
    assert (config.to_ring() >> 705) == 0xFFFF

    assert Config(loop_en=1).to_ring() ^ ring == 1 << 5
    assert Config(avg_m1=0xFF).to_ring() ^ ring == 0xFF << 25

    assert status_to_ring(update_lost=1) == 1 << 788
    assert status_to_ring(early_starts=1) == 1 << 721
    assert status_to_ring(averages=0xFFFF) == 0xFFFF << 769
    assert status_from_ring(1 << 785)["src_lr"] == 1


def test_ring_round_trip():
    rng = random.Random(13)
    for _ in range(50):
        config = Config(
            tone_on=rng.randrange(16), mode_lr=rng.randrange(2), loop_en=rng.randrange(2),
            kp_shift=rng.randrange(16), ki_shift=rng.randrange(16),
            trace_len_m1=rng.randrange(2048), avg_m1=rng.randrange(256),
            start_est=rng.randrange(65536),
            tone_freq=[rng.randrange(1 << 24) for _ in range(4)],
            tone_pos=[rng.randrange(65536) for _ in range(4)],
            pwl_base=[rng.randrange(65536) for _ in range(16)],
            pwl_slope=[rng.randrange(-32768, 32768) for _ in range(16)],
        )
        ring = config.to_ring()
        assert Config.from_ring(ring) == config
        shifted = [(ring >> position) & 1 for position in range(721)]
        assert Config.from_ring(shifted) == config
        assert Config.from_ring(ring | (0xFF << 721)) == config

    try:
        Config(kp_shift=16).to_ring()
    except ValueError:
        pass
    else:
        raise AssertionError("a 5-bit kp_shift was accepted")


def test_trace_length_and_averages():
    assert Config(trace_len_m1=0).trace_len == 32
    assert Config(trace_len_m1=30).trace_len == 32
    assert Config(trace_len_m1=31).trace_len == 32
    assert Config(trace_len_m1=32).trace_len == 33
    assert Config().trace_len == 2048
    assert Config().averages == 1
    assert Config(avg_m1=255).averages == 256


# ============================================================================
# Signal generator
# ============================================================================

def test_generator_is_deterministic_and_in_range():
    config = short_config(trace_len_m1=63, tone_freq=[0x100000, 0x300000, 0x500000, 0x700000])
    first = fiber_beats(config, 0x7000, amplitude=900, noise=3.0, seed=5)
    assert first == fiber_beats(config, 0x7000, amplitude=900, noise=3.0, seed=5)
    assert first != fiber_beats(config, 0x7000, amplitude=900, noise=3.0, seed=6)
    assert len(first) == 64
    assert [start for _, start, _ in first] == [1] + [0] * 63

    full = fiber_beats(config, lambda p: 0x4000 + 64 * p, seed=5, full_scale=True)
    samples = [x for _, _, data in full for x in split_samples(data)]
    assert max(abs(x) for x in samples) == 2047


def test_generator_tone_levels_follow_shift():
    config = short_config(tone_freq=[0x100000, 0x300000, 0x500000, 0x700000], loop_en=0)
    for shift, strongest in ((0x2000, 0), (0x6000, 1), (0xA000, 2), (0xE000, 3)):
        analyzer = Analyzer(config)
        analyzer.run(fiber_beats(config, shift, amplitude=900, seed=1, width=0x1000))
        totals = [sum(analyzer.sums[tone][2:32]) for tone in range(4)]
        assert max(range(4), key=totals.__getitem__) == strongest


# ============================================================================
# Runner without pytest
# ============================================================================

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
