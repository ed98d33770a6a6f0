# 8-VSB transmitter and channel

from dataclasses import dataclass

import numpy as np

SYNC_SYMBOLS = 4
DATA_SEGMENTS = 312
PHASES = 12
SEGMENT_SYNC = (5, -5, -5, 5)
PN511_FIRST = 4
PN511_LENGTH = 511
PN511_PRELOAD = 0b010000000

SAMPLE_BITS = 10
SAMPLE_SCALE = 32


@dataclass(frozen=True)
class SegmentFormat:
    name: str
    bit: int
    segment_symbols: int

    @property
    def data_symbols(self):
        return self.segment_symbols - SYNC_SYMBOLS


BROADCAST = SegmentFormat("broadcast", 0, 832)
REFERENCE = SegmentFormat("reference", 1, 836)
FORMATS = (BROADCAST, REFERENCE)


def pn511_bits(count=PN511_LENGTH, preload=PN511_PRELOAD):
    # emit p[8], then shift the feedback into p[0]
    p = preload
    bits = []
    for _ in range(count):
        bits.append((p >> 8) & 1)
        feedback = ((p >> 8) ^ (p >> 6) ^ (p >> 5) ^ (p >> 3) ^ (p >> 2) ^ p) & 1
        p = ((p << 1) & 0x1FF) | feedback
    return bits


PN511_LEVELS = tuple(5 if bit else -5 for bit in pn511_bits())


def known_level(segment, symbol):
    """Training level of a field position, or None for an unknown symbol."""
    if symbol < SYNC_SYMBOLS:
        return SEGMENT_SYNC[symbol]
    if segment == 0 and symbol < PN511_FIRST + PN511_LENGTH:
        return PN511_LEVELS[symbol - PN511_FIRST]
    return None


def data_position(segment, symbol):
    """(g, i) of data symbol i in data segment g, or None off data."""
    if segment == 0 or symbol < SYNC_SYMBOLS:
        return None
    return segment - 1, symbol - SYNC_SYMBOLS


def data_index(segment, symbol, fmt=BROADCAST):
    """Data symbol count q in the field, or None off data."""
    place = data_position(segment, symbol)
    if place is None:
        return None
    return fmt.data_symbols * place[0] + place[1]


def encoder_of(segment, symbol):
    """Trellis encoder of a data symbol, or None off data."""
    place = data_position(segment, symbol)
    if place is None:
        return None
    g, i = place
    return (i + 4 * (g % 3)) % PHASES


def advance(segment, symbol, fmt=BROADCAST, data_segments=DATA_SEGMENTS):
    symbol += 1
    if symbol == fmt.segment_symbols:
        symbol = 0
        segment += 1
        if segment > data_segments:
            segment = 0
    return segment, symbol


def retreat(segment, symbol, fmt=BROADCAST, data_segments=DATA_SEGMENTS):
    symbol -= 1
    if symbol < 0:
        symbol = fmt.segment_symbols - 1
        segment = data_segments if segment == 0 else segment - 1
    return segment, symbol


def subset_level(z2, z1, z0):
    return 2 * (4 * z2 + 2 * z1 + z0) - 7


class TrellisEncoder:
    """One of the twelve interleaved encoders, with its precoder."""

    def __init__(self, y2=0, s1=0, s0=0):
        self.y2 = y2
        self.s1 = s1
        self.s0 = s0

    def encode(self, x2, x1):
        self.y2 ^= x2
        level = subset_level(self.y2, x1, self.s0)
        self.s1, self.s0 = x1 ^ self.s0, self.s1
        return level


@dataclass
class Transmission:
    """Symbols sent, with the data bits {X2, X1} and the encoder (-1 off data)."""

    levels: np.ndarray
    segments: np.ndarray
    symbols: np.ndarray
    bits: np.ndarray
    encoders: np.ndarray
    fields: np.ndarray


class Transmitter:
    """Symbol source from a given field position on.

    formats gives the format of each field in turn, from the one the
    transmitter starts in, the last one holding on. A field has data_segments
    data segments, 312 on air. jumps moves the transmitter to a new
    (segment, symbol) before the given symbol count, and counts a new field
    from there.
    """

    def __init__(self, rng, segment=DATA_SEGMENTS, symbol=0, formats=(BROADCAST,),
                 data_segments=DATA_SEGMENTS, jumps=None):
        self.rng = rng
        self.segment = segment
        self.symbol = symbol
        self.formats = tuple(formats)
        self.data_segments = data_segments
        self.jumps = dict(jumps or {})
        self.sent = 0
        self.field = 0
        self.encoders = [TrellisEncoder(*rng.integers(0, 2, 3).tolist())
                         for _ in range(PHASES)]

    @property
    def fmt(self):
        return self.formats[min(self.field, len(self.formats) - 1)]

    def send(self, count):
        levels = np.zeros(count, dtype=np.int64)
        segments = np.zeros(count, dtype=np.int64)
        symbols = np.zeros(count, dtype=np.int64)
        bits = np.full(count, -1, dtype=np.int64)
        encoders = np.full(count, -1, dtype=np.int64)
        fields = np.zeros(count, dtype=np.int64)
        data = self.rng.integers(0, 4, count)
        fill = self.rng.choice((-5, 5), count)
        for t in range(count):
            if self.sent + t in self.jumps:
                self.segment, self.symbol = self.jumps[self.sent + t]
                self.field += 1
            segment, symbol = self.segment, self.symbol
            segments[t] = segment
            symbols[t] = symbol
            fields[t] = self.field
            encoder = encoder_of(segment, symbol)
            if encoder is not None:
                x2, x1 = int(data[t]) >> 1, int(data[t]) & 1
                levels[t] = self.encoders[encoder].encode(x2, x1)
                bits[t] = data[t]
                encoders[t] = encoder
            else:
                level = known_level(segment, symbol)
                levels[t] = fill[t] if level is None else level
            self.segment, self.symbol = advance(segment, symbol, self.fmt, self.data_segments)
            if (self.segment, self.symbol) == (0, 0):
                self.field += 1
        self.sent += count
        return Transmission(levels, segments, symbols, bits, encoders, fields)

    def run(self, count):
        """Return levels, segments, symbols and data bits {X2, X1} (-1 off data)."""
        sent = self.send(count)
        return sent.levels, sent.segments, sent.symbols, sent.bits


def halfband(half_width=11):
    # window a sinc with zeros on even taps so that on-time samples pass unchanged
    k = np.arange(-half_width, half_width + 1)
    taps = np.sinc(k / 2.0) * np.blackman(2 * half_width + 3)[1:-1]
    taps[k % 2 == 0] = 0.0
    taps[half_width] = 1.0
    return taps


class Multipath:
    """T/2-spaced echoes as {delay in T/2 samples: gain}, with the main path at 0."""

    def __init__(self, echoes, noise=0.0):
        self.echoes = dict(echoes)
        self.echoes.setdefault(0, 1.0)
        self.noise = noise

    def apply(self, wave):
        out = np.zeros_like(wave)
        length = len(wave)
        for delay, gain in self.echoes.items():
            if delay >= 0:
                out[delay:] += gain * wave[:length - delay]
            else:
                out[:length + delay] += gain * wave[-delay:]
        return out


def to_samples(levels, channel, rng, change=None, bursts=()):
    """T/2 samples of a symbol stream, scaled to 32 per level and 10 bits.

    change is (first sample, Multipath) for an abrupt new channel, bursts are
    (first sample, last sample, sigma in levels) of added noise.
    """
    wave = np.zeros(2 * len(levels))
    wave[0::2] = levels
    wave = np.convolve(wave, halfband(), mode="same")
    received = channel.apply(wave)
    if change is not None:
        first, later = change
        received[first:] = later.apply(wave)[first:]
    sigma = np.full(len(received), channel.noise)
    if change is not None:
        sigma[change[0]:] = change[1].noise
    for first, last, burst in bursts:
        sigma[first:last] = np.hypot(sigma[first:last], burst)
    received = received + sigma * rng.standard_normal(len(received))
    limit = 1 << (SAMPLE_BITS - 1)
    samples = np.rint(received * SAMPLE_SCALE).astype(np.int64)
    return np.clip(samples, -limit, limit - 1)


def marks(segments, symbols):
    """Segment and field marks for the on-time sample of every symbol."""
    seg_sync = (symbols == 0).astype(np.int64)
    field_sync = seg_sync & (segments == 0)
    return seg_sync, field_sync
