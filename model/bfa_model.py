# ============================================================================
# bfa_model.py
# Bit-accurate reference model of Deneb-BFA
# ============================================================================

import math
import random
from dataclasses import dataclass, field

OSC_W = 8
PHASE_BITS = 24
SAMPLE_BITS = 12
POWER_BITS = 24
SUM_BITS = 32
MAX_POSITIONS = 2048
RING_CONFIG_BITS = 721

CIC_WEIGHTS = (1, 3, 6, 10, 12, 12, 10, 6, 3, 1)

POWER_MAX = (1 << POWER_BITS) - 1
SUM_MAX = (1 << SUM_BITS) - 1
EST_MAX = 0xFFFF
INTEG_MIN = -8192
INTEG_MAX = 8191
IDLE_CUT = 64

# Both shifts at this value freeze the loop (ECO 1).
FREEZE_SHIFT = 15


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# ============================================================================
# Configuration
# ============================================================================

def _config_layout():
    layout = [
        ("tone_on", None, 0, 4, False),
        ("mode_lr", None, 4, 1, False),
        ("loop_en", None, 5, 1, False),
        ("kp_shift", None, 6, 4, False),
        ("ki_shift", None, 10, 4, False),
        ("trace_len_m1", None, 14, 11, False),
        ("avg_m1", None, 25, 8, False),
        ("start_est", None, 33, 16, False),
    ]
    for tone in range(4):
        layout.append(("tone_freq", tone, 49 + 24 * tone, 24, False))
    for tone in range(4):
        layout.append(("tone_pos", tone, 145 + 16 * tone, 16, False))
    for segment in range(16):
        layout.append(("pwl_base", segment, 209 + 32 * segment, 16, False))
        layout.append(("pwl_slope", segment, 225 + 32 * segment, 16, True))
    return tuple(layout)


# (name, index, lsb, width, signed)
CONFIG_LAYOUT = _config_layout()

STATUS_LAYOUT = (
    ("early_starts", 721, 16),
    ("skipped_traces", 737, 16),
    ("fifo_drops", 753, 16),
    ("averages", 769, 16),
    ("src_lr", 785, 1),
    ("switching", 786, 1),
    ("update_busy", 787, 1),
    ("update_lost", 788, 1),
)


@dataclass
class Config:
    tone_on: int = 0x0
    mode_lr: int = 0
    loop_en: int = 0
    kp_shift: int = 2
    ki_shift: int = 6
    trace_len_m1: int = 2047
    avg_m1: int = 0
    start_est: int = 0x8000
    tone_freq: list = field(default_factory=lambda: [0, 0, 0, 0])
    tone_pos: list = field(default_factory=lambda: [0x2000, 0x6000, 0xA000, 0xE000])
    pwl_base: list = field(default_factory=lambda: [k * 0x400 for k in range(16)])
    pwl_slope: list = field(default_factory=lambda: [0x0400] * 16)

    @property
    def trace_len(self):
        return max(self.trace_len_m1, 31) + 1

    @property
    def averages(self):
        return self.avg_m1 + 1

    @property
    def frozen(self):
        return self.kp_shift == FREEZE_SHIFT and self.ki_shift == FREEZE_SHIFT

    def tone_enabled(self, tone):
        return (self.tone_on >> tone) & 1 == 1

    def copy(self):
        return Config(self.tone_on, self.mode_lr, self.loop_en, self.kp_shift,
                      self.ki_shift, self.trace_len_m1, self.avg_m1, self.start_est,
                      list(self.tone_freq), list(self.tone_pos),
                      list(self.pwl_base), list(self.pwl_slope))

    def _get(self, name, index):
        value = getattr(self, name)
        return value if index is None else value[index]

    def _set(self, name, index, value):
        if index is None:
            setattr(self, name, value)
        else:
            getattr(self, name)[index] = value

    def to_ring(self):
        """Configuration segment R[720:0] as an integer, bit i = R[i]."""
        ring = 0
        for name, index, lsb, width, is_signed in CONFIG_LAYOUT:
            value = self._get(name, index)
            low = -(1 << (width - 1)) if is_signed else 0
            high = (1 << (width - 1)) - 1 if is_signed else (1 << width) - 1
            if not low <= value <= high:
                label = name if index is None else f"{name}[{index}]"
                raise ValueError(f"{label} = {value} does not fit {width} bits")
            ring |= (value & ((1 << width) - 1)) << lsb
        return ring

    @classmethod
    def from_ring(cls, bits):
        """Accepts an integer (bit i = R[i]) or a bit sequence in shift order."""
        if not isinstance(bits, int):
            bits = sum((int(bit) & 1) << position for position, bit in enumerate(bits))
        bits &= (1 << RING_CONFIG_BITS) - 1
        config = cls()
        for name, index, lsb, width, is_signed in CONFIG_LAYOUT:
            raw = (bits >> lsb) & ((1 << width) - 1)
            config._set(name, index, signed(raw, width) if is_signed else raw)
        return config


def status_to_ring(**fields):
    """Status segment R[788:721] placed in a ring integer, bit i = R[i]."""
    ring = 0
    for name, lsb, width in STATUS_LAYOUT:
        ring |= (fields.pop(name, 0) & ((1 << width) - 1)) << lsb
    if fields:
        raise KeyError(f"unknown status fields {sorted(fields)}")
    return ring


def status_from_ring(ring):
    return {name: (ring >> lsb) & ((1 << width) - 1) for name, lsb, width in STATUS_LAYOUT}


def sram_address(position):
    """(macro, word) of a position in the four sum or state SRAMs."""
    return (position >> 9) & 3, position & 0x1FF


# ============================================================================
# Oscillator and mixer
# ============================================================================

def quarter_table(osc_w=OSC_W):
    size = 1 << (osc_w - 2)
    peak = (1 << (osc_w - 1)) - 1
    table = []
    for a in range(size):
        value = peak * math.sin(math.pi * (2 * a + 1) / (1 << osc_w))
        # Every entry is positive, so half away from zero is half up.
        table.append(math.floor(value + 0.5))
    return table


def sine_word(index, table, osc_w=OSC_W):
    size = 1 << (osc_w - 2)
    quadrant, a = divmod(index & ((1 << osc_w) - 1), size)
    if quadrant == 0:
        return table[a]
    if quadrant == 1:
        return table[size - 1 - a]
    if quadrant == 2:
        return -table[a]
    return -table[size - 1 - a]


def cosine_word(index, table, osc_w=OSC_W):
    return sine_word(index + (1 << (osc_w - 2)), table, osc_w)


def oscillator_phase(n, tone_freq):
    return (n * tone_freq) & ((1 << PHASE_BITS) - 1)


def oscillator(n, tone_freq, table=None, osc_w=OSC_W):
    """(cos, sin) words for sample n of a trace."""
    if table is None:
        table = quarter_table(osc_w)
    index = oscillator_phase(n, tone_freq) >> (PHASE_BITS - osc_w)
    return cosine_word(index, table, osc_w), sine_word(index, table, osc_w)


def mixer(x, cos_word, sin_word):
    return x * cos_word, -x * sin_word


def split_samples(data):
    return [signed(data >> (SAMPLE_BITS * k), SAMPLE_BITS) for k in range(4)]


def pack_samples(samples):
    data = 0
    for k, sample in enumerate(samples):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} does not fit 12 bits")
        data |= (sample & 0xFFF) << (SAMPLE_BITS * k)
    return data


# ============================================================================
# Filter, power and accumulator
# ============================================================================

def cic_polyphase(window):
    """Y(p) from the ten inputs X(4p-6) .. X(4p+3), oldest first."""
    # The weights are symmetric, so h(j) x X(4p+3-j) reads forward too.
    return sum(weight * x for weight, x in zip(CIC_WEIGHTS, window))


def cic_trace(samples):
    """Filter output of a whole trace, with zero state at sample 0."""
    padded = [0] * 6 + list(samples)
    return [cic_polyphase(padded[4 * p:4 * p + 10]) for p in range(len(samples) // 4)]


def power_shift(osc_w=OSC_W):
    return 2 * osc_w + 9


def power(i_value, q_value, osc_w=OSC_W):
    shift = power_shift(osc_w)
    exact = i_value * i_value + q_value * q_value
    return min((exact + (1 << (shift - 1))) >> shift, POWER_MAX)


def accumulate(total, value, first):
    return value if first else min(total + value, SUM_MAX)


class ToneChannel:
    """One tone partition from the mixer to the power detector."""

    def __init__(self, tone_freq, osc_w=OSC_W, table=None):
        self.tone_freq = tone_freq
        self.osc_w = osc_w
        table = table if table is not None else quarter_table(osc_w)
        span = 1 << osc_w
        self.cos_words = [cosine_word(index, table, osc_w) for index in range(span)]
        self.sin_words = [sine_word(index, table, osc_w) for index in range(span)]
        self.start_trace()

    def start_trace(self):
        self.i_history = [0] * 6
        self.q_history = [0] * 6

    def position(self, p, samples):
        """Filter outputs (I, Q) of position p."""
        mask = (1 << PHASE_BITS) - 1
        drop = PHASE_BITS - self.osc_w
        i_window = self.i_history
        q_window = self.q_history
        for k, x in enumerate(samples):
            index = (((4 * p + k) * self.tone_freq) & mask) >> drop
            i_mixed, q_mixed = mixer(x, self.cos_words[index], self.sin_words[index])
            i_window.append(i_mixed)
            q_window.append(q_mixed)
        i_value = cic_polyphase(i_window)
        q_value = cic_polyphase(q_window)
        self.i_history = i_window[4:]
        self.q_history = q_window[4:]
        return i_value, q_value

    def power(self, p, samples):
        i_value, q_value = self.position(p, samples)
        return power(i_value, q_value, self.osc_w)


def channel_powers(beats_data, tone_freq, osc_w=OSC_W):
    """W(p) of one tone over a trace, from its 48-bit data words in order."""
    channel = ToneChannel(tone_freq, osc_w)
    return [channel.power(p, split_samples(data)) for p, data in enumerate(beats_data)]


# ============================================================================
# Frequency-lock loop
# ============================================================================

@dataclass(frozen=True)
class LoopResult:
    word: int
    est: int
    pair: int
    held: bool
    first: bool


def bracket(value, tone_pos):
    if value < tone_pos[1]:
        return 0
    if value < tone_pos[2]:
        return 1
    return 2


def pack_state(pair, integ, est):
    return (pair << 30) | ((integ & 0x3FFF) << 16) | est


def unpack_state(word):
    return (word >> 30) & 3, signed(word >> 16, 14), word & 0xFFFF


def leading_zeros(value, width=SUM_BITS):
    return width - value.bit_length()


def normalize(sum_a, sum_b):
    shift = leading_zeros(sum_a | sum_b)
    mask = SUM_MAX
    return ((sum_a << shift) & mask) >> 16, ((sum_b << shift) & mask) >> 16


def ratio(a, b):
    return min((b << 16) // (a + b), 0xFFFF)


def pwl_offset(r, pwl_base, pwl_slope):
    segment, fraction = r >> 12, r & 0xFFF
    # Floor division, so a negative slope rounds toward minus infinity.
    return pwl_base[segment] + (pwl_slope[segment] * fraction) // 4096


def pi_update(est, integ, measured, kp_shift, ki_shift):
    error = measured - est
    new_integ = clamp(integ + (error >> ki_shift), INTEG_MIN, INTEG_MAX)
    new_est = clamp(est + (error >> kp_shift) + new_integ, 0, EST_MAX)
    return new_integ, new_est


def loop_update(config, state, sums):
    """One update of a position. state is the stored word, or None for a first update.

    sums holds the four tone sums, None for a tone that is off.
    """
    first = state is None
    if first:
        pair, integ, est = bracket(config.start_est, config.tone_pos), 0, config.start_est
    else:
        pair, integ, est = unpack_state(state)

    # hold rule
    sum_a, sum_b = sums[pair], sums[pair + 1]
    pair_off = not (config.tone_enabled(pair) and config.tone_enabled(pair + 1))
    if pair_off or (sum_a == 0 and sum_b == 0) or config.frozen:
        return LoopResult(pack_state(pair, integ, est), est, pair, True, first)

    # measured shift
    a, b = normalize(sum_a, sum_b)
    r = ratio(a, b)
    offset = pwl_offset(r, config.pwl_base, config.pwl_slope)
    measured = clamp(config.tone_pos[pair] + offset, 0, EST_MAX)

    # PI and new pair
    new_integ, new_est = pi_update(est, integ, measured, config.kp_shift, config.ki_shift)
    new_pair = bracket(new_est, config.tone_pos)
    return LoopResult(pack_state(new_pair, new_integ, new_est), new_est, pair, False, first)


# ============================================================================
# Result word
# ============================================================================

@dataclass(frozen=True)
class Result:
    word: int
    last: bool

    @property
    def est(self):
        return self.word & 0xFFFF

    @property
    def pos(self):
        return (self.word >> 16) & 0x7FF

    @property
    def pair(self):
        return (self.word >> 27) & 3

    @property
    def held(self):
        return bool((self.word >> 29) & 1)

    @property
    def first(self):
        return bool((self.word >> 30) & 1)

    @property
    def dropped(self):
        return bool((self.word >> 31) & 1)

    @property
    def closing(self):
        return self.pair == 3


def result_word(est, pos, pair, held, first, dropped=False):
    return (est | (pos << 16) | (pair << 27) | (int(held) << 29)
            | (int(first) << 30) | (int(dropped) << 31))


# ============================================================================
# Block
# ============================================================================

class Analyzer:
    """Beat-level model of deneb_bfa, one call of beat() per clk_core cycle.

    A new Analyzer is in the state after a core reset and the first transfer
    of config (defaults if None), running on clk_hr.
    """

    def __init__(self, config=None, osc_w=OSC_W):
        self.osc_w = osc_w
        self.table = quarter_table(osc_w)
        self.core_reset(config)
        self.apply_update()

    def core_reset(self, ring_config=None):
        """Core reset. ring_config, the ring's held configuration, is left pending."""
        self.config = Config()
        self.source_lr = 0
        self.pending = ring_config.copy() if ring_config is not None else Config()
        self.early_starts = 0
        self.skipped_traces = 0
        self.averages = 0
        self.primed = 0
        self.state = [0] * MAX_POSITIONS
        self.sums = [[0] * MAX_POSITIONS for _ in range(4)]
        self.since_start = None
        self.idle = 0
        self.in_trace = False
        self.position = 0
        self.trace_index = 0
        self._build_channels()

    def _build_channels(self):
        self.channels = [ToneChannel(freq, self.osc_w, self.table)
                         for freq in self.config.tone_freq]

    # configuration updates

    @property
    def update_pending(self):
        return self.pending is not None

    @property
    def switching(self):
        return self.source_lr != self.config.mode_lr

    @property
    def trace_in_progress(self):
        return self.in_trace

    def request_update(self, config):
        self.pending = config.copy()

    def discard_update(self):
        self.pending = None

    def apply_update(self):
        """Applies the pending update between accepted traces.

        A start in the cycle of the apply is modelled by calling beat() first.
        The apply closes the window of the previous start.
        """
        if self.pending is None:
            raise RuntimeError("no configuration update is pending")
        if self.in_trace:
            raise RuntimeError("an accepted trace is in progress")
        new = self.pending
        self.pending = None
        if new.loop_en and not self.config.loop_en:
            self.primed = 0
        else:
            self.primed = min(self.primed, new.trace_len)
        self.config = new
        self.trace_index = 0
        self.since_start = None
        self._build_channels()

    def apply_config(self, config):
        self.request_update(config)
        self.apply_update()

    # trace acceptance

    def _cut(self):
        """Ends the trace in progress. Returns the closing word if results were being sent."""
        sending = self.in_trace and self.config.loop_en and self._last_trace()
        self.in_trace = False
        self.trace_index = 0
        if not sending:
            return None
        return Result(result_word(0, self.position, 3, True, False), True)

    def _last_trace(self):
        return self.trace_index == self.config.averages - 1

    def _start(self):
        early = self.since_start is not None and self.since_start < self.config.trace_len
        self.since_start = 0
        if early:
            self.early_starts = min(self.early_starts + 1, 0xFFFF)
            return self._cut()
        if self.pending is not None:
            self.skipped_traces = min(self.skipped_traces + 1, 0xFFFF)
            return None
        self.in_trace = True
        self.position = 0
        self.idle = 0
        for channel in self.channels:
            channel.start_trace()
        return None

    def beat(self, valid, start, data=0):
        """One clk_core cycle at the pins. Returns a Result or None."""
        # Beats during a clock switch never reach the sequencer. The window of
        # the previous start was already closed by the update that began it.
        if self.switching:
            return None

        if not valid:
            if not self.in_trace:
                return None
            self.idle += 1
            if self.pending is not None and self.idle >= IDLE_CUT:
                self.since_start = None
                return self._cut()
            return None

        closing = self._start() if start else None
        if self.since_start is not None:
            self.since_start = min(self.since_start + 1, MAX_POSITIONS)
        if not self.in_trace:
            return closing
        self.idle = 0
        return self._position(split_samples(data))

    def _position(self, samples):
        config = self.config
        p = self.position
        length = config.trace_len
        first_trace = self.trace_index == 0
        last_trace = self._last_trace()

        # partitions
        sums = [None] * 4
        for tone in range(4):
            if not config.tone_enabled(tone):
                continue
            value = self.channels[tone].power(p, samples)
            total = accumulate(self.sums[tone][p], value, first_trace)
            self.sums[tone][p] = total
            sums[tone] = total

        # trace end
        self.position += 1
        if self.position == length:
            self.in_trace = False
            if last_trace:
                self.averages = (self.averages + 1) & 0xFFFF
                self.trace_index = 0
            else:
                self.trace_index += 1

        # loop
        if not (last_trace and config.loop_en):
            return None
        stored = self.state[p] if p < self.primed else None
        if p == length - 1:
            self.primed = length
        update = loop_update(config, stored, sums)
        self.state[p] = update.word
        word = result_word(update.est, p, update.pair, update.held, update.first)
        return Result(word, p == length - 1)

    def run(self, beats):
        """Feeds (valid, start, data) beats and returns the results in order."""
        results = []
        for valid, start, data in beats:
            result = self.beat(valid, start, data)
            if result is not None:
                results.append(result)
        return results

    def status(self):
        return {
            "early_starts": self.early_starts,
            "skipped_traces": self.skipped_traces,
            "averages": self.averages,
            "src_lr": self.source_lr,
            "switching": int(self.switching),
        }


# ============================================================================
# Signal generator
# ============================================================================

def _shift_at(shift_profile, p):
    if callable(shift_profile):
        return shift_profile(p)
    if isinstance(shift_profile, (int, float)):
        return shift_profile
    return shift_profile[p]


def _quantize(value):
    return clamp(math.floor(value + 0.5), -2048, 2047)


def fiber_beats(config, shift_profile, amplitude=1000.0, noise=0.0, seed=0,
                width=None, full_scale=False, start=True):
    """ADC beats (valid, start, data) of one trace of config.trace_len positions.

    Tone t has the amplitude amplitude / (1 + ((tone_pos[t] - shift) / width)^2)
    at the position's shift, and a random phase. width defaults to the spacing
    of tones 0 and 1. Noise is Gaussian with the given deviation in LSB. With
    full_scale the trace is scaled so that its largest sample magnitude is 2047.
    """
    generator = random.Random(seed)
    length = config.trace_len
    if width is None:
        width = max(abs(config.tone_pos[1] - config.tone_pos[0]), 1)
    phases = [generator.uniform(0.0, 2.0 * math.pi) for _ in range(4)]
    steps = [2.0 * math.pi * freq / (1 << PHASE_BITS) for freq in config.tone_freq]

    values = []
    for p in range(length):
        shift = _shift_at(shift_profile, p)
        levels = [amplitude / (1.0 + ((pos - shift) / width) ** 2) for pos in config.tone_pos]
        for k in range(4):
            n = 4 * p + k
            value = sum(level * math.cos(step * n + phase)
                        for level, step, phase in zip(levels, steps, phases))
            if noise:
                value += generator.gauss(0.0, noise)
            values.append(value)

    if full_scale:
        peak = max(max(values), -min(values))
        if peak > 0:
            values = [value * 2047.0 / peak for value in values]

    samples = [_quantize(value) for value in values]
    return [(1, int(start and p == 0), pack_samples(samples[4 * p:4 * p + 4]))
            for p in range(length)]
