# Trellis encoder and decoder tests

import unittest

import numpy as np

from model.signal import PHASES, Transmitter, data_index
from model.trellis import SURVIVOR_ENTRIES, TrellisDecoder, branch_metrics

TRACEBACK = PHASES * (SURVIVOR_ENTRIES - 1)
BEFORE_FIELD = 24


def decode(levels, segments, symbols, disturb=None):
    """Run the decoder over the data symbols, giving outputs and early decisions."""
    decoder = TrellisDecoder()
    outputs = []
    early = {}
    for t in range(len(levels)):
        q = data_index(segments[t], symbols[t])
        if q is None:
            continue
        y = 128 * int(levels[t])
        if disturb and t in disturb:
            y += disturb[t]
        correction, output = decoder.step(q % PHASES, t, y)
        outputs.append(output)
        if correction is not None:
            early[correction[0]] = correction[1]
    return outputs, early


class RoundTripTest(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(11)
        # start 24 symbols before a field sync, as a channel does when it frames
        transmitter = Transmitter(rng, 312, 812)
        self.levels, self.segments, self.symbols, self.bits = transmitter.run(4000)
        self.data = [int(b) for b in self.bits if b >= 0][BEFORE_FIELD:]

    def test_clean_levels_decode(self):
        outputs, early = decode(self.levels, self.segments, self.symbols)
        # the step of data symbol q gives q - 180, from the field start on
        decoded = outputs[BEFORE_FIELD + TRACEBACK:]
        print(f"\n    {len(decoded)} symbols decoded")
        self.assertEqual(decoded, self.data[:len(decoded)])
        wrong = [t for t, level in early.items() if level != self.levels[t]]
        self.assertEqual(wrong, [])

    def test_x2_needs_precoder_inverse(self):
        # the raw Z2 differs from X2 on about half of the symbols
        outputs, _ = decode(self.levels, self.segments, self.symbols)
        decoded = outputs[BEFORE_FIELD + TRACEBACK:]
        z2 = [int(level > 0) for level, bit in zip(self.levels, self.bits) if bit >= 0]
        z2 = z2[BEFORE_FIELD:]
        x2 = [value >> 1 for value in decoded]
        differ = sum(a != b for a, b in zip(x2, z2))
        self.assertGreater(differ, len(x2) // 4)

    def test_errors_corrected(self):
        # push single symbols across a decision boundary, at least 30 steps apart in a phase
        data_times = [t for t in range(len(self.levels)) if self.bits[t] >= 0]
        disturb = {t: (150 if self.levels[t] < 7 else -150) for t in data_times[400:3000:37]}
        outputs, early = decode(self.levels, self.segments, self.symbols, disturb)
        decoded = outputs[BEFORE_FIELD + TRACEBACK:]
        self.assertEqual(decoded, self.data[:len(decoded)])
        corrected = [t for t in disturb if t in early and early[t] == self.levels[t]]
        print(f"\n    {len(disturb)} slicer errors, {len(corrected)} corrected by early decisions")
        self.assertGreater(len(corrected), len(disturb) // 2)


class BranchMetricTest(unittest.TestCase):
    def test_hand_values(self):
        # y = 447 against subsets with levels (-7, 1), (-5, 3), (-3, 5), (-1, 7)
        metrics, upper = branch_metrics(447)
        self.assertEqual(metrics, [19, 3, 12, 28])
        self.assertEqual(upper, [1, 1, 1, 1])
        metrics, upper = branch_metrics(-700)
        self.assertEqual(metrics, [12, 3, 19, 35])
        self.assertEqual(upper, [0, 0, 0, 0])

    def test_fresh_step(self):
        decoder = TrellisDecoder()
        early, output = decoder.step(0, 100, 447)
        state = decoder.phases[0]
        self.assertIsNone(early)
        self.assertEqual(output, 0)
        self.assertEqual(state.metrics, [16, 16, 0, 0])
        self.assertEqual(state.survivors, [2, 2, 2, 2])
        self.assertTrue(state.valid)
        self.assertEqual(state.last_symbol, 100)


if __name__ == "__main__":
    unittest.main()
