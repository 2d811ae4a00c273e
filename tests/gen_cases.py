#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expected results of the testbench runs
# ============================================================================
"""Write tests/cases/NAME.{ops,cfg,adc,exp,sts}.hex for every testbench run.

Each run is a script of operations that the testbench plays against the
block, with the stimulus and the expected results computed by the reference
model (model/bfa_model.py). A combined run plays several parts one after
another, each from the state after a reset of every domain, and the model
follows the whole sequence. Run it from anywhere; it rewrites tests/cases.
"""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from bfa_model import (Analyzer, Config, STATUS_LAYOUT, bracket, fiber_beats,  # noqa: E402
                       loop_update, pack_samples, pack_state, result_word, unpack_state)

CASES = ROOT / "tests" / "cases"
GENERATOR = "tests/gen_cases.py"

# ----------------------------------------------------------------------------
# File format shared with tb/deneb_bfa_tb.sv
# ----------------------------------------------------------------------------

OP_HEAD = 0x01
OP_SIZES = 0x02
OP_PLAY = 0x03
OP_WAIT_BEATS = 0x04
OP_WAIT_ADC = 0x05
OP_IDLE = 0x06
OP_CYCLES = 0x07
OP_SOURCE = 0x08
OP_RING = 0x09
OP_RESET = 0x0A
OP_EXPECT = 0x0B
OP_DRAIN = 0x0D
OP_READY = 0x0E
OP_RATE = 0x0F
OP_LATENCY = 0x10
OP_FLUSH = 0x11
OP_COMPARE = 0x12
OP_INIT = 0x13
OP_TEST = 0x14
OP_RELEASE = 0x15
OP_POLL = 0x16
OP_END = 0xFF

RING_CAPTURE = 0x01
RING_SHIFT = 0x02
RING_UPDATE = 0x04
RING_PAD = 0x08
RING_CHECK = 0x10
RING_BENCH_DROPS = 0x20
RING_COLLIDE = 0x40
RING_DROPS_RANGE = 0x80

RESET_CORE = 0x1
RESET_SYS = 0x2
RESET_RING = 0x4

EXACT = 0
PREFIX = 1
LOSSY = 2
ANY = 3

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

NO_CYCLE = 0xFFFFFF
MUST = 1 << 33

# End markers; the testbench refuses a file whose marker is missing.
MARK_ADC = 0x3_0BFA_0BFA_0BFA
MARK_EXP = 0x0BFA_0BFA_0BFA_0BFA
MARK_CFG = int("0BFA" * 46, 16) & ((1 << 721) - 1)
MARK_STS = int("0BFA" * 9, 16) & ((1 << 136) - 1)

STATUS_BASE = 721
RING_BITS = 789

# ----------------------------------------------------------------------------
# Block timing used for the schedule
# ----------------------------------------------------------------------------

PERIOD_HR = 8.680
PERIOD_LR = 16.000
PERIOD_SCAN = 40.000
SOURCE_HR = 0
SOURCE_LR = 1
SOURCE_SCAN = 2
RING_PERIOD = 40.0
RESET_MIN_NS = 320

# An update is taken as seen by the core within this many cycles of its
# ring_update edge, and as applied within this many cycles once the core is
# free. A start that falls between the two bounds is refused by the generator
# because either outcome would be legal.
UPDATE_SEEN = 4
UPDATE_APPLIED = 64
DRAIN_CYCLES = 32

# An update that is held by the core well before a trace ends is applied in
# a known cycle: the drain runs 32 cycles after the last beat leaves the
# capture register, and the apply takes one more. The beat at the pins
# APPLY_BEAT cycles after the last beat of the trace meets the apply.
UPDATE_HELD = 16
APPLY_BEAT = DRAIN_CYCLES + 2

TONE_FREQ = [0x080000 + tone * 0x400000 + 0x00A5 * (2 * tone + 1) for tone in range(4)]

# A bent table with one falling segment, and tones moved off the defaults
BENT_BASE = [segment * 0x3C0 + (segment % 3) * 0x20 for segment in range(16)]
BENT_SLOPE = [0x3C0 + (0x55 if segment % 2 else -0x55) for segment in range(16)]
BENT_SLOPE[7] = -0x40
SHIFTED_POS = [0x1800, 0x5800, 0x9800, 0xD800]


def base_config(length, averages=1, tones=0xF, loop=1, mode_lr=0, **fields):
    config = Config()
    config.tone_on = tones
    config.loop_en = loop
    config.mode_lr = mode_lr
    config.trace_len_m1 = length - 1
    config.avg_m1 = averages - 1
    config.tone_freq = list(TONE_FREQ)
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def status_entry(**fields):
    """(mask, value) over the status bits R[788:721]."""
    mask = 0
    value = 0
    for name, lsb, width in STATUS_LAYOUT:
        if name in fields and fields[name] is not None:
            offset = lsb - STATUS_BASE
            mask |= ((1 << width) - 1) << offset
            value |= (fields[name] & ((1 << width) - 1)) << offset
    return mask, value


def zero_trace(length):
    return [(1, int(p == 0), 0) for p in range(length)]


def tone_trace(length, amplitude, seed, freqs=None, full_scale=False):
    """A trace of pure tones at fixed amplitudes, one per entry of amplitude."""
    generator = random.Random(seed)
    freqs = freqs or TONE_FREQ
    phases = [generator.uniform(0, 2 * math.pi) for _ in freqs]
    values = []
    for n in range(4 * length):
        values.append(sum(level * math.cos(2 * math.pi * freq * n / (1 << 24) + phase)
                          for level, freq, phase in zip(amplitude, freqs, phases)))
    if full_scale:
        peak = max(abs(value) for value in values)
        values = [value * 2047.0 / peak for value in values]
    samples = [max(-2048, min(2047, math.floor(value + 0.5))) for value in values]
    return [(1, int(p == 0), pack_samples(samples[4 * p:4 * p + 4])) for p in range(length)]


def with_gaps(beats, rate, seed):
    """Inserts cycles with adc_valid low inside a trace."""
    generator = random.Random(seed)
    out = []
    for index, beat in enumerate(beats):
        if index > 0:
            while generator.random() < rate:
                out.append((0, 0, generator.getrandbits(48)))
        out.append(beat)
    return out



def ramp_profile(low, high, length):
    return lambda p: low + (high - low) * p / max(length - 1, 1)


def wave_profile(centre, swing, period, phase=0.0):
    return lambda p: centre + swing * math.sin(2 * math.pi * p / period + phase)


# ============================================================================
# Case builder
# ============================================================================

class Case:
    """One testbench run: its operations, stimulus and model expectations."""

    def __init__(self, name, watchdog_us):
        self.name = name
        self.ops = []
        self.configs = []
        self.adc = []
        self.expected = []
        self.statuses = []
        self.watchdog_us = watchdog_us

        self.model = Analyzer()
        self.held = Config()
        self.shift = Config()
        self.period = PERIOD_HR

        # Time is counted in clk_core cycles of the running source. Beats
        # play from the ADC queue while the script goes on.
        self.clock = 0.0
        self.queue = []
        self.played = 0
        self.adc_idle_at = 0.0
        self.fresh = []
        self.request_cycle = None
        self.last_accept = -10 ** 9
        self.trace_closed = None
        self.apply_after = False
        self.drop_pending = False
        self.update_lost = 0
        self.core_held = False
        self.ready_mode = READY_HIGH
        self.parts = []

        self.op(OP_INIT, RESET_MIN_NS, f"all resets low from time 0 for {RESET_MIN_NS} ns")
        self.clock = RESET_MIN_NS / self.period
        self.idle(1000)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def op(self, code, args=0, note=""):
        self.ops.append((code << 56 | args, note))

    def config_index(self, config):
        ring = config.to_ring()
        if ring in self.configs:
            return self.configs.index(ring)
        self.configs.append(ring)
        return len(self.configs) - 1

    def write(self):
        self.sync(self.played)
        if self.fresh:
            raise RuntimeError(f"{self.name}: results left without an EXPECT")
        self.op(OP_END, 0, "end of run")
        if len(self.adc) >= 1 << 20 or len(self.expected) >= 1 << 20 or len(self.configs) > 255:
            raise RuntimeError(f"{self.name}: too large for the file format")
        count = len(self.ops) + 2
        header = [(OP_HEAD << 56 | self.watchdog_us << 24 | count,
                   f"{count} operations, watchdog {self.watchdog_us} us"),
                  (OP_SIZES << 56 | len(self.configs) << 48 | len(self.statuses) << 40
                   | len(self.adc) << 20 | len(self.expected),
                   f"{len(self.configs)} configurations, {len(self.statuses)} status checks, "
                   f"{len(self.adc)} beats, {len(self.expected)} results")]
        stamp = f"// Generated by {GENERATOR} with model/bfa_model.py. Do not edit.\n"

        def emit(suffix, title, lines):
            path = CASES / f"{self.name}.{suffix}.hex"
            with path.open("w") as stream:
                stream.write(stamp)
                stream.write(f"// {self.name}: {title}\n")
                stream.writelines(lines)

        emit("ops", "operations", [f"{word:016x}  // {index:4d} {note}\n"
                                   for index, (word, note) in enumerate(header + self.ops)])
        emit("cfg", "ring configurations R[720:0]",
             [f"{ring:0181x}\n" for ring in self.configs + [MARK_CFG]])
        emit("adc", "beats {start, valid, data}",
             [f"{word:013x}\n" for word in self.adc + [MARK_ADC]])
        emit("exp", "results {beat, must, last, word}",
             [f"{word:016x}\n" for word in self.expected + [MARK_EXP]])
        emit("sts", "status {mask, value} over R[788:721]",
             [f"{mask:017x}{value:017x}\n" for mask, value in self.statuses]
             + [f"{MARK_STS:034x}\n"])

    # ------------------------------------------------------------------------
    # Model feed
    # ------------------------------------------------------------------------

    def _apply_if_safe(self, stamp, start):
        model = self.model
        if model.pending is None or model.in_trace:
            return
        if self.trace_closed is not None and self.request_cycle + UPDATE_HELD <= self.trace_closed:
            apply_at = self.trace_closed + APPLY_BEAT
            if stamp > apply_at:
                model.apply_update()
                self.request_cycle = None
            elif stamp == apply_at:
                self.apply_after = True
            return
        free_since = max(self.request_cycle, self.last_accept + DRAIN_CYCLES)
        if stamp - free_since >= UPDATE_APPLIED:
            model.apply_update()
            self.request_cycle = None
            return
        if not start:
            return
        if stamp - self.request_cycle < UPDATE_SEEN or stamp < self.last_accept + DRAIN_CYCLES:
            return
        raise RuntimeError(f"{self.name}: start at cycle {stamp:.0f} races a pending update")

    def sync(self, upto):
        """Feeds the model every beat played before beat number upto."""
        while self.queue and self.queue[0][0] < upto:
            number, stamp, (valid, start, data) = self.queue.pop(0)
            self._apply_if_safe(stamp, valid and start)
            accepted_before = self.model.in_trace
            result = self.model.beat(valid, start, data)
            if valid and (self.model.in_trace or accepted_before):
                self.last_accept = stamp
            if accepted_before and not self.model.in_trace:
                self.trace_closed = stamp if valid else None
            if self.apply_after:
                # a start in the cycle of the apply is skipped first
                self.model.apply_update()
                self.request_cycle = None
                self.apply_after = False
            if result is not None:
                self.fresh.append((number, result))

    def beats_done_by(self, clock):
        """Number of beats played by the given time."""
        done = self.played
        for number, stamp, _ in reversed(self.queue):
            if stamp < clock:
                break
            done = number
        return done

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def play(self, beats, note, index=None):
        """Queues beats; index replays beats already stored from that entry."""
        if index is None:
            index = len(self.adc)
            for valid, start, data in beats:
                self.adc.append(start << 49 | valid << 48 | data)
        first_stamp = max(self.clock, self.adc_idle_at)
        for offset, beat in enumerate(beats):
            self.queue.append((self.played + offset, first_stamp + offset, beat))
        first = self.played
        self.played += len(beats)
        self.adc_idle_at = first_stamp + len(beats)
        self.op(OP_PLAY, index << 24 | len(beats), f"play {len(beats)} beats: {note}")
        return first

    def replay(self, index, count, note):
        beats = [((word >> 48) & 1, (word >> 49) & 1, word & ((1 << 48) - 1))
                 for word in self.adc[index:index + count]]
        return self.play(beats, note, index=index)

    def wait_beats(self, target, note=""):
        if target > self.played:
            raise RuntimeError(f"{self.name}: waiting for beat {target} of {self.played}")
        for number, stamp, _ in self.queue:
            if number == target - 1:
                self.clock = max(self.clock, stamp + 1)
        self.sync(target)
        self.op(OP_WAIT_BEATS, target, f"wait for beat {target} {note}".rstrip())

    def wait_adc(self):
        self.sync(self.played)
        self.clock = max(self.clock, self.adc_idle_at)
        self.op(OP_WAIT_ADC, 0, "wait until the ADC stream is idle")

    def idle(self, ns):
        self.clock += ns / self.period
        self.op(OP_IDLE, ns, f"idle {ns} ns")

    def cycles(self, count):
        self.clock += count
        self.op(OP_CYCLES, count, f"wait {count} clk_core cycles")

    def source(self, source):
        if self.clock < self.adc_idle_at:
            raise RuntimeError(f"{self.name}: source change with beats queued")
        self.sync(self.played)
        self.period = (PERIOD_HR, PERIOD_LR, PERIOD_SCAN)[source]
        self.op(OP_SOURCE, source, f"ADC launched on {('clk_hr', 'clk_lr', 'scan_clk')[source]}")

    def test(self, on, ns=400):
        """Enters or leaves test mode while the core is held in reset."""
        if self.clock < self.adc_idle_at:
            raise RuntimeError(f"{self.name}: test mode changed with beats queued")
        self.clock += ns / self.period
        self.model.core_reset(self.held)
        self.request_cycle = self.clock
        self.last_accept = -10 ** 9
        self.trace_closed = None
        self.op(OP_TEST, ns << 8 | int(on),
                f"test_mode {'high' if on else 'low'} inside a {ns} ns core reset")

    def ready(self, mode, duty=100):
        self.ready_mode = mode
        self.op(OP_READY, duty << 8 | mode,
                ["res_tready low", "res_tready high", f"res_tready random, {duty}% high"][mode])

    def latency(self, on):
        self.op(OP_LATENCY, int(on), f"latency check {'on' if on else 'off'}")

    def rate(self, first, last, lr):
        self.op(OP_RATE, last << 32 | first << 8 | int(lr),
                f"sample rate in {'lr' if lr else 'hr'} over beats {first} to {last}")

    def flush(self):
        """Drops the queued beats. Only used while the core is in reset."""
        self.queue = []
        self.adc_idle_at = self.clock
        self.op(OP_FLUSH, 0, "drop the beats still queued")

    def ring(self, write=None, capture=False, update=False, pad=False,
             status=None, bench_drops=False, drops_range=False, collide=False, lost=False,
             note=""):
        """One ring access; status holds the expected status fields of a capture."""
        check = capture and write is not None and status is not None
        flags = ((RING_CAPTURE if capture else 0) | (RING_SHIFT if write is not None else 0)
                 | (RING_UPDATE if update else 0) | (RING_PAD if pad else 0)
                 | (RING_CHECK if check else 0) | (RING_BENCH_DROPS if bench_drops else 0)
                 | (RING_COLLIDE if collide else 0) | (RING_DROPS_RANGE if drops_range else 0))
        write_index = self.config_index(write) if write is not None else 0
        held_index = self.config_index(self.held) if check else 0
        status_index = 0
        if check and not pad:
            # Status reaches the ring up to 12 ring_clk cycles late.
            self.idle(600)
        if check:
            self.statuses.append(status_entry(**status))
            status_index = len(self.statuses) - 1

        shifts = (RING_BITS + (2 if pad and not capture else 0)) if write is not None else 0
        captures = (3 if pad else 1) if capture else 0
        self.clock += (shifts + captures + int(update) + 1) * RING_PERIOD / self.period
        if update and lost:
            # The transfer before this one is still busy, so nothing is sent.
            self.update_lost = 1
        elif update and self.core_held:
            # Sent after the core reset in place of the resend.
            if write is not None:
                self.shift = write.copy()
            self.held = self.shift.copy()
            self.update_lost = 0
        elif update:
            if self.clock < self.adc_idle_at and write is not None:
                raise RuntimeError(f"{self.name}: beats still play at the end of a ring write")
            self.sync(self.beats_done_by(self.clock))
            if write is not None:
                self.shift = write.copy()
            self.held = self.shift.copy()
            if self.model.pending is not None:
                raise RuntimeError(f"{self.name}: update while another is pending")
            self.model.request_update(self.held)
            self.request_cycle = self.clock
            self.update_lost = 0
        elif write is not None:
            self.shift = write.copy()

        words = [word for flag, word in ((capture, "capture"), (write is not None, "write"),
                                         (update, "update"), (pad, "padded"), (check, "check"),
                                         (collide, "with colliding commands")) if flag]
        self.op(OP_RING, status_index << 40 | held_index << 24 | write_index << 8 | flags,
                f"ring {' '.join(words)}{': ' + note if note else ''}")

    def settle(self, ns=1500):
        """Idles so that a pending update is applied and the clock has switched."""
        if ns:
            self.idle(ns)
        if self.model.pending is not None and not self.model.in_trace:
            self.model.apply_update()
            self.request_cycle = None
        if ns >= 1000:
            self.model.source_lr = self.model.config.mode_lr

    def wait_switch(self, tries=8):
        """Reads the status until the clock mux runs on the configured source."""
        if self.model.pending is not None and not self.model.in_trace:
            self.model.apply_update()
            self.request_cycle = None
        mode_lr = self.model.config.mode_lr
        self.clock += (RING_BITS + 2) * RING_PERIOD / self.period
        self.model.source_lr = mode_lr
        self.op(OP_POLL, tries << 8 | mode_lr,
                f"poll the status until switching is 0 and src_lr is {mode_lr}, "
                f"at most {tries} reads")

    def reset(self, mask, ns=RESET_MIN_NS, offered=False, ready=False, note=""):
        if ready:
            self.ready_mode = READY_HIGH
        if mask & RESET_RING:
            self.held = Config()
            self.shift = Config()
            self.update_lost = 0
            if not mask & RESET_CORE and self.model.pending is not None:
                self.model.discard_update()
                self.request_cycle = None
        self.clock += ns / self.period
        if mask & RESET_CORE:
            # The core asks for the held configuration again after release.
            self.model.core_reset(self.held)
            self.request_cycle = self.clock
            self.last_accept = -10 ** 9
            self.trace_closed = None
        names = [name for bit, name in ((RESET_CORE, "core"), (RESET_SYS, "sys"),
                                        (RESET_RING, "ring")) if mask & bit]
        self.op(OP_RESET, ns << 8 | int(ready) << 4 | int(offered) << 3 | mask,
                f"reset {'+'.join(names)} for {ns} ns{': ' + note if note else ''}")

    def reset_near_apply(self, ns=RESET_MIN_NS, note=""):
        """Ring reset alone, placed by beat against an update with a known apply.

        The core loads the update on the second clk_core edge after the beat
        that meets the apply is at the pins, and acts on a ring reset from
        the third edge after the pin falls. A pin that falls with that beat or
        later leaves the update applied, and one that falls earlier discards
        it. The caller must stand on a beat, as after wait_beats or cycles.
        """
        model = self.model
        if (model.pending is None or model.in_trace or self.trace_closed is None
                or self.request_cycle + UPDATE_HELD > self.trace_closed):
            raise RuntimeError(f"{self.name}: no update waits for a known apply cycle")
        offset = self.clock - (self.trace_closed + APPLY_BEAT)
        if abs(offset - round(offset)) > 1e-6 or not -3 <= round(offset) <= 1:
            raise RuntimeError(f"{self.name}: ring reset {offset:.2f} cycles from the apply")
        applied = round(offset) >= 0
        if applied:
            model.apply_update()
            self.request_cycle = None
        self.reset(RESET_RING, ns, note=note)
        return applied

    def restart(self, part):
        """Resets every domain, as at the start of a run, before the next part."""
        self.sync(self.played)
        if (self.fresh or self.clock < self.adc_idle_at or self.period != PERIOD_HR
                or self.ready_mode != READY_HIGH or self.drop_pending or self.core_held):
            raise RuntimeError(f"{self.name}: {part} cannot start from this state")
        self.reset(RESET_CORE | RESET_SYS | RESET_RING, RESET_MIN_NS, note=f"start of {part}")
        self.settle(1000)

    def hold(self, mask, note=""):
        """Asserts resets and leaves them asserted."""
        if mask & ~RESET_CORE:
            raise RuntimeError(f"{self.name}: only the core reset is held open")
        self.model.core_reset(self.held)
        self.core_held = True
        self.last_accept = -10 ** 9
        self.trace_closed = None
        self.op(OP_RESET, mask, f"core reset asserted{': ' + note if note else ''}")

    def release(self, mask):
        self.core_held = False
        self.model.core_reset(self.held)
        self.request_cycle = self.clock
        self.op(OP_RELEASE, mask, "core reset released")

    def expect(self, mode=EXACT, slot=0, must=None, note=""):
        """Turns the model results produced so far into one scoreboard segment."""
        count = len(self.fresh)
        for index, (number, result) in enumerate(self.fresh):
            word = result.word
            if index == 0 and self.drop_pending:
                word |= 1 << 31
            flag = MUST if must is not None and must(index, result) else 0
            self.expected.append((number & NO_CYCLE) << 40 | flag | int(result.last) << 32 | word)
        if count:
            self.drop_pending = False
        self.fresh = []
        self.op(OP_EXPECT, slot << 28 | mode << 24 | count,
                f"expect {count} results, {['exact', 'prefix', 'lossy', 'any'][mode]}"
                f"{', slot ' + str(slot) if slot else ''}{': ' + note if note else ''}")
        return count

    def drain(self, timeout_ns=20000):
        self.op(OP_DRAIN, timeout_ns, "wait for every expected result")

    def compare(self, slot_a, slot_b):
        self.op(OP_COMPARE, slot_b << 4 | slot_a, f"compare the results in slots {slot_a} and {slot_b}")

    def status_now(self, **extra):
        fields = dict(self.model.status())
        fields.update(fifo_drops=0, update_busy=0, update_lost=self.update_lost)
        fields.update(extra)
        return fields




# ============================================================================
# Runs
# ============================================================================

def fiber_trace(config, profile, seed, amplitude=1200.0, noise=6.0, full_scale=False):
    return fiber_beats(config, profile, amplitude=amplitude, noise=noise, seed=seed,
                       full_scale=full_scale)


def begin(case, part, watchdog_us):
    """A run of its own, or the next part of a combined run."""
    if case is None:
        case = Case(part, watchdog_us)
    else:
        if case.parts:
            case.restart(part)
        case.watchdog_us += watchdog_us
    case.parts.append(part)
    return case


def run_workload():
    case = Case("workload", watchdog_us=400)
    config = base_config(512)
    case.ring(write=config, capture=True, update=True, status=case.status_now(),
              note="defaults read back")
    case.settle()

    case.latency(True)
    first = case.played
    for trace in range(8):
        profile = wave_profile(0x8000 + 0x400 * trace, 0x3800, 384, phase=0.3 * trace)
        case.play(fiber_trace(config, profile, seed=100 + trace), f"trace {trace}")
    case.wait_adc()
    case.expect(note="eight traces back to back")
    case.drain()
    case.rate(first, case.played - 1, lr=False)
    case.latency(False)
    case.ring(write=config, capture=True, status=case.status_now(), note="final status")
    return case


def run_lr_switch():
    case = Case("lr_switch", watchdog_us=600)
    hr_config = base_config(256)
    case.ring(write=hr_config, capture=True, update=True, status=case.status_now())
    case.settle()
    lr_config = base_config(256, mode_lr=1, kp_shift=1, ki_shift=5)
    case.ring(write=lr_config, note="loaded, not sent")

    # To lr while traces run. T2 meets the pending update and is skipped.
    # T3 starts in the cycle after the apply, during the switch, where the
    # ADC inputs are gated off, so it is neither processed nor counted and
    # opens no window for the first lr trace.
    starts = []
    for trace in range(2):
        starts.append(case.play(fiber_trace(hr_config, wave_profile(0x7000, 0x2800, 200, trace),
                                            200 + trace), f"hr trace {trace}"))
    case.play(fiber_trace(hr_config, 0x7000, 202)[:20], "hr trace 2, skipped")
    case.play([(0, 0, 0)] * (APPLY_BEAT - 20), "gap up to the apply")
    case.play(fiber_trace(lr_config, 0x7000, 203)[:4], "hr trace 3, start during the switch")
    case.wait_beats(starts[1] + 100, "(trace 1 position 100)")
    case.ring(update=True, note="switch to lr")
    case.wait_adc()
    case.expect(note="hr before the switch")
    case.drain()
    case.wait_switch()
    case.source(SOURCE_LR)
    back_config = base_config(256, kp_shift=3)
    case.ring(write=back_config, capture=True, status=case.status_now(),
              note="running on clk_lr, trace 2 counted, trace 3 not")

    # lr workload, then back to hr the same way
    case.latency(True)
    starts = []
    for trace in range(7):
        starts.append(case.play(fiber_trace(lr_config, wave_profile(0x8800, 0x3000, 180, trace),
                                            220 + trace), f"lr trace {trace}"))
    case.wait_beats(starts[5] + 100, "(trace 5 position 100)")
    case.ring(update=True, note="switch back to hr")
    case.wait_adc()
    case.expect(note="lr traces back to back, the seventh skipped")
    case.drain()
    case.rate(starts[0], starts[6] - 1, lr=True)
    case.latency(False)
    case.wait_switch()
    case.source(SOURCE_HR)
    for trace in range(2):
        case.play(fiber_trace(back_config, wave_profile(0x6000, 0x2000, 150), 240 + trace),
                  f"hr trace {trace} after the switch")
    case.wait_adc()
    case.expect(note="hr after the switch")
    case.drain()
    case.ring(write=back_config, capture=True, status=case.status_now(), note="final status")
    return case


def run_averages():
    case = Case("averages", watchdog_us=600)
    single = base_config(64)
    case.ring(write=single, capture=True, update=True, status=case.status_now())
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(single, ramp_profile(0x3000, 0xD000, 64), 300 + trace,
                              full_scale=True), f"full-scale trace {trace}, one per average")
    case.wait_adc()
    case.expect(note="averages of one trace")
    case.drain()

    many = base_config(32, averages=256)
    case.ring(write=many, capture=True, update=True, status=case.status_now())
    case.settle()
    base = len(case.adc)
    for trace in range(256):
        if trace < 8:
            case.play(tone_trace(32, [2047, 1400, 900, 300], 310 + trace, full_scale=True),
                      f"full-scale tone {trace}")
        else:
            case.replay(base + 32 * (trace % 8), 32, f"full-scale tone {trace}")
    case.wait_adc()
    case.expect(note="one average of 256 full-scale traces")
    case.drain()
    case.ring(write=many, capture=True, status=case.status_now(), note="status after one average")

    # 130 averages of one trace, so that bits 6 and 7 of the count are set
    counted = base_config(32, loop=0)
    case.ring(write=counted, capture=True, update=True, status=case.status_now())
    case.settle()
    base = len(case.adc)
    case.play(fiber_trace(counted, 0x8000, 330), "trace 0 of 130, loop off")
    for trace in range(1, 130):
        case.replay(base, 32, f"trace {trace} of 130")
    case.wait_adc()
    case.expect(note="none while the loop is off")
    case.ring(write=counted, capture=True, status=case.status_now(), note="averages counted")
    return case


def run_lengths():
    case = Case("lengths", watchdog_us=600)
    short = base_config(32, trace_len_m1=3)
    case.ring(write=short, capture=True, update=True, status=case.status_now())
    case.settle()
    for trace in range(6):
        beats = fiber_trace(short, wave_profile(0x8000, 0x4000, 24, trace), 400 + trace)
        case.play(with_gaps(beats, 0.15 * (trace % 3), 410 + trace),
                  f"32-position trace {trace}, adc_valid gaps")
        if trace % 2:
            case.play([(0, 0, 0)] * trace, "gap")
    case.wait_adc()
    case.expect(note="short traces")
    case.drain()

    # Two-trace averages read every sum back from all four SRAMs
    long = base_config(2048, averages=2, kp_shift=1, pwl_slope=BENT_SLOPE)
    case.ring(write=long, capture=True, update=True, status=case.status_now(),
              note="length raised, positions from 32 start afresh")
    case.settle()
    for trace in range(4):
        case.play(fiber_trace(long, wave_profile(0x8000, 0x5000, 700, trace), 420 + trace),
                  f"2048-position trace {trace}")
    case.wait_adc()
    case.expect(note="long traces")
    case.drain()
    case.ring(write=long, capture=True, status=case.status_now(), collide=True,
              note="final status, commands colliding")
    return case


def run_tone_off(case=None):
    case = begin(case, "tone_off", watchdog_us=700)
    config = base_config(64, averages=2, tones=0b1011, start_est=0x4000)
    case.ring(write=config, capture=True, update=True, status=case.status_now(),
              note="tone 2 off")
    case.settle()
    for trace in range(4):
        case.play(fiber_trace(config, ramp_profile(0x3000, 0xE000, 64), 500 + trace),
                  f"trace {trace}, tone 2 off")
    case.wait_adc()
    case.expect(note="pairs 1 and 2 held")
    case.drain()

    # zero sums
    zero = base_config(64)
    case.ring(write=zero, capture=True, update=True, status=case.status_now())
    case.settle()
    case.play(zero_trace(64), "all samples zero")
    for trace in range(2):
        case.play(fiber_trace(zero, ramp_profile(0x2000, 0xE800, 64), 510 + trace),
                  f"trace {trace}, every tone on")
    case.wait_adc()
    case.expect(note="zero sums held, then primed with every tone on")
    case.drain()

    # tone 1 off between averages, loop kept primed
    off = base_config(64, tones=0b1101)
    case.ring(write=off, capture=True, update=True, status=case.status_now(),
              note="tone 1 off")
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(off, ramp_profile(0x2000, 0xE800, 64), 520 + trace),
                  f"trace {trace}, tone 1 off")
    case.wait_adc()
    case.expect(note="pairs 0 and 1 held at their stored estimates")
    case.drain()
    case.ring(write=off, capture=True, status=case.status_now(), note="final status")
    return case


def run_overflow(case=None):
    case = begin(case, "overflow", watchdog_us=300)
    config = base_config(64)
    case.ring(write=config, capture=True, update=True, status=case.status_now())
    case.settle()
    case.play(fiber_trace(config, 0x8000, 600), "trace 0")
    case.wait_adc()
    case.expect(note="before the overflow")
    case.drain()

    # Positions 0 to 14 always fit (one in the output register, 14 in the
    # FIFO with two free), position 15 fits once the writer has seen the
    # first read, and the last keeps the reserved entry.
    case.ready(READY_LOW)
    case.play(fiber_trace(config, ramp_profile(0x5000, 0xB000, 64), 601), "trace 1, stalled")
    case.wait_adc()
    case.idle(1000)
    case.expect(LOSSY, must=lambda index, result: index < 15 or result.last,
                note="positions 0 to 14 and the last kept")
    case.ready(READY_HIGH)
    case.drain()

    # The second stalled trace finds the FIFO full and loses every result,
    # so the first result of trace 4 carries the dropped flag.
    case.ready(READY_LOW)
    for trace in range(2):
        case.play(fiber_trace(config, ramp_profile(0x9000, 0x4000, 64), 602 + trace),
                  f"trace {2 + trace}, stalled")
    case.wait_adc()
    case.idle(1000)
    case.expect(LOSSY, must=lambda index, result: index < 15 or (result.last and index < 64),
                note="second trace finds the FIFO full")
    case.drop_pending = True
    case.ready(READY_HIGH)
    case.drain()
    case.play(fiber_trace(config, 0x7000, 604), "trace 4, port free")
    case.wait_adc()
    case.expect(note="dropped flag on position 0 only")
    case.drain()
    case.ring(write=config, capture=True, status=case.status_now(fifo_drops=None),
              bench_drops=True, note="fifo_drops equals the results lost")
    return case


def run_resets():
    case = Case("resets", watchdog_us=700)
    config = base_config(256)
    case.ring(write=config, capture=True, update=True, status=case.status_now())
    case.settle()

    # core reset alone, with a beat offered
    first = case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 200), 700), "trace A1")
    case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 200, 1), 701), "trace A2")
    case.wait_beats(first + 256, "(A2 position 0)")
    case.expect(note="A1")
    case.wait_beats(first + 256 + 60, "(A2 position 60)")
    case.ready(READY_LOW)
    case.wait_beats(first + 256 + 80, "(A2 position 80)")
    case.expect(PREFIX, note="A2, cut by the core reset")
    case.reset(RESET_CORE, 400, offered=True, note="a beat is offered and must stay")
    case.flush()
    case.play(fiber_trace(config, 0x8000, 702), "trace B from the first cycle, not processed")
    case.idle(200)
    case.ready(READY_HIGH)
    case.wait_adc()
    case.play([(0, 0, 0)] * 200, "gap")
    for trace in range(2):
        case.play(fiber_trace(config, wave_profile(0x9000, 0x2000, 100, trace), 703 + trace),
                  f"trace C{trace}")
    case.wait_adc()
    case.expect(note="C0 and C1, loop started afresh")
    case.drain()

    # Core reset with the FIFO full, as the sink becomes ready. Only the
    # beats that the read side loads before it sees the reset may follow.
    case.ready(READY_LOW)
    case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 200, 2), 706), "trace C2, stalled")
    case.wait_adc()
    case.idle(500)
    case.expect(PREFIX, note="C2, cut by the core reset")
    case.reset(RESET_CORE, RESET_MIN_NS, ready=True, note="res_tready rises with it")
    case.settle()
    case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 200, 3), 707), "trace C3")
    case.wait_adc()
    case.expect(note="C3, loop started afresh")
    case.drain()

    # update during a core reset, sent in place of the resend
    fourth = base_config(256, ki_shift=5, start_est=0x8800)
    case.ring(write=fourth, note="loaded, not sent")
    case.hold(RESET_CORE, note="update to follow")
    case.idle(100)
    case.ring(update=True, note="during the core reset")
    case.idle(250)
    case.release(RESET_CORE)
    case.settle()
    case.play(fiber_trace(fourth, wave_profile(0x8800, 0x2000, 100), 705), "trace D")
    case.wait_adc()
    case.expect(note="D on the configuration sent during the reset")
    case.drain()
    config = fourth

    # sys reset alone
    first = case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 220), 710), "trace E1")
    case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 220, 2), 711), "trace E2")
    case.wait_beats(first + 80, "(E1 position 80)")
    case.reset(RESET_SYS, 400, note="res_tready high from the first cycle after")
    case.wait_beats(first + 256, "(E1 end)")
    case.expect(ANY, note="E1, partly lost to the sys reset")
    case.wait_adc()
    case.expect(note="E2 whole")
    case.drain()

    # ring reset alone, then a write from the first ring cycle after it
    first = case.play(fiber_trace(config, 0xA000, 720), "trace F1")
    case.play(fiber_trace(config, 0xA800, 721), "trace F2")
    case.wait_beats(first + 50, "(F1 position 50)")
    case.reset(RESET_RING, 400, note="traffic goes on")
    second = base_config(256, kp_shift=3, start_est=0x7000)
    cleared = {name: 0 for name in ("early_starts", "skipped_traces", "fifo_drops", "averages",
                                    "src_lr", "switching", "update_busy", "update_lost")}
    case.ring(write=second, capture=True, pad=True, update=True, status=cleared,
              note="capture from the first cycle after release, status still 0")
    case.expect(note="F1 and F2, untouched by the ring reset")
    case.settle()
    case.play(fiber_trace(second, 0xA800, 722), "trace G on the new configuration")
    case.wait_adc()
    case.expect(note="G")
    case.drain()

    # ring reset during a transfer
    third = base_config(256, kp_shift=0, ki_shift=3, start_est=0x5000)
    case.ring(write=third, note="loaded, not sent")
    first = case.play(fiber_trace(second, 0x9800, 730), "trace H1")
    case.play(fiber_trace(second, 0x9000, 731), "trace H2")
    case.wait_beats(first + 40, "(H1 position 40)")
    case.ring(update=True, note="transfer during H1")
    case.cycles(6)
    case.reset(RESET_RING, RESET_MIN_NS, note="during the transfer")
    case.wait_adc()
    case.expect(note="H1 and H2 on the configuration in use")
    case.drain()
    case.ring(write=second, capture=True,
              status=case.status_now(fifo_drops=None), drops_range=True,
              note="held configuration back at its defaults")
    return case


def run_reset_min():
    case = Case("reset_min", watchdog_us=900)
    config = base_config(32)
    case.ring(write=config, capture=True, update=True, status=case.status_now(),
              note="defaults read back after the start from a random state")
    case.settle()
    case.play(fiber_trace(config, 0x8000, 800), "first trace")
    case.wait_adc()
    case.expect(note="first trace")
    case.drain()

    # core reset at each offset of a transfer
    for offset in range(32):
        case.ring(update=True, note=f"transfer, core reset {offset} cycles later")
        case.cycles(offset)
        case.reset(RESET_CORE, RESET_MIN_NS)
        case.settle(1500)
        case.play(fiber_trace(config, 0x6000 + 0x200 * offset, 810 + offset),
                  f"trace after the core reset at offset {offset}")
        case.wait_adc()
        case.expect(note=f"core reset at offset {offset}, all first")
        case.drain()

    # ring reset at each offset of a transfer during a trace
    long = base_config(128, kp_shift=1)
    case.ring(write=long, update=True, note="128-position traces")
    case.settle()
    case.reset(RESET_RING, RESET_MIN_NS, note="ring back to its defaults")
    case.idle(400)
    starts = []
    for offset in range(33):
        starts.append(case.play(fiber_trace(long, wave_profile(0x8000, 0x3000, 90, offset),
                                            850 + offset), f"trace {offset}"))
    for offset in range(32):
        case.wait_beats(starts[offset] + 20, f"(trace {offset} position 20)")
        case.ring(update=True, note="transfer of the defaults")
        case.cycles(offset)
        case.reset(RESET_RING, RESET_MIN_NS, note=f"{offset} cycles after the update")
    case.wait_adc()
    case.expect(note="every transfer discarded, configuration kept")
    case.drain()

    # both resets together
    first = case.play(fiber_trace(long, 0x8000, 890), "trace cut by both resets")
    case.wait_beats(first + 40)
    case.expect(PREFIX, note="cut by both resets")
    case.reset(RESET_CORE | RESET_RING, RESET_MIN_NS, note="together, mid-trace")
    case.flush()
    case.settle()
    case.ring(write=config, capture=True, update=True,
              status=case.status_now(), note="defaults read back, counters cleared")
    case.settle()
    case.play(fiber_trace(config, 0x7000, 892), "trace after both resets")
    case.wait_adc()
    case.expect(note="all first")
    case.drain()
    case.ring(write=config, capture=True, status=case.status_now(), note="final status")
    return case


def run_early():
    case = Case("early", watchdog_us=500)
    config = base_config(64)
    case.ring(write=config, capture=True, update=True, status=case.status_now())
    case.settle()
    profile = wave_profile(0x8000, 0x3000, 50)
    case.play(fiber_trace(config, profile, 900), "T1")
    case.play(fiber_trace(config, profile, 901)[:20], "T2, cut after 20 positions")
    case.play(fiber_trace(config, profile, 902), "T3, early start")
    case.play(fiber_trace(config, profile, 903), "T4, accepted")
    case.play(fiber_trace(config, profile, 904)[:63], "T5, 63 positions")
    case.play(fiber_trace(config, profile, 905), "T6, early by one beat")
    case.play(fiber_trace(config, profile, 906) + [(0, 0, 0)] * 5, "T7, exactly 64 positions")
    case.play(fiber_trace(config, profile, 907), "T8, on time")
    case.wait_adc()
    case.expect(note="averages of one trace with early starts")
    case.drain()

    pairs = base_config(64, averages=2)
    case.ring(write=pairs, capture=True, update=True, status=case.status_now())
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(pairs, profile, 910 + trace), f"P{trace}")
    case.play(fiber_trace(pairs, profile, 912), "P2, first of an average")
    case.play(fiber_trace(pairs, profile, 913)[:30], "P3, cut")
    case.play(fiber_trace(pairs, profile, 914), "P4, early, the average is abandoned")
    for trace in range(2):
        case.play(fiber_trace(pairs, profile, 915 + trace), f"P{5 + trace}, new average")
    case.wait_adc()
    case.expect(note="averages of two traces with an early start")
    case.drain()
    case.ring(write=pairs, capture=True, status=case.status_now(), note="early_starts counted")

    # A start in the cycle of an apply is skipped and counted, and the apply
    # closes its window, so a start soon after it is not early.
    single = base_config(64)
    case.ring(write=single, capture=True, update=True, status=case.status_now())
    case.settle()
    moved = base_config(64, kp_shift=1, start_est=0x9000)
    case.ring(write=moved, note="loaded, not sent")
    first = case.play(fiber_trace(single, profile, 920), "A1, update sent during it")
    case.play([(0, 0, 0)] * (APPLY_BEAT - 1), "gap up to the apply")
    case.play(fiber_trace(moved, profile, 921)[:10], "A2, start in the cycle of the apply")
    case.play(fiber_trace(moved, profile, 922), "A3, ten positions later, not early")
    case.wait_beats(first + 10, "(A1 position 10)")
    case.ring(update=True, note="applied after A1")
    case.wait_adc()
    case.expect(note="A1 on the old configuration, A2 skipped, A3 on the new")
    case.drain()
    case.ring(write=moved, capture=True, status=case.status_now(), note="A2 counted as skipped")

    # A start one cycle after the apply is accepted and opens a window, so
    # the start that cuts it is early.
    case.ring(write=single, note="loaded, not sent")
    first = case.play(fiber_trace(moved, profile, 923), "B1, update sent during it")
    case.play([(0, 0, 0)] * APPLY_BEAT, "gap up to the cycle after the apply")
    case.play(fiber_trace(single, profile, 924)[:20], "B2, accepted, cut after 20 positions")
    case.play(fiber_trace(single, profile, 925), "B3, early start")
    case.play(fiber_trace(single, profile, 926), "B4, on time")
    case.wait_beats(first + 10, "(B1 position 10)")
    case.ring(update=True, note="applied after B1")
    case.wait_adc()
    case.expect(note="B1, B2 with its closing word, B3 not processed, B4")
    case.drain()
    case.ring(write=single, capture=True, status=case.status_now(), note="B3 counted as early")
    return case


def run_update_mid():
    case = Case("update_mid", watchdog_us=700)
    first_config = base_config(128, averages=4)
    case.ring(write=first_config, capture=True, update=True, status=case.status_now())
    case.settle()
    second_config = base_config(128, averages=4, kp_shift=1, ki_shift=4, start_est=0x9000,
                                tone_freq=[freq + 0x1000 for freq in TONE_FREQ])
    case.ring(write=second_config, note="loaded, not sent")

    starts = []
    for trace in range(11):
        starts.append(case.play(fiber_trace(first_config, wave_profile(0x8000, 0x2800, 100),
                                            1000 + trace), f"trace {trace}"))
    case.wait_beats(starts[5] + 30, "(trace 5 position 30)")
    case.ring(update=True, note="update in the middle of an average")
    case.wait_beats(starts[5] + 60, "(trace 5 position 60)")
    case.ring(update=True, lost=True, note="second update while the first is busy, lost")
    case.wait_adc()
    case.expect(note="first average, trace 6 skipped, then a whole new average")
    case.drain()

    # A stream that stops with an update pending is cut after 64 idle cycles
    # and closed with a closing word, and the update then goes in.
    single = base_config(128)
    case.ring(write=single, capture=True, update=True, status=case.status_now())
    case.settle()
    after_cut = base_config(128, kp_shift=1, start_est=0x7000)
    case.ring(write=after_cut, note="loaded, not sent")
    first = case.play(fiber_trace(single, wave_profile(0x8000, 0x2800, 100), 1050)[:50],
                      "trace stopping after 50 positions")
    case.play([(0, 0, 0)] * 120, "stream stopped")
    case.wait_beats(first + 30, "(position 30)")
    case.ring(update=True, note="update while the stream stops")
    case.wait_adc()
    case.idle(500)
    case.play(fiber_trace(after_cut, wave_profile(0x8000, 0x2800, 100), 1051),
              "trace on the configuration sent")
    case.wait_adc()
    case.expect(note="positions 0 to 49, the closing word, then a whole trace")
    case.drain()

    # Filter carry: a very different trace, then the probe, then the same
    # probe after a core reset. Every update of the probe starts from
    # start_est, so each start estimate exposes the two tones of its pair.
    for index, start_est in enumerate([0x8000, 0x1000, 0xC000]):
        quiet = base_config(128, loop=0)
        case.ring(write=quiet, capture=True, update=True, status=case.status_now(),
                  note="update_lost read back, then cleared" if index == 0 else "")
        case.settle()
        case.play(tone_trace(128, [2047, 2047, 2047, 2047], 1100 + 2 * index, full_scale=True),
                  "very different trace, loop off")
        case.wait_adc()
        case.expect(note="none while the loop is off")
        probe = base_config(128, start_est=start_est)
        case.ring(write=probe, capture=True, update=True, status=case.status_now())
        case.settle()
        first = len(case.adc)
        case.play(fiber_trace(probe, ramp_profile(0x4000, 0xC000, 128), 1101 + 2 * index),
                  f"probe trace from {start_est:#06x}")
        case.wait_adc()
        after_trace = [result.word for _, result in case.fresh]
        case.expect(slot=2 * index + 1, note="probe after the very different trace")
        case.drain()
        case.reset(RESET_CORE, RESET_MIN_NS)
        case.settle()
        case.replay(first, 128, "probe trace after a core reset")
        case.wait_adc()
        after_reset = [result.word for _, result in case.fresh]
        if after_trace != after_reset:
            raise RuntimeError("update_mid: the model gives the probe two different results")
        case.expect(slot=2 * index + 2, note="probe after the core reset")
        case.drain()
        case.compare(2 * index + 1, 2 * index + 2)
    case.ring(write=probe, capture=True, status=case.status_now(), note="final status")
    return case


def run_stalls():
    case = Case("stalls", watchdog_us=400)
    config = base_config(96, averages=2, kp_shift=1, pwl_base=BENT_BASE, pwl_slope=BENT_SLOPE,
                         tone_pos=SHIFTED_POS)
    case.ring(write=config, capture=True, update=True, status=case.status_now())
    case.settle()
    case.ready(READY_RANDOM, 85)
    for trace in range(8):
        beats = fiber_trace(config, wave_profile(0x8000, 0x4000, 80, trace), 1200 + trace)
        case.play(with_gaps(beats, 0.15, 1210 + trace), f"trace {trace}, adc_valid gaps")
        if trace:
            case.play([(0, 0, 0)] * (trace * 3), "gap")
    case.wait_adc()
    case.expect(note="stalls at both ends")
    case.ready(READY_HIGH)
    case.drain()

    # A falling table that drives the measured shift and then the estimate
    # below zero, where both are clamped.
    floor = base_config(32, averages=1, kp_shift=0, ki_shift=2, start_est=0x1000,
                        tone_pos=[0x0000, 0x4000, 0x8000, 0xC000],
                        pwl_base=[0] * 16, pwl_slope=[-0x400] * 16)
    case.ring(write=floor, capture=True, update=True, status=case.status_now())
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(floor, 0x2000, 1230 + trace), f"trace {trace} below the floor")
    case.wait_adc()
    case.expect(note="measured shift and estimate clamped at 0")
    case.drain()
    case.ring(write=floor, capture=True, status=case.status_now(), note="final status")
    return case


def run_test_mode(case=None):
    case = begin(case, "test_mode", watchdog_us=400)
    config = base_config(64, kp_shift=1)
    case.ring(write=config, capture=True, update=True, status=case.status_now(), collide=True,
              note="commands colliding")
    case.settle()
    case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 40), 1300), "hr trace")
    case.wait_adc()
    case.expect(note="before test mode")
    case.drain()

    # scan_clk drives clk_core, the resets pass straight through
    case.test(True)
    case.source(SOURCE_SCAN)
    case.settle(4000)
    for trace in range(3):
        case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 40, trace), 1301 + trace),
                  f"trace {trace} on scan_clk")
    case.wait_adc()
    case.expect(note="test mode, all first on the first trace")
    case.drain()
    case.ring(write=config, capture=True, status=case.status_now(), note="status in test mode")

    case.test(False)
    case.source(SOURCE_HR)
    case.settle(2000)
    case.play(fiber_trace(config, wave_profile(0x8000, 0x3000, 40), 1304), "hr trace")
    case.wait_adc()
    case.expect(note="after test mode")
    case.drain()
    case.ring(write=config, capture=True, status=case.status_now(), note="final status")
    return case


def check_frozen(case, kept, first=lambda position: False, note=""):
    """Every new result is held at the kept word of its position."""
    for _, result in case.fresh:
        if result.closing:
            continue
        p = result.pos
        pair, _, est = unpack_state(kept[p])
        if (not result.held or result.first != first(p) or (result.pair, result.est) != (pair, est)
                or case.model.state[p] != kept[p]):
            raise RuntimeError(f"{case.name}: position {p} not held ({note})")


def check_continued(case, config, kept, note=""):
    """Every new result goes on from the kept word, on the sums of the last average."""
    for _, result in case.fresh:
        p = result.pos
        sums = [case.model.sums[tone][p] if config.tone_enabled(tone) else None
                for tone in range(4)]
        update = loop_update(config, kept[p], sums)
        if result.held or result.first or (result.pair, result.est) != (update.pair, update.est):
            raise RuntimeError(f"{case.name}: position {p} does not go on from the kept state "
                               f"({note})")


def check_closing(case, position):
    closing = [result for _, result in case.fresh if result.closing]
    if [(result.word, result.last) for result in closing] != \
            [(result_word(0, position, 3, True, False), True)]:
        raise RuntimeError(f"{case.name}: no closing word at position {position}")


def run_freeze():
    case = Case("freeze", watchdog_us=900)
    running = base_config(64, kp_shift=1, ki_shift=3)
    profile = wave_profile(0x7000, 0x2400, 50)
    case.ring(write=running, capture=True, update=True, status=case.status_now(),
              note="defaults read back")
    case.settle()

    # loop moves its state
    for trace in range(2):
        case.play(fiber_trace(running, profile, 1400 + trace), f"trace {trace}, loop running")
    case.wait_adc()
    case.expect(note="loop from the start estimate")
    case.drain()
    kept = case.model.state[:64]
    if sum(unpack_state(word)[1] != 0 for word in kept) < 32:
        raise RuntimeError("freeze: the integrators have not moved")

    # frozen over three averages, every result the same, with the tones and
    # the table changed under the freeze
    frozen = base_config(64, kp_shift=15, ki_shift=15, tone_pos=SHIFTED_POS,
                         pwl_base=BENT_BASE, pwl_slope=BENT_SLOPE,
                         tone_freq=[freq + 0x1000 for freq in TONE_FREQ])
    case.ring(write=frozen, update=True, note="freeze, tones and table changed")
    case.settle()
    for trace in range(3):
        case.play(fiber_trace(frozen, wave_profile(0x9000, 0x3000, 40, trace), 1410 + trace),
                  f"frozen trace {trace}")
        case.wait_adc()
        check_frozen(case, kept, note=f"frozen trace {trace}")
        case.expect(slot=1 + trace, note=f"frozen trace {trace}, held at the kept state")
    case.drain()
    case.compare(1, 2)
    case.compare(1, 3)

    case.ring(write=running, update=True, note="release")
    case.settle()
    case.play(fiber_trace(running, profile, 1420), "released trace")
    case.wait_adc()
    check_continued(case, running, kept, "release")
    case.expect(note="goes on from the state kept before the freeze")
    case.drain()

    # frozen with a trace longer than the primed length
    longer = base_config(96, kp_shift=15, ki_shift=15, start_est=0x9400)
    start_word = pack_state(bracket(0x9400, longer.tone_pos), 0, 0x9400)
    kept = case.model.state[:64] + [start_word] * 32
    case.ring(write=longer, update=True, note="freeze, 96 positions against 64 primed")
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(longer, profile, 1430 + trace), f"frozen 96-position trace {trace}")
        case.wait_adc()
        check_frozen(case, kept, first=lambda position: trace == 0 and position >= 64,
                     note=f"longer trace {trace}")
        case.expect(note=f"frozen trace {trace}, positions 64 to 95 "
                         f"{'first, ' if trace == 0 else ''}at the start word")
    case.drain()
    released_long = base_config(96, kp_shift=1, ki_shift=3, start_est=0x9400)
    case.ring(write=released_long, update=True, note="release")
    case.settle()
    case.play(fiber_trace(released_long, profile, 1432), "released 96-position trace")
    case.wait_adc()
    check_continued(case, released_long, kept, "release after the longer trace")
    case.expect(note="positions 64 to 95 go on from the start word, not first")
    case.drain()

    # freeze sent during the second trace of an average
    averaged = base_config(64, averages=3, kp_shift=1, ki_shift=3)
    frozen_averaged = base_config(64, averages=3, kp_shift=15, ki_shift=15)
    case.ring(write=averaged, update=True, note="averages of three traces")
    case.settle()
    case.ring(write=frozen_averaged, note="loaded, not sent")
    starts = []
    for trace in range(12):
        starts.append(case.play(fiber_trace(averaged, wave_profile(0x8000, 0x2000, 60, trace),
                                            1440 + trace), f"trace {trace}"))
    case.wait_beats(starts[4] + 30, "(trace 4 position 30)")
    case.expect(note="first average, loop running")
    kept = case.model.state[:64]
    case.ring(update=True, note="freeze during the second trace of an average")
    case.wait_adc()
    check_frozen(case, kept, note="averages after a freeze sent mid-average")
    if len(case.fresh) != 128:
        raise RuntimeError("freeze: expected two frozen averages")
    case.expect(note="trace 5 skipped, averages of traces 6 to 8 and 9 to 11 held")
    case.drain()

    # release sent during the second trace of an average
    case.ring(write=averaged, note="loaded, not sent")
    starts = []
    for trace in range(9):
        starts.append(case.play(fiber_trace(averaged, wave_profile(0x8000, 0x2000, 60, trace),
                                            1460 + trace), f"trace {trace}"))
    case.wait_beats(starts[4] + 30, "(trace 4 position 30)")
    check_frozen(case, kept, note="frozen average before the release")
    case.expect(note="frozen average")
    case.ring(update=True, note="release during the second trace of an average")
    case.wait_adc()
    check_continued(case, averaged, kept, "release sent mid-average")
    case.expect(note="trace 5 skipped, the average of traces 6 to 8 goes on from the kept state")
    case.drain()

    # one shift at 15 alone is a gain
    for kp_shift, ki_shift in ((15, 3), (1, 15)):
        single = base_config(64, kp_shift=kp_shift, ki_shift=ki_shift)
        case.ring(write=single, capture=True, update=True, status=case.status_now(),
                  note=f"kp_shift {kp_shift}, ki_shift {ki_shift}, not frozen")
        case.settle()
        kept = case.model.state[:64]
        case.play(fiber_trace(single, profile, 1480 + kp_shift), "trace")
        case.wait_adc()
        check_continued(case, single, kept, f"kp_shift {kp_shift}, ki_shift {ki_shift}")
        if all(result.word == case.model.state[result.pos] for _, result in case.fresh):
            raise RuntimeError("freeze: a single shift at 15 left every state unchanged")
        if sum(result.est != unpack_state(kept[result.pos])[2] for _, result in case.fresh) < 32:
            raise RuntimeError("freeze: a single shift at 15 moved too few estimates")
        case.expect(note="updates act, none held")
        case.drain()

    # to lr and frozen in one update, back to hr and released in one update
    kept = case.model.state[:64]
    lr_frozen = base_config(64, mode_lr=1, kp_shift=15, ki_shift=15)
    case.ring(write=lr_frozen, update=True, note="to lr and frozen")
    case.wait_switch()
    case.source(SOURCE_LR)
    for trace in range(2):
        case.play(fiber_trace(lr_frozen, profile, 1490 + trace), f"lr trace {trace}, frozen")
    case.wait_adc()
    check_frozen(case, kept, note="lr")
    case.expect(note="held at the state kept on hr")
    case.drain()
    case.ring(write=running, capture=True, update=True, status=case.status_now(),
              note="back to hr and released")
    case.wait_switch()
    case.source(SOURCE_HR)
    case.play(fiber_trace(running, profile, 1492), "hr trace, released")
    case.wait_adc()
    check_continued(case, running, kept, "release with the switch to hr")
    case.expect(note="goes on from the state kept before the switch")
    case.drain()

    # loop_en set while frozen
    stopped = base_config(64, loop=0, kp_shift=15, ki_shift=15, start_est=0x6000)
    started = base_config(64, kp_shift=15, ki_shift=15, start_est=0x6000)
    start_word = pack_state(bracket(0x6000, started.tone_pos), 0, 0x6000)
    case.ring(write=stopped, update=True, note="loop off, frozen")
    case.settle()
    case.play(fiber_trace(stopped, profile, 1500), "trace, loop off")
    case.wait_adc()
    case.expect(note="none while the loop is off")
    case.ring(write=started, update=True, note="loop_en set while frozen")
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(started, profile, 1501 + trace), f"frozen trace {trace}")
        case.wait_adc()
        check_frozen(case, [start_word] * 64, first=lambda position: trace == 0,
                     note=f"loop start {trace}")
        case.expect(note=f"start word{', all first' if trace == 0 else ''}, held")
    case.drain()

    # early start while frozen
    case.play(fiber_trace(started, profile, 1503)[:20], "frozen trace cut after 20 positions")
    case.play(fiber_trace(started, profile, 1504), "early start")
    case.play(fiber_trace(started, profile, 1505), "on time")
    case.wait_adc()
    check_frozen(case, [start_word] * 64, note="early start")
    check_closing(case, 20)
    case.expect(note="positions 0 to 19, closing word, whole trace, all held")
    case.drain()

    # idle cut while frozen, with the release pending
    released_start = base_config(64, kp_shift=1, ki_shift=3, start_est=0x6000)
    case.ring(write=released_start, note="loaded, not sent")
    first = case.play(fiber_trace(started, profile, 1506)[:30], "frozen trace stopping after 30")
    case.play([(0, 0, 0)] * 120, "stream stopped")
    case.wait_beats(first + 20, "(position 20)")
    case.ring(update=True, note="release while the stream stops")
    case.wait_adc()
    check_frozen(case, [start_word] * 64, note="idle cut")
    check_closing(case, 30)
    case.expect(note="positions 0 to 29 held, closing word")
    case.idle(500)
    case.play(fiber_trace(released_start, profile, 1507), "released trace")
    case.wait_adc()
    check_continued(case, released_start, [start_word] * 64, "release after the idle cut")
    case.expect(note="goes on from the start word, not first")
    case.drain()

    # core reset while frozen
    frozen_again = base_config(64, kp_shift=15, ki_shift=15, start_est=0xA800)
    case.ring(write=frozen_again, update=True, note="freeze")
    case.settle()
    kept = case.model.state[:64]
    case.play(fiber_trace(frozen_again, profile, 1510), "frozen trace")
    case.wait_adc()
    check_frozen(case, kept, note="before the core reset")
    case.expect(note="held at the kept state")
    case.drain()
    case.reset(RESET_CORE, RESET_MIN_NS, note="while frozen")
    case.play(fiber_trace(frozen_again, profile, 1511), "trace from the first cycle, not processed")
    case.play([(0, 0, 0)] * 300, "gap")
    for trace in range(2):
        case.play(fiber_trace(frozen_again, profile, 1512 + trace), f"frozen trace {trace}")
    case.wait_adc()
    start_word = pack_state(bracket(0xA800, frozen_again.tone_pos), 0, 0xA800)
    results = [result for _, result in case.fresh]
    if (len(results) != 128 or case.model.state[:64] != [start_word] * 64
            or not all(result.held and result.est == 0xA800 for result in results)
            or [result.first for result in results] != [True] * 64 + [False] * 64):
        raise RuntimeError("freeze: the core reset does not restart the frozen loop")
    case.expect(note="frozen again from the start word, the first trace all first")
    case.drain()
    # The start of the trace right after the reset may fall before the core
    # acts on its port, so whether it counts as skipped is left open.
    case.ring(write=frozen_again, capture=True, status=case.status_now(skipped_traces=None),
              note="final status")
    return case


def check_other_config(case, config, kept, note=""):
    """The new results could not have come from config as well."""
    differ = 0
    for _, result in case.fresh:
        p = result.pos
        sums = [case.model.sums[tone][p] if config.tone_enabled(tone) else None
                for tone in range(4)]
        differ += loop_update(config, kept[p], sums).est != result.est
    if differ < len(case.fresh) // 2:
        raise RuntimeError(f"{case.name}: only {differ} estimates tell the configurations "
                           f"apart ({note})")


def run_frozen(case):
    case = begin(case, "frozen", watchdog_us=1100)
    running = base_config(64, kp_shift=0, ki_shift=2)
    frozen = base_config(64, kp_shift=15, ki_shift=15)
    profile = wave_profile(0x5000, 0x2800, 50)
    start_word = pack_state(bracket(0x8000, frozen.tone_pos), 0, 0x8000)
    case.ring(write=running, capture=True, update=True, status=case.status_now(),
              note="defaults read back")
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(running, profile, 1600 + trace), f"trace {trace}, loop running")
    case.wait_adc()
    case.expect(note="loop from the start estimate")
    case.drain()
    kept = case.model.state[:64]
    if sum(unpack_state(word)[1] != 0 for word in kept) < 32:
        raise RuntimeError("frozen: the integrators have not moved")

    # shortened while frozen, then back to the primed length
    shorter = base_config(40, kp_shift=15, ki_shift=15)
    case.ring(write=shorter, update=True, note="freeze, 40 positions against 64 primed")
    case.settle()
    case.play(fiber_trace(shorter, profile, 1602), "frozen 40-position trace")
    case.wait_adc()
    check_frozen(case, kept, note="shortened trace")
    if len(case.fresh) != 40:
        raise RuntimeError("frozen: the shortened trace does not end at position 39")
    case.expect(note="positions 0 to 39 held at the kept state")
    case.drain()
    kept = kept[:40] + [start_word] * 24
    case.ring(write=frozen, update=True, note="64 positions, still frozen")
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(frozen, profile, 1603 + trace), f"frozen trace {trace}")
        case.wait_adc()
        check_frozen(case, kept, first=lambda position: trace == 0 and position >= 40,
                     note=f"after the shortened trace {trace}")
        case.expect(note=f"positions 40 to 63 {'first, ' if trace == 0 else ''}"
                         f"at the start word")
    case.drain()
    case.ring(write=running, update=True, note="release")
    case.settle()
    case.play(fiber_trace(running, profile, 1605), "released trace")
    case.wait_adc()
    check_continued(case, running, kept, "release after the shortened trace")
    case.expect(note="positions 40 to 63 go on from the start word, not first")
    case.drain()

    # tone 2 off while frozen
    kept = case.model.state[:64]
    pairs = [unpack_state(word)[0] for word in kept]
    if pairs.count(0) < 8 or pairs.count(1) + pairs.count(2) < 32:
        raise RuntimeError("frozen: tone 2 must serve most positions and spare some")
    frozen_off = base_config(64, tones=0b1011, kp_shift=15, ki_shift=15)
    case.ring(write=frozen, update=True, note="freeze")
    case.settle()
    case.play(fiber_trace(frozen, profile, 1610), "frozen trace")
    case.wait_adc()
    check_frozen(case, kept, note="before tone 2 goes off")
    case.expect(note="held at the kept state")
    case.ring(write=frozen_off, update=True, note="tone 2 off, still frozen")
    case.settle()
    for trace in range(2):
        case.play(fiber_trace(frozen_off, profile, 1611 + trace),
                  f"frozen trace {trace}, tone 2 off")
    case.wait_adc()
    check_frozen(case, kept, note="tone 2 off while frozen")
    case.expect(note="pairs with and without tone 2 held alike")
    case.drain()
    case.ring(write=running, update=True, note="release, every tone on")
    case.settle()
    case.play(fiber_trace(running, profile, 1613), "released trace")
    case.wait_adc()
    check_continued(case, running, kept, "release after tone 2 was off")
    case.expect(note="goes on from the state kept before the freeze")
    case.drain()

    # result FIFO full while frozen
    kept = case.model.state[:64]
    case.ring(write=frozen, update=True, note="freeze")
    case.settle()
    case.ready(READY_LOW)
    for trace in range(2):
        case.play(fiber_trace(frozen, profile, 1620 + trace), f"frozen trace {trace}, stalled")
    case.wait_adc()
    case.idle(1000)
    check_frozen(case, kept, note="FIFO full")
    case.expect(LOSSY, must=lambda index, result: index < 15 or (result.last and index < 64),
                note="positions 0 to 14 and the last of the first trace kept")
    case.drop_pending = True
    case.ready(READY_HIGH)
    case.drain()
    case.play(fiber_trace(frozen, profile, 1622), "frozen trace, port free")
    case.wait_adc()
    check_frozen(case, kept, note="after the drops")
    case.expect(note="dropped flag on position 0 only")
    case.drain()
    case.ring(write=running, capture=True, update=True, status=case.status_now(fifo_drops=None),
              bench_drops=True, note="release, fifo_drops equals the results lost")
    case.settle()
    case.play(fiber_trace(running, profile, 1623), "released trace")
    case.wait_adc()
    check_continued(case, running, kept, "release after the drops")
    case.expect(note="goes on from the state kept before the freeze")
    case.drain()

    # ring reset while frozen, with the release in transfer
    kept = case.model.state[:64]
    case.ring(write=frozen, update=True, note="freeze")
    case.settle()
    case.ring(write=running, note="release loaded, not sent")
    first = case.play(fiber_trace(frozen, profile, 1630), "frozen trace 0")
    case.play(fiber_trace(frozen, profile, 1631), "frozen trace 1")
    case.wait_beats(first + 20, "(trace 0 position 20)")
    case.ring(update=True, note="release during a frozen trace")
    case.cycles(6)
    case.reset(RESET_RING, RESET_MIN_NS, note="during the transfer of the release")
    case.wait_adc()
    check_frozen(case, kept, note="ring reset during the release")
    if len(case.fresh) != 128:
        raise RuntimeError("frozen: a frozen trace was lost to the ring reset")
    case.expect(note="both traces held, the release discarded")
    case.drain()
    case.ring(write=running, capture=True, status=case.status_now(fifo_drops=None),
              bench_drops=True, note="held configuration back at its defaults")
    case.play(fiber_trace(frozen, profile, 1632), "frozen trace after the ring reset")
    case.wait_adc()
    check_frozen(case, kept, note="after the ring reset")
    case.expect(note="still frozen on the configuration in use")
    case.drain()

    # A core reset now takes the defaults from the ring, so the loop is off.
    case.reset(RESET_CORE, RESET_MIN_NS, note="after the ring reset")
    case.settle()
    case.play(zero_trace(2048), "trace of the default length")
    case.wait_adc()
    if case.fresh or case.model.config.loop_en or case.model.config.frozen:
        raise RuntimeError("frozen: a core reset after a ring reset left the loop on")
    case.expect(note="none while the loop is off")
    case.ring(write=frozen, capture=True, update=True, status=case.status_now(),
              note="frozen, loop started")
    case.settle()
    case.play(fiber_trace(frozen, profile, 1633), "frozen trace")
    case.wait_adc()
    check_frozen(case, [start_word] * 64, first=lambda position: True, note="loop started")
    case.expect(note="start word, all first, held")
    case.drain()
    case.ring(write=frozen, capture=True, status=case.status_now(), note="final status")
    return case


def ring_reset_round(case, in_use, sent, offset, profile, seed):
    """One update whose apply meets a ring reset; returns the configuration in use."""
    case.ring(write=sent, note="loaded, not sent")
    first = case.play(fiber_trace(in_use, profile, seed), "trace, update sent during it")
    case.play([(0, 0, 0)] * (APPLY_BEAT + 8), "gap over the apply")
    case.wait_beats(first + 10, "(position 10)")
    case.ring(update=True, note="update held well before the trace ends")
    meets = first + in_use.trace_len - 1 + APPLY_BEAT
    case.wait_beats(meets + min(offset, 0), "(the beat that meets the apply)"
                    if offset >= 0 else f"({-offset} before the beat that meets the apply)")
    if offset > 0:
        case.cycles(offset)
    applied = case.reset_near_apply(note=f"pin {offset:+d} cycles from the beat that meets "
                                         f"the apply")
    if applied != (offset >= 0):
        raise RuntimeError(f"{case.name}: ring reset at {offset:+d} taken the wrong way")
    case.wait_adc()
    case.expect(note="trace before the apply")
    case.drain()
    case.settle()

    after, other = (sent, in_use) if applied else (in_use, sent)
    kept = case.model.state[:in_use.trace_len]
    case.play(fiber_trace(after, profile, seed + 1), "trace after the ring reset")
    case.wait_adc()
    check_continued(case, after, kept, f"ring reset at {offset:+d}")
    check_other_config(case, other, kept, f"ring reset at {offset:+d}")
    case.expect(note=f"{'on the update' if applied else 'update discarded'}")
    case.drain()
    case.ring(write=after, capture=True, status=case.status_now(),
              note="held configuration at its defaults")
    return after


def run_apply_reset(case):
    case = begin(case, "apply_reset", watchdog_us=900)
    single = base_config(64)
    moved = base_config(64, kp_shift=1, start_est=0x9000)
    profile = wave_profile(0x8000, 0x3000, 50)
    case.ring(write=single, capture=True, update=True, status=case.status_now())
    case.settle()
    case.play(fiber_trace(single, profile, 1700), "trace that primes the loop")
    case.wait_adc()
    case.expect(note="primed")
    case.drain()

    # Offset -1 discards the update. At 0 and +1 the core applies it one
    # and two edges before it sees the reset.
    in_use = single
    for index, offset in enumerate((-1, 0, 1)):
        sent = moved if in_use is single else single
        in_use = ring_reset_round(case, in_use, sent, offset, profile, 1710 + 2 * index)

    # same on scan_clk, where the reset synchronizers pass their pins through
    case.test(True)
    case.source(SOURCE_SCAN)
    case.settle(4000)
    case.ring(write=single, capture=True, update=True, status=case.status_now(),
              note="in test mode")
    case.settle(4000)
    case.play(fiber_trace(single, profile, 1720), "trace on scan_clk that primes the loop")
    case.wait_adc()
    case.expect(note="primed in test mode")
    case.drain()
    ring_reset_round(case, single, moved, 0, profile, 1721)
    case.test(False)
    case.source(SOURCE_HR)
    case.settle(2000)
    return case


def run_apply_reset_lr():
    case = Case("apply_reset_lr", watchdog_us=1200)
    single = base_config(64, mode_lr=1)
    moved = base_config(64, mode_lr=1, kp_shift=1, start_est=0x9000)
    profile = wave_profile(0x8000, 0x3000, 50)
    case.ring(write=single, capture=True, update=True, status=case.status_now(), note="to lr")
    case.wait_switch()
    case.source(SOURCE_LR)
    case.ring(write=single, capture=True, status=case.status_now(), note="running on clk_lr")
    case.play(fiber_trace(single, profile, 1800), "trace on clk_lr that primes the loop")
    case.wait_adc()
    case.expect(note="primed on clk_lr")
    case.drain()

    # Both configurations stay in lr, so no round switches the clock. The
    # ring reset returns the held configuration to hr, which is never sent.
    in_use = single
    for index, offset in enumerate((-1, 0, 1)):
        sent = moved if in_use is single else single
        in_use = ring_reset_round(case, in_use, sent, offset, profile, 1810 + 2 * index)
    return case


def run_long_pairs():
    case = Case("long_pairs", watchdog_us=600)

    # Every position starts in pair 0, and each trace at 0xC000 moves its
    # estimate up by at most one pair, since the table spans one pair and
    # only the integrator carries the estimate past tone_pos2. The loop's
    # SRAMs above position 511 then hold all three pairs.
    config = base_config(2048, kp_shift=0, ki_shift=2, start_est=0x1000)
    case.ring(write=config, capture=True, update=True, status=case.status_now(),
              note="2048 positions from pair 0")
    case.settle()
    case.play(fiber_trace(config, 0x2800, 440), "2048-position trace in pair 0")
    for trace in range(1, 4):
        case.play(fiber_trace(config, 0xC000, 440 + trace), f"2048-position trace {trace} at 0xC000")
    case.wait_adc()
    case.expect(note="pairs 0 to 2 at every position")
    case.drain()
    case.ring(write=config, capture=True, status=case.status_now(), note="final status")
    return case


def run_tone_off_test_mode():
    case = Case("tone_off_test_mode", watchdog_us=0)
    run_tone_off(case)
    run_test_mode(case)
    run_apply_reset(case)
    return case


def run_overflow_frozen():
    case = Case("overflow_frozen", watchdog_us=0)
    run_overflow(case)
    run_frozen(case)
    return case


RUNS = [run_workload, run_lr_switch, run_averages, run_lengths, run_tone_off, run_overflow,
        run_resets, run_reset_min, run_early, run_update_mid, run_stalls, run_test_mode,
        run_freeze, run_tone_off_test_mode, run_overflow_frozen, run_apply_reset_lr,
        run_long_pairs]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for old in CASES.glob("*.hex"):
        old.unlink()
    total = 0
    for run in RUNS:
        case = run()
        case.write()
        size = sum((CASES / f"{case.name}.{suffix}.hex").stat().st_size
                   for suffix in ("ops", "cfg", "adc", "exp", "sts"))
        total += size
        print(f"{case.name:18s} {len(case.ops):5d} ops {len(case.adc):6d} beats "
              f"{len(case.expected):6d} results {size // 1024:5d} KiB")
    print(f"total {total // 1024} KiB")


if __name__ == "__main__":
    main()
