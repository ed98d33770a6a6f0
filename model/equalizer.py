# Equalizer channel, bit-accurate

import numpy as np

from .signal import (BROADCAST, DATA_SEGMENTS, FORMATS, PHASES, advance, data_position,
                     known_level)
from .trellis import ReorderBuffer, TrellisDecoder, final_lag

FF_TAPS = 96
LANE_TAPS = 24
FB_LANES = 16
MAIN_TAP = 49
UNITY = 16384
CURSOR_DELAY = 24
OUTPUT_DELAY = 188
METRIC_MAX = 65535
CMA_RADIUS = 592

CTRL_FREEZE = 1
CTRL_TRAIN = 2
CTRL_DD_ALLOWED = 4
CTRL_FORMAT = 8
CTRL_MASK = 0xF
CTRL_RESET = 0x6
STEP_RESET = 0x1010
LOCK_RESET = 0x06000400


def framing_position(fmt):
    """Position of s in the pass that takes a field-sync mark, 24 symbols before the field."""
    return DATA_SEGMENTS, fmt.segment_symbols - CURSOR_DELAY


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def sat_array(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


class History:
    """Growable history indexed by sample or symbol number, zero where never written."""

    def __init__(self, first):
        self.origin = -first
        self.data = np.zeros(8192, dtype=np.int64)

    def clear(self):
        self.data[:] = 0

    def scramble(self, rng, values):
        self.data[:] = rng.choice(values, len(self.data))

    def reserve(self, index):
        while index + self.origin >= len(self.data):
            self.data = np.concatenate((self.data, np.zeros_like(self.data)))

    def __setitem__(self, index, value):
        self.reserve(index)
        self.data[index + self.origin] = value

    def __getitem__(self, index):
        return int(self.data[index + self.origin])

    def window(self, newest, count):
        """Values newest, newest - 1, ..., newest - count + 1."""
        self.reserve(newest)
        low = newest - count + 1 + self.origin
        assert low >= 0
        return self.data[low:newest + 1 + self.origin][::-1]


class Pass:
    """What one pass computed, for traces and statistics."""

    __slots__ = ("n", "s", "position", "fmt", "slipped", "y", "ds", "decision", "mode", "error",
                 "metric", "locked", "phase", "early", "dropped", "output")


class ChannelEqualizer:
    """One channel's registers, memories and pass arithmetic."""

    def __init__(self, lanes=FB_LANES, flush_history="keep"):
        self.lanes = lanes
        self.fb_taps = LANE_TAPS * lanes
        self.flush_history = flush_history
        self.decoder = TrellisDecoder()
        self.reorder = ReorderBuffer()
        self.clamps = {}
        self.core_reset()

    # resets

    def core_reset(self):
        self.ctrl = CTRL_RESET
        self.step = STEP_RESET
        self.lock = LOCK_RESET
        self.ff = np.zeros(FF_TAPS, dtype=np.int64)
        self.ff[MAIN_TAP] = UNITY
        self.fb = np.zeros(self.fb_taps, dtype=np.int64)
        self.samples = History(-2 * FF_TAPS)
        self.decisions = History(-self.fb_taps - 2 * CURSOR_DELAY)
        self.passes = 0
        self.fmt = BROADCAST
        self.pending_fmt = BROADCAST
        self.previous_fmt = BROADCAST
        self.slip = False
        self.restart()

    def flush(self):
        self.restart()

        # keep, clear or scramble the histories, since the interface leaves them open
        if self.flush_history == "zero":
            self.samples.clear()
            self.decisions.clear()
        elif self.flush_history == "random":
            rng = np.random.default_rng(self.passes)
            self.samples.scramble(rng, np.arange(-512, 512))
            self.decisions.scramble(rng, np.arange(-7, 8, 2))

    def restart(self):
        self.hunting = True
        self.pending = None
        self.framed = False
        self.position = None
        self.in_first_field = False
        self.emitting = False
        self.locked = False
        self.metric = METRIC_MAX
        self.es_ff = 0
        self.es_fb = 0

    # registers

    @property
    def frozen(self):
        return bool(self.ctrl & CTRL_FREEZE)

    def status(self):
        """STATUS without the write-rejected bit, with no pass in flight."""
        adapting = 0 if self.frozen else 1
        return ((self.metric << 16) | (int(self.slip) << 5) | (self.fmt.bit << 4) | (adapting << 2)
                | (int(self.locked) << 1) | int(self.framed))

    def write_coefficient(self, index, value):
        """Write a coefficient the way the register port does, False if rejected."""
        if not self.frozen:
            return False
        value = ((value & 0xFFFF) ^ 0x8000) - 0x8000
        if index < FF_TAPS:
            self.ff[index] = value
        else:
            self.fb[index - FF_TAPS] = value
        return True

    def coefficients(self):
        return [int(v) for v in self.ff] + [int(v) for v in self.fb]

    def clamp(self, name, value, bits):
        result = sat(value, bits)
        if result != value:
            self.clamps[name] = self.clamps.get(name, 0) + 1
        return result

    def clamp_array(self, name, values, bits):
        result = sat_array(values, bits)
        count = int(np.count_nonzero(result != values))
        if count:
            self.clamps[name] = self.clamps.get(name, 0) + count
        return result

    # input pairing

    def push(self, sample, seg_mark, field_mark):
        """Take one sample, and return the Pass when it completes a pair."""
        if self.hunting:
            if not seg_mark:
                return None
            self.hunting = False
        if self.pending is None:
            self.pending = (sample, field_mark)
            return None
        a_sample, a_field = self.pending
        self.pending = None
        return self.run_pass(a_sample, sample, a_field)

    # one pass

    def run_pass(self, a_sample, b_sample, field_mark):
        n = self.passes
        s = n - CURSOR_DELAY
        self.passes += 1
        self.samples[2 * n] = a_sample
        self.samples[2 * n + 1] = b_sample

        # advance the position, and take a mark on a framed channel as the end of a field
        slipped = False
        if self.framed:
            self.position = advance(*self.position, self.fmt)
            if field_mark:
                segment, symbol = self.position
                if segment != 0 and symbol == self.fmt.segment_symbols - CURSOR_DELAY:
                    self.pending_fmt = FORMATS[(self.ctrl & CTRL_FORMAT) >> 3]
                    self.position = framing_position(self.fmt)
                else:
                    slipped = True
            elif self.position == (0, 0):
                self.previous_fmt = self.fmt
                self.fmt = self.pending_fmt

        # frame afresh on the first mark and on a slipped one
        if field_mark and (slipped or not self.framed):
            self.slip = self.slip or slipped
            self.framed = True
            self.fmt = FORMATS[(self.ctrl & CTRL_FORMAT) >> 3]
            self.pending_fmt = self.fmt
            self.position = framing_position(self.fmt)
            self.decoder.restart()

            # entries written before framing count as unknown, and no output may read them
            self.reorder = ReorderBuffer()
            self.in_first_field = False
            self.emitting = False
        if self.framed and self.position == (0, 0):
            self.in_first_field = True

        # sum both filters on the stored coefficients
        x = self.samples.window(2 * n + 1, FF_TAPS + 2)
        d = self.decisions.window(s - 1, self.fb_taps + 1)
        ff = int(np.sum((self.ff * x[:FF_TAPS]) >> 6))
        fb = int(np.sum((self.fb * d[:self.fb_taps]) >> 1))
        y = self.clamp("y", (ff + fb) >> 6, 12)

        # slice and choose the error
        ds = min(7, max(-7, 2 * (y >> 8) + 1))
        known = known_level(*self.position) if self.framed else None
        if known is not None and self.ctrl & CTRL_TRAIN:
            mode = "train"
            error = self.clamp("error", 128 * known - y, 12)
        elif self.locked:
            mode = "dd"
            error = self.clamp("error", 128 * ds - y, 12)
        else:
            mode = "cma"
            yr = sat(y >> 5, 8)
            error = self.clamp("error", (yr * (CMA_RADIUS - yr * yr)) >> 7, 12)

        mu_ff = self.step & 0xFF
        mu_fb = (self.step >> 8) & 0xFF
        if self.frozen:
            es_ff = es_fb = 0
        else:
            es_ff = self.clamp("es_ff", (error * mu_ff) >> 6, 12)
            es_fb = self.clamp("es_fb", (error * mu_fb) >> 6, 12)

        # update with the previous pass's error and data
        if not self.frozen:
            self.ff = self.clamp_array("c", self.ff + ((self.es_ff * x[2:] + 2048) >> 12), 16)
            self.fb = self.clamp_array("b", self.fb + ((self.es_fb * d[1:] + 64) >> 7), 16)
        self.es_ff = es_ff
        self.es_fb = es_fb

        decision = ds if known is None else known
        self.decisions[s] = decision

        # update the lock detector for the next pass
        if self.framed:
            self.metric = min(METRIC_MAX, self.metric - (self.metric >> 5) + abs(128 * ds - y))
            lock_threshold = self.lock & 0xFFFF
            unlock_threshold = (self.lock >> 16) & 0xFFFF
            if not self.locked:
                if self.metric < lock_threshold and self.ctrl & CTRL_DD_ALLOWED:
                    self.locked = True
            elif self.metric > unlock_threshold:
                self.locked = False

        # step the trellis on data symbols
        phase = None
        early = None
        dropped = None
        output = None
        place = data_position(*self.position) if self.framed else None
        if place is not None:
            g, i = place
            q = self.fmt.data_symbols * g + i
            phase = (i + 4 * (g % 3)) % PHASES
            early, symbol = self.decoder.step(phase, s, y)
            dropped = self.decoder.dropped
            if early is not None:
                self.decisions[early[0]] = early[1]

            # put the final decision back in transmitted order
            before = self.previous_fmt if g == 0 else self.fmt
            leaving = self.reorder.exchange(q - final_lag(before, i), symbol, q - OUTPUT_DELAY)
            if self.in_first_field and q == OUTPUT_DELAY:
                self.emitting = True
            if self.emitting:
                if leaving is None:
                    raise RuntimeError(f"output of data symbol {q - OUTPUT_DELAY} reads an unwritten entry")
                seg_sync = int(i == OUTPUT_DELAY)
                field_sync = int(seg_sync and g == 0)
                output = (self.fmt.bit << 4) | (field_sync << 3) | (seg_sync << 2) | leaving

        record = Pass()
        record.n = n
        record.s = s
        record.position = self.position
        record.fmt = self.fmt
        record.slipped = slipped
        record.y = y
        record.ds = ds
        record.decision = decision
        record.mode = mode
        record.error = error
        record.metric = self.metric
        record.locked = self.locked
        record.phase = phase
        record.early = early
        record.dropped = dropped
        record.output = output
        return record
