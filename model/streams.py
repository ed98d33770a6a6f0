# Test streams of one channel

from dataclasses import dataclass, field

import numpy as np

from .equalizer import OUTPUT_DELAY
from .signal import (BROADCAST, DATA_SEGMENTS, Multipath, Transmitter, marks, retreat,
                     to_samples)

MARGIN = 64


@dataclass
class Link:
    """One channel's stream: transmitted data and the multipath it goes through.

    lead symbols come before the first marked symbol, which is the segment
    sync of the field's last data segment, or of the field-sync segment when
    field_first is set. length symbols follow from that mark on. formats gives
    the format of each field in turn, from the one the stream starts in. jumps
    moves the transmitter to {symbol from the first mark: (segment, symbol)}.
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
    formats: tuple = (BROADCAST,)
    data_segments: int = DATA_SEGMENTS
    jumps: dict = None

    def build(self):
        rng = np.random.default_rng(self.seed)
        segment = 0 if self.field_first else self.data_segments
        symbol = 0
        for _ in range(self.lead + MARGIN):
            segment, symbol = retreat(segment, symbol, self.formats[0], self.data_segments)
        total = self.lead + self.length
        jumps = {MARGIN + self.lead + at: place for at, place in (self.jumps or {}).items()}
        transmitter = Transmitter(rng, segment, symbol, self.formats, self.data_segments, jumps)
        sent = transmitter.send(total + 2 * MARGIN)
        levels, segments, symbols, bits = sent.levels, sent.segments, sent.symbols, sent.bits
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
                      seg_sync[keep], field_sync[keep], self.lead, sent.fields[keep],
                      sent.encoders[keep],
                      [transmitter.formats[min(k, len(transmitter.formats) - 1)]
                       for k in range(int(sent.fields[-1]) + 2)],
                      self.data_segments)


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
    fields: np.ndarray
    encoders: np.ndarray
    formats: list
    data_segments: int = DATA_SEGMENTS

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

    def data_words(self, first_field=None):
        """dec_ words {format, field mark, seg mark, X2, X1} of the data in transmitted
        order, from field first_field or else from the first field that starts after
        the first mark, and the index at which each field starts.

        The last 188 data symbols of a field leave in the steps of the next field,
        so they carry its format.
        """
        starts = np.nonzero(self.field_sync[self.first_mark:])[0]
        if first_field is None:
            if len(starts) == 0:
                return [], {}
            first_field = int(self.fields[self.first_mark + int(starts[0])])
        by_field = {}
        for t in range(len(self.levels)):
            if self.bits[t] < 0 or self.fields[t] < first_field:
                continue
            g = int(self.segments[t]) - 1
            i = int(self.symbols[t]) - 4
            number = int(self.fields[t])
            fmt = self.formats[number]
            q = fmt.data_symbols * g + i
            if q + OUTPUT_DELAY >= self.data_segments * fmt.data_symbols:
                fmt = self.formats[min(number + 1, len(self.formats) - 1)]
            seg_mark = int(i == 0)
            field_mark = int(seg_mark and g == 0)
            by_field.setdefault(number, []).append(
                (fmt.bit << 4) | (field_mark << 3) | (seg_mark << 2) | int(self.bits[t]))
        words = []
        field_starts = {}
        for number in sorted(by_field):
            field_starts[number] = len(words)
            words += by_field[number]
        return words, field_starts
