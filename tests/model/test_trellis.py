# Trellis encoder and decoder tests

import unittest

import numpy as np

from model.equalizer import OUTPUT_DELAY
from model.signal import BROADCAST, FORMATS, PHASES, REFERENCE, Transmitter, data_position, encoder_of
from model.trellis import (SURVIVOR_ENTRIES, ReorderBuffer, TrellisDecoder, branch_metrics,
                           final_lag)

TRACEBACK = PHASES * (SURVIVOR_ENTRIES - 1)
BEFORE_FIELD = 24


def assert_same(test, got, want):
    # name the first difference, since difflib takes minutes over long lists
    for position, (a, b) in enumerate(zip(got, want)):
        if a != b:
            test.fail(f"entry {position} is {a}, expected {b}")
    test.assertEqual(len(got), len(want))


def decode(sent, disturb=None):
    """Run the decoder over the data symbols, giving outputs and early decisions."""
    decoder = TrellisDecoder()
    outputs = []
    early = {}
    for t in range(len(sent.levels)):
        phase = encoder_of(sent.segments[t], sent.symbols[t])
        if phase is None:
            continue
        y = 128 * int(sent.levels[t])
        if disturb and t in disturb:
            y += disturb[t]
        correction, output = decoder.step(phase, t, y)
        outputs.append(output)
        if correction is not None:
            early[correction[0]] = correction[1]
    return outputs, early


def from_framing(fmt, count, seed=11, data_segments=312):
    """Transmission from 24 symbols before a field sync, as a channel frames."""
    rng = np.random.default_rng(seed)
    start = min(312, data_segments)
    return Transmitter(rng, start, fmt.segment_symbols - BEFORE_FIELD, (fmt,), data_segments).send(count)


class RoundTripTest(unittest.TestCase):
    # inside a reference field every final decision is 180 data symbols back
    def setUp(self):
        self.sent = from_framing(REFERENCE, 4000)
        self.data = [int(b) for b in self.sent.bits if b >= 0][BEFORE_FIELD:]

    def test_clean_levels_decode(self):
        outputs, early = decode(self.sent)
        decoded = outputs[BEFORE_FIELD + TRACEBACK:]
        print(f"\n    {len(decoded)} symbols decoded")
        assert_same(self, decoded, self.data[:len(decoded)])
        wrong = [t for t, level in early.items() if level != self.sent.levels[t]]
        self.assertEqual(wrong, [])

    def test_x2_needs_precoder_inverse(self):
        # the raw Z2 differs from X2 on about half of the symbols
        outputs, _ = decode(self.sent)
        decoded = outputs[BEFORE_FIELD + TRACEBACK:]
        z2 = [int(level > 0) for level, bit in zip(self.sent.levels, self.sent.bits) if bit >= 0]
        z2 = z2[BEFORE_FIELD:]
        x2 = [value >> 1 for value in decoded]
        differ = sum(a != b for a, b in zip(x2, z2))
        self.assertGreater(differ, len(x2) // 4)

    def test_errors_corrected(self):
        # push single symbols across a decision boundary, at least 30 steps apart in a phase
        levels = self.sent.levels
        data_times = [t for t in range(len(levels)) if self.sent.bits[t] >= 0]
        disturb = {t: (150 if levels[t] < 7 else -150) for t in data_times[400:3000:37]}
        outputs, early = decode(self.sent, disturb)
        decoded = outputs[BEFORE_FIELD + TRACEBACK:]
        assert_same(self, decoded, self.data[:len(decoded)])
        corrected = [t for t in disturb if t in early and early[t] == levels[t]]
        print(f"\n    {len(disturb)} slicer errors, {len(corrected)} corrected by early decisions")
        self.assertGreater(len(corrected), len(disturb) // 2)


class FinalDecisionTest(unittest.TestCase):
    """The final decision of a step is for the step 15 steps back in its phase,
    across segment syncs and field syncs, at 176, 180 or 188 data symbols."""

    def test_lag_is_fifteen_steps(self):
        for fmt, lags in ((BROADCAST, {176, 180, 188}), (REFERENCE, {180})):
            sent = from_framing(fmt, 10 * fmt.segment_symbols, data_segments=3)
            field_length = 3 * fmt.data_symbols
            steps = {}
            seen = set()
            for t in range(len(sent.levels)):
                phase = int(sent.encoders[t])
                if phase < 0:
                    continue
                g, i = data_position(sent.segments[t], sent.symbols[t])
                q = fmt.data_symbols * g + i
                steps.setdefault(phase, []).append(q)
                if len(steps[phase]) <= SURVIVOR_ENTRIES - 1:
                    continue
                lag = final_lag(fmt, i)
                seen.add(lag)
                self.assertEqual((q - lag) % field_length, steps[phase][-SURVIVOR_ENTRIES],
                                 f"{fmt.name} step at data symbol {i} of data segment {g}")
            print(f"\n    {fmt.name}: final decisions {sorted(seen)} data symbols back", end="")
            self.assertEqual(seen, lags)

    def test_reorder_buffer_restores_order(self):
        # each step writes its final decision and outputs data symbol q - 188
        for fmt in FORMATS:
            sent = from_framing(fmt, 6 * fmt.segment_symbols, data_segments=3)
            decoder = TrellisDecoder()
            buffer = ReorderBuffer()
            outputs = []
            first_field = False
            for t in range(len(sent.levels)):
                if sent.segments[t] == 0:
                    first_field = True
                phase = int(sent.encoders[t])
                if phase < 0:
                    continue
                g, i = data_position(sent.segments[t], sent.symbols[t])
                q = fmt.data_symbols * g + i
                _, symbol = decoder.step(phase, t, 128 * int(sent.levels[t]))
                leaving = buffer.exchange(q - final_lag(fmt, i), symbol, q - OUTPUT_DELAY)
                if first_field and (outputs or q == OUTPUT_DELAY):
                    outputs.append(leaving)
            data = [int(b) for b in sent.bits if b >= 0][BEFORE_FIELD:]
            print(f"\n    {fmt.name}: {len(outputs)} outputs in transmitted order", end="")
            self.assertGreater(len(outputs), 3 * fmt.data_symbols + PHASES)
            assert_same(self, outputs, data[:len(outputs)])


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
