# Signal format tests

import unittest

import numpy as np

from model.signal import (DATA_SYMBOLS, FIELD_SEGMENTS, PHASES, SEGMENT_SYMBOLS,
                          Transmitter, advance, data_index, known_level, pn511_bits)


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


class InterleavingTest(unittest.TestCase):
    def test_previous_step_of_every_phase(self):
        # walk one field and a bit, and measure the distance back to the same phase
        segment, symbol = FIELD_SEGMENTS - 1, 0
        last = {}
        distances = {}
        for t in range(FIELD_SEGMENTS * SEGMENT_SYMBOLS + 2 * SEGMENT_SYMBOLS):
            q = data_index(segment, symbol)
            if q is not None:
                phase = q % PHASES
                if phase in last:
                    key = ("first" if q < PHASES else
                           "segment start" if q % DATA_SYMBOLS < PHASES else "inside")
                    distances.setdefault(key, set()).add(t - last[phase])
                last[phase] = t
            segment, symbol = advance(segment, symbol)
        print(f"\n    distances to the previous step of a phase: {distances}")
        self.assertEqual(distances["inside"], {12})
        self.assertEqual(distances["segment start"], {16})
        self.assertEqual(distances["first"], {852})

    def test_field_restarts_at_encoder_zero(self):
        self.assertEqual(data_index(1, 4), 0)
        last = data_index(FIELD_SEGMENTS - 1, SEGMENT_SYMBOLS - 1)
        self.assertEqual(last, 312 * 832 - 1)
        self.assertEqual(last % PHASES, PHASES - 1)
        self.assertEqual(data_index(2, 4) % PHASES, 4)

    def test_encoder_per_phase(self):
        # a transmitter level follows from the encoder of its phase alone
        rng = np.random.default_rng(3)
        transmitter = Transmitter(rng, 1, 0)
        states = [(e.y2, e.s1, e.s0) for e in transmitter.encoders]
        levels, segments, symbols, bits = transmitter.run(3 * SEGMENT_SYMBOLS)
        for t in range(len(levels)):
            q = data_index(segments[t], symbols[t])
            if q is None:
                continue
            y2, s1, s0 = states[q % PHASES]
            x2, x1 = int(bits[t]) >> 1, int(bits[t]) & 1
            y2 ^= x2
            self.assertEqual(levels[t], 2 * (4 * y2 + 2 * x1 + s0) - 7)
            states[q % PHASES] = (y2, x1 ^ s0, s1)


if __name__ == "__main__":
    unittest.main()
