# 8-VSB transmitter and channel

import numpy as np

SEGMENT_SYMBOLS = 836
DATA_SYMBOLS = 832
SYNC_SYMBOLS = 4
FIELD_SEGMENTS = 313
PHASES = 12
SEGMENT_SYNC = (5, -5, -5, 5)
PN511_FIRST = 4
PN511_LENGTH = 511
PN511_PRELOAD = 0b010000000

SAMPLE_BITS = 10
SAMPLE_SCALE = 32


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


def data_index(segment, symbol):
    """Data symbol count q in the field, or None for sync symbols."""
    if segment == 0 or symbol < SYNC_SYMBOLS:
        return None
    return DATA_SYMBOLS * (segment - 1) + symbol - SYNC_SYMBOLS


def advance(segment, symbol):
    symbol += 1
    if symbol == SEGMENT_SYMBOLS:
        symbol = 0
        segment += 1
        if segment == FIELD_SEGMENTS:
            segment = 0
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


class Transmitter:
    """Symbol source from a given field position on."""

    def __init__(self, rng, segment=FIELD_SEGMENTS - 1, symbol=0):
        self.rng = rng
        self.segment = segment
        self.symbol = symbol
        self.encoders = [TrellisEncoder(*rng.integers(0, 2, 3).tolist())
                         for _ in range(PHASES)]

    def run(self, count):
        """Return levels, segments, symbols and data bits {X2, X1} (-1 off data)."""
        levels = np.zeros(count, dtype=np.int64)
        segments = np.zeros(count, dtype=np.int64)
        symbols = np.zeros(count, dtype=np.int64)
        bits = np.full(count, -1, dtype=np.int64)
        data = self.rng.integers(0, 4, count)
        fill = self.rng.choice((-5, 5), count)
        for t in range(count):
            segment, symbol = self.segment, self.symbol
            segments[t] = segment
            symbols[t] = symbol
            q = data_index(segment, symbol)
            if q is not None:
                x2, x1 = int(data[t]) >> 1, int(data[t]) & 1
                levels[t] = self.encoders[q % PHASES].encode(x2, x1)
                bits[t] = data[t]
            else:
                level = known_level(segment, symbol)
                levels[t] = fill[t] if level is None else level
            self.segment, self.symbol = advance(segment, symbol)
        return levels, segments, symbols, bits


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
