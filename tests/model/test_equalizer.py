# Equalizer pass and block tests

import unittest

from model.block import Block
from model.equalizer import ChannelEqualizer
from model.streams import Link


def hand_case():
    """Channel state for one pass n = 30 (s = 6) with a few nonzero taps and data."""
    channel = ChannelEqualizer()
    channel.hunting = False
    channel.passes = 30
    channel.step = 0x2040
    channel.ff[:] = 0
    channel.ff[0] = 100
    channel.ff[1] = -300
    channel.ff[49] = 16384
    channel.ff[50] = 1000
    channel.fb[0] = 2000
    channel.fb[1] = -500
    channel.fb[2] = 333
    channel.fb[383] = 77
    # samples by number; taps 0 and 1 see the new pair x[61], x[60]
    for m, value in {59: 50, 58: -7, 12: 96, 11: -20, 10: 64, -35: 10, -36: -10}.items():
        channel.samples[m] = value
    for s, value in {5: 3, 4: -7, 3: 1, -378: -3, -379: 5}.items():
        channel.decisions[s] = value
    channel.es_ff = -300
    channel.es_fb = 200
    return channel


class HandPassTest(unittest.TestCase):
    """One pass worked out by hand.

    ff = (100*40 >> 6) + (-300*100 >> 6) + (16384*96 >> 6) + (1000*-20 >> 6)
       = 62 - 469 + 24576 - 313 = 23856
    fb = (2000*3 >> 1) + (-500*-7 >> 1) + (333*1 >> 1) + (77*-3 >> 1)
       = 3000 + 1750 + 166 - 116 = 4800
    y  = 28656 >> 6 = 447, ds = 2*1 + 1 = 3
    """

    def check_updates(self, channel):
        # c[k] += (-300 * x[59-k] + 2048) >> 12, b[k] += (200 * d[5-k] + 64) >> 7
        coefficients = channel.coefficients()
        self.assertEqual(coefficients[0], 100 - 4)
        self.assertEqual(coefficients[1], -300 + 1)
        self.assertEqual(coefficients[47], -7)
        self.assertEqual(coefficients[48], 1)
        self.assertEqual(coefficients[49], 16384 - 5)
        self.assertEqual(coefficients[50], 1000)
        self.assertEqual(coefficients[94], -1)
        self.assertEqual(coefficients[95], 1)
        self.assertEqual(coefficients[96 + 0], 2000 - 11)
        self.assertEqual(coefficients[96 + 1], -500 + 2)
        self.assertEqual(coefficients[96 + 2], 333)
        self.assertEqual(coefficients[96 + 382], -5)
        self.assertEqual(coefficients[96 + 383], 77 + 8)
        others = [v for k, v in enumerate(coefficients)
                  if k not in (0, 1, 47, 48, 49, 50, 94, 95, 96, 97, 98, 478, 479)]
        self.assertEqual(set(others), {0})

    def test_constant_modulus(self):
        channel = hand_case()
        record = channel.run_pass(100, 40, 0)
        self.assertEqual((record.s, record.y, record.ds), (6, 447, 3))
        # yr = 13, e = (13 * (592 - 169)) >> 7 = 42
        self.assertEqual((record.mode, record.error), ("cma", 42))
        self.assertEqual((channel.es_ff, channel.es_fb), (42, 21))
        self.assertEqual(channel.decisions[6], 3)
        self.assertEqual(channel.metric, 65535)
        self.check_updates(channel)

    def test_training(self):
        channel = hand_case()
        channel.framed = True
        channel.position = (0, 9)
        record = channel.run_pass(100, 40, 0)
        # PN511 symbol 6 is -5
        self.assertEqual(record.position, (0, 10))
        self.assertEqual((record.mode, record.error), ("train", -1087))
        self.assertEqual((channel.es_ff, channel.es_fb), (-1087, -544))
        self.assertEqual(channel.decisions[6], -5)
        self.assertEqual(channel.metric, 65535 - 2047 + 63)
        self.assertIsNone(record.early)
        self.check_updates(channel)

    def test_decision_directed(self):
        channel = hand_case()
        channel.framed = True
        channel.locked = True
        channel.metric = 1000
        channel.position = (1, 99)
        record = channel.run_pass(100, 40, 0)
        self.assertEqual((record.mode, record.error), ("dd", -63))
        self.assertEqual((channel.es_ff, channel.es_fb), (-63, -32))
        self.assertEqual(channel.decisions[6], 3)
        self.assertEqual(channel.metric, 1000 - 31 + 63)
        self.assertTrue(channel.locked)
        self.assertEqual(channel.decoder.phases[96 % 12].metrics, [16, 16, 0, 0])
        self.check_updates(channel)

    def test_frozen(self):
        channel = hand_case()
        channel.ctrl |= 1
        before = channel.coefficients()
        record = channel.run_pass(100, 40, 0)
        self.assertEqual(record.y, 447)
        self.assertEqual((channel.es_ff, channel.es_fb), (0, 0))
        self.assertEqual(channel.coefficients(), before)


class CleanChannelTest(unittest.TestCase):
    def run_link(self, ctrl):
        link = Link(seed=21, lead=5, length=2960)
        stream = link.build()
        channel = ChannelEqualizer()
        channel.ctrl = ctrl
        records = []
        for field_mark, seg_mark, sample in stream.words():
            record = channel.push(sample, seg_mark, field_mark)
            if record is not None:
                records.append(record)
        return stream, channel, records

    def test_decodes_every_symbol(self):
        for ctrl in (0x7, 0x6):
            stream, channel, records = self.run_link(ctrl)
            outputs = [r.output for r in records if r.output is not None]
            data = stream.data_bits_from_field()
            print(f"\n    CTRL {ctrl:#x}: {len(outputs)} decisions", end="")
            self.assertEqual(len(outputs), 1076)
            self.assertEqual([o & 3 for o in outputs], data[:len(outputs)])
            self.assertTrue(channel.framed and channel.locked)

    def test_output_marks(self):
        stream, channel, records = self.run_link(0x7)
        outputs = [r.output for r in records if r.output is not None]
        marked = [(i, o >> 2) for i, o in enumerate(outputs) if o >> 2]
        self.assertEqual(marked, [(0, 3), (832, 1)])
        first = next(r for r in records if r.output is not None)
        self.assertEqual(first.position, (1, 4 + 180))

    def test_framing(self):
        stream, channel, records = self.run_link(0x7)
        framed = [r for r in records if r.position is not None]
        # the field-sync mark is 836 symbols after the first mark
        self.assertEqual(framed[0].n, 836)
        self.assertEqual(framed[0].position, (312, 812))
        self.assertEqual(records[836 + 24].position, (0, 0))

    def test_early_write_ages(self):
        stream, channel, records = self.run_link(0x7)
        ages = {}
        for record in records:
            if record.early is not None:
                ages.setdefault(record.s - record.early[0], []).append(record.position)
        self.assertEqual(set(ages), {12, 16})
        self.assertTrue(all(symbol < 16 for _, symbol in ages[16]))
        dropped = [r.position for r in records
                   if r.position and r.position[0] >= 1 and r.position[1] >= 4 and r.early is None]
        # no early write in the first step of a phase after framing and after the field sync
        fresh = [(312, 812 + k) for k in range(12)]
        self.assertEqual(dropped, fresh + [(1, 4 + k) for k in range(12)])


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        block = Block()
        self.assertEqual(block.read(0x0000), 0x4D444645)
        self.assertEqual(block.read(0x0001), 16)
        self.assertEqual([block.read(0x0010 + k) for k in range(3)], [0x6, 0x1010, 0x06000400])
        self.assertEqual(block.read(0x0013), (65535 << 16) | 0x4)
        self.assertEqual(block.read(0x1000 + 49), 16384)

    def test_coefficient_windows(self):
        block = Block()
        self.assertFalse(block.write(0x1000 + 128 * 2 + 5, 0x1234))
        self.assertEqual(block.read(0x0013 + 4 * 2) >> 3 & 1, 1)
        self.assertEqual(block.read(0x0013 + 4 * 2) >> 3 & 1, 0)
        block.write(0x0010 + 4 * 2, 0x7)
        self.assertTrue(block.write(0x1000 + 128 * 2 + 95, 0xABCD8001))
        self.assertTrue(block.write(0x2000 + 512 * 2 + 383, 0x7FFF))
        self.assertTrue(block.write(0x1000 + 128 * 2 + 96, 0x5555))
        self.assertEqual(block.read(0x1000 + 128 * 2 + 95), 0xFFFF8001)
        self.assertEqual(block.read(0x2000 + 512 * 2 + 383), 0x7FFF)
        self.assertEqual(block.read(0x1000 + 128 * 2 + 96), 0)
        self.assertEqual(block.channels[2].fb[383], 0x7FFF)
        self.assertEqual(block.channels[1].ff[95], 0)


if __name__ == "__main__":
    unittest.main()
