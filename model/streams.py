# Test streams of one channel

from dataclasses import dataclass, field

import numpy as np

from .signal import (FIELD_SEGMENTS, SEGMENT_SYMBOLS, Multipath, Transmitter,
                     marks, to_samples)

MARGIN = 64


@dataclass
class Link:
    """One channel's stream: transmitted data and the multipath it goes through.

    lead symbols come before the first marked symbol, which is the segment
    sync of the field's last data segment, or of the field-sync segment when
    field_first is set. length symbols follow from that mark on.
    """

    seed: int
    echoes: dict = field(default_factory=dict)
    noise: float = 0.0
    lead: int = 8
    length: int = 2960
    field_first: bool = False
    change_at: int = None
    change_echoes: dict = None
    change_noise: float = 0.0
    bursts: tuple = ()

    def build(self):
        rng = np.random.default_rng(self.seed)
        first_segment = 0 if self.field_first else FIELD_SEGMENTS - 1
        segment, symbol = first_segment, 0
        for _ in range(self.lead + MARGIN):
            symbol -= 1
            if symbol < 0:
                symbol = SEGMENT_SYMBOLS - 1
                segment = (segment - 1) % FIELD_SEGMENTS
        total = self.lead + self.length
        levels, segments, symbols, bits = Transmitter(rng, segment, symbol).run(total + 2 * MARGIN)
        channel = Multipath(self.echoes, self.noise)
        change = None
        if self.change_at is not None:
            later = Multipath(self.change_echoes or {}, self.change_noise)
            change = (2 * (MARGIN + self.lead + self.change_at), later)
        bursts = [(2 * (MARGIN + self.lead + first), 2 * (MARGIN + self.lead + last), sigma)
                  for first, last, sigma in self.bursts]
        samples = to_samples(levels, channel, rng, change, bursts)
        seg_sync, field_sync = marks(segments, symbols)
        keep = slice(MARGIN, MARGIN + total)
        return Stream(levels[keep], segments[keep], symbols[keep], bits[keep],
                      samples[2 * MARGIN:2 * (MARGIN + total)],
                      seg_sync[keep], field_sync[keep], self.lead)


@dataclass
class Stream:
    levels: np.ndarray
    segments: np.ndarray
    symbols: np.ndarray
    bits: np.ndarray
    samples: np.ndarray
    seg_sync: np.ndarray
    field_sync: np.ndarray
    first_mark: int

    def words(self):
        """(field_mark, seg_mark, sample) for every sample, marks on the on-time one."""
        out = []
        for t in range(len(self.levels)):
            out.append((int(self.field_sync[t]), int(self.seg_sync[t]), int(self.samples[2 * t])))
            out.append((0, 0, int(self.samples[2 * t + 1])))
        return out

    def transmitted_level(self, s):
        """Level of output symbol s of the passes (n = 0 at the first mark)."""
        t = self.first_mark + s
        return int(self.levels[t]) if 0 <= t < len(self.levels) else None

    def data_bits_from_field(self):
        """Data bits {X2, X1} from the first field that starts after the first mark."""
        starts = np.nonzero(self.field_sync[self.first_mark:])[0]
        if len(starts) == 0:
            return []
        t0 = self.first_mark + int(starts[0])
        return [int(v) for v in self.bits[t0:] if v >= 0]
