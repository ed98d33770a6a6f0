# Signal format tests

import unittest

import numpy as np

from model.signal import (BROADCAST, DATA_SEGMENTS, FORMATS, PHASES, REFERENCE, Transmitter,
                          data_index, encoder_of, known_level, pn511_bits)

ORDERS = (
    list(range(12)),
    list(range(4, 12)) + list(range(4)),
    list(range(8, 12)) + list(range(8)),
)


def send(fmt, segments, data_segments=DATA_SEGMENTS, first=DATA_SEGMENTS, seed=3):
    """Transmission from the segment sync of data segment first - 1 on."""
    transmitter = Transmitter(np.random.default_rng(seed), min(first, data_segments), 0, (fmt,),
                              data_segments)
    return transmitter.send(segments * fmt.segment_symbols)


def previous_steps(sent):
    """(symbol periods back, previous data symbol i, this data symbol i, crossing) of
    every data symbol whose encoder was used before."""
    last = {}
    steps = []
    for t in range(len(sent.levels)):
        encoder = int(sent.encoders[t])
        if encoder < 0:
            continue
        place = (int(sent.segments[t]), int(sent.symbols[t]) - 4)
        if encoder in last:
            before, where = last[encoder]
            crossing = ("inside" if where[0] == place[0] else
                        "field sync" if place[0] == 1 else "segment sync")
            steps.append((t - before, where[1], place[1], crossing))
        last[encoder] = (t, place)
    return steps


class Pn511Test(unittest.TestCase):
    def test_first_bits(self):
        # worked by hand from the preload 010000000
        self.assertEqual(pn511_bits(11), [0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1])

    def test_period(self):
        bits = pn511_bits(2 * 511)
        self.assertEqual(bits[:511], bits[511:])
        self.assertEqual(sum(bits[:511]), 256)
        shorter = [k for k in range(1, 511) if bits[k:k + 511] == bits[:511]]
        self.assertEqual(shorter, [])

    def test_known_levels(self):
        self.assertEqual([known_level(5, k) for k in range(4)], [5, -5, -5, 5])
        self.assertEqual(known_level(0, 4), -5)
        self.assertEqual(known_level(0, 5), 5)
        self.assertIsNone(known_level(0, 515))
        self.assertIsNone(known_level(1, 4))


class EncoderOrderTest(unittest.TestCase):
    def test_segment_orders(self):
        # fields of 3 data segments run through every order and restart at encoder 0
        for fmt in FORMATS:
            sent = send(fmt, 10, data_segments=3, first=3)
            firsts = []
            for t in range(len(sent.levels)):
                if sent.symbols[t] == 4 and sent.segments[t] > 0:
                    firsts.append((int(sent.segments[t]) - 1,
                                   [int(e) for e in sent.encoders[t:t + 12]]))
            print(f"\n    {fmt.name}: data segments start with encoders "
                  f"{[order[0] for _, order in firsts]}", end="")
            self.assertEqual([g for g, _ in firsts], [2, 0, 1, 2, 0, 1, 2])
            for g, order in firsts:
                self.assertEqual(order, ORDERS[g % 3], f"{fmt.name} data segment {g}")

    def test_full_field_restarts_at_encoder_zero(self):
        # the last data segment of a full field, then the first of the next
        for fmt, last_twelve in ((BROADCAST, ORDERS[2]), (REFERENCE, ORDERS[0])):
            sent = send(fmt, 3)
            encoders = [int(e) for e in sent.encoders if e >= 0]
            self.assertEqual(len(encoders), 2 * fmt.data_symbols)
            self.assertEqual(encoders[:12], ORDERS[2])
            self.assertEqual(encoders[fmt.data_symbols - 12:fmt.data_symbols], last_twelve)
            self.assertEqual(encoders[fmt.data_symbols:fmt.data_symbols + 12], ORDERS[0])
            self.assertEqual(data_index(DATA_SEGMENTS, fmt.segment_symbols - 1, fmt),
                             DATA_SEGMENTS * fmt.data_symbols - 1)

    def test_encoder_per_symbol(self):
        # a transmitter level follows from the encoder of its symbol alone
        for fmt in FORMATS:
            rng = np.random.default_rng(3)
            transmitter = Transmitter(rng, 1, 0, (fmt,), 3)
            states = [(e.y2, e.s1, e.s0) for e in transmitter.encoders]
            sent = transmitter.send(5 * fmt.segment_symbols)
            for t in range(len(sent.levels)):
                encoder = int(sent.encoders[t])
                if encoder < 0:
                    continue
                self.assertEqual(encoder, encoder_of(sent.segments[t], sent.symbols[t]))
                y2, s1, s0 = states[encoder]
                x2, x1 = int(sent.bits[t]) >> 1, int(sent.bits[t]) & 1
                y2 ^= x2
                self.assertEqual(sent.levels[t], 2 * (4 * y2 + 2 * x1 + s0) - 7)
                states[encoder] = (y2, x1 ^ s0, s1)


class PreviousStepTest(unittest.TestCase):
    def distances(self, fmt):
        by_crossing = {}
        for distance, before, after, crossing in previous_steps(send(fmt, 6, data_segments=3, first=3)):
            by_crossing.setdefault(crossing, set()).add((distance, before, after))
        return by_crossing

    def test_broadcast(self):
        found = self.distances(BROADCAST)
        print(f"\n    broadcast: {sorted({d for d, _, _ in found['segment sync']})} periods "
              "across a segment sync", end="")
        self.assertEqual({d for d, _, _ in found["inside"]}, {12})
        wanted = {(12, 816 + k, k - 4) for k in range(4, 12)} | {(24, 816 + k, k + 8) for k in range(4)}
        self.assertEqual(found["segment sync"], wanted)
        self.assertTrue(all(d > 800 for d, _, _ in found["field sync"]))

    def test_reference(self):
        found = self.distances(REFERENCE)
        self.assertEqual({d for d, _, _ in found["inside"]}, {12})
        self.assertEqual(found["segment sync"], {(16, 820 + k, k) for k in range(12)})
        self.assertTrue(all(d > 800 for d, _, _ in found["field sync"]))

    def test_figures_of_the_formats(self):
        self.assertEqual((BROADCAST.segment_symbols, BROADCAST.data_symbols, BROADCAST.bit), (832, 828, 0))
        self.assertEqual((REFERENCE.segment_symbols, REFERENCE.data_symbols, REFERENCE.bit), (836, 832, 1))
        for fmt in FORMATS:
            self.assertEqual(DATA_SEGMENTS * fmt.data_symbols % PHASES, 0)


if __name__ == "__main__":
    unittest.main()
