# Equalizer pass and block tests

import unittest

import numpy as np

from model.block import Block
from model.equalizer import OUTPUT_DELAY, ChannelEqualizer
from model.signal import BROADCAST, FORMATS, PHASES, REFERENCE
from model.streams import Link


def assert_same(test, got, want):
    # name the first difference, since difflib takes minutes over long lists
    for position, (a, b) in enumerate(zip(got, want)):
        if a != b:
            test.fail(f"entry {position} is {a}, expected {b}")
    test.assertEqual(len(got), len(want))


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


def run_channel(link, ctrl, writes=None):
    """Push a link's words through one channel, with CTRL writes {symbol: value}.

    STATUS is kept as it was before each write, and a value of None only reads it.
    """
    stream = link.build()
    channel = ChannelEqualizer()
    channel.ctrl = ctrl
    records = []
    status = {}
    for number, (field_mark, seg_mark, sample) in enumerate(stream.words()):
        if number % 2 == 0 and writes and number // 2 in writes:
            status[number // 2] = channel.status()
            if writes[number // 2] is not None:
                channel.ctrl = writes[number // 2]
        record = channel.push(sample, seg_mark, field_mark)
        if record is not None:
            records.append(record)
    return stream, channel, records, status


def outputs_of(records):
    return [r.output for r in records if r.output is not None]


class CleanChannelTest(unittest.TestCase):
    # figures of a stream whose first mark is 2 segments before the first data
    def run_link(self, fmt, ctrl):
        return run_channel(Link(seed=21, lead=5, length=2960, formats=(fmt,)), ctrl | (fmt.bit << 3))

    def test_decodes_every_symbol(self):
        for fmt, count in ((BROADCAST, 1076), (REFERENCE, 1068)):
            for ctrl in (0x7, 0x6):
                stream, channel, records, _ = self.run_link(fmt, ctrl)
                outputs = outputs_of(records)
                data = stream.data_bits_from_field()
                print(f"\n    {fmt.name}, CTRL {ctrl:#x}: {len(outputs)} decisions", end="")
                self.assertEqual(len(outputs), count)
                assert_same(self, [o & 3 for o in outputs], data[:len(outputs)])
                self.assertTrue(channel.framed and channel.locked)
                self.assertEqual(channel.status() >> 4 & 1, fmt.bit)

    def test_output_marks(self):
        for fmt in FORMATS:
            stream, channel, records, _ = self.run_link(fmt, 0x7)
            outputs = outputs_of(records)
            marked = [(i, o >> 2 & 3) for i, o in enumerate(outputs) if o >> 2 & 3]
            self.assertEqual(marked, [(0, 3), (fmt.data_symbols, 1)])
            first = next(r for r in records if r.output is not None)
            self.assertEqual(first.position, (1, 4 + 188))

    def test_framing(self):
        for fmt, symbol in ((BROADCAST, 808), (REFERENCE, 812)):
            stream, channel, records, _ = self.run_link(fmt, 0x7)
            framed = [r for r in records if r.position is not None]
            self.assertEqual(framed[0].n, fmt.segment_symbols)
            self.assertEqual(framed[0].position, (312, symbol))
            self.assertEqual(records[fmt.segment_symbols + 24].position, (0, 0))


class EarlyDecisionTest(unittest.TestCase):
    """Early decisions are written when the previous step of the phase is less
    than 24 symbols old: 12 inside a segment, 12 or 16 across a segment sync.
    At 24 (broadcast, data symbols 816 to 819) and across a field sync they are
    dropped, and the history keeps the slicer decision."""

    def run_format(self, fmt):
        link = Link(seed=31, noise=0.25, lead=7, length=5200, formats=(fmt,), data_segments=3)
        stream, channel, records, _ = run_channel(link, 0x7 | (fmt.bit << 3))
        positions = {r.s: r.position for r in records}
        written = {}
        dropped = {}
        for record in records:
            for early, kind in ((record.early, written), (record.dropped, dropped)):
                if early is not None:
                    age = record.s - early[0]
                    kind.setdefault(min(age, 800), set()).add(positions[early[0]][1] - 4)
        return channel, records, written, dropped

    def test_broadcast(self):
        channel, records, written, dropped = self.run_format(BROADCAST)
        print(f"\n    broadcast: written at {sorted(written)}, dropped at {sorted(dropped)}", end="")
        self.assertEqual(set(written), {12})
        self.assertEqual(set(dropped), {24, 800})
        self.assertEqual(dropped[24], {816, 817, 818, 819})
        self.assertEqual(written[12] & {816, 817, 818, 819}, set())
        self.assertTrue({820, 827} <= written[12])

        # the history still holds the slicer decisions of data symbols 816 to 819
        kept = [r for r in records if r.position and r.position[0] > 0 and 820 <= r.position[1] <= 823]
        self.assertGreater(len(kept), 8)
        for record in kept:
            self.assertEqual(channel.decisions[record.s], record.ds)

    def test_reference(self):
        channel, records, written, dropped = self.run_format(REFERENCE)
        print(f"\n    reference: written at {sorted(written)}, dropped at {sorted(dropped)}", end="")
        self.assertEqual(set(written), {12, 16})
        self.assertEqual(written[16], set(range(820, 832)))
        self.assertEqual(set(dropped), {800})

    def test_first_step_after_framing(self):
        for fmt in FORMATS:
            channel, records, written, dropped = self.run_format(fmt)
            steps = [r for r in records if r.phase is not None]
            self.assertTrue(all(r.early is None and r.dropped is None for r in steps[:PHASES]))
            self.assertTrue(all(r.early is not None for r in steps[PHASES:2 * PHASES]))


class OutputOrderTest(unittest.TestCase):
    """Every final decision and mark leaves in transmitted order, across a
    segment sync and a field sync, in both formats."""

    def test_transmitted_order(self):
        for fmt in FORMATS:
            link = Link(seed=41, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=6200,
                        formats=(fmt,), data_segments=3)
            stream, channel, records, _ = run_channel(link, 0x6 | (fmt.bit << 3))
            outputs = outputs_of(records)
            sent, field_starts = stream.data_words()
            marks = [i for i, o in enumerate(outputs) if o >> 2 & 3]
            print(f"\n    {fmt.name}: {len(outputs)} outputs, marks at {marks}", end="")
            assert_same(self, outputs, sent[:len(outputs)])
            self.assertEqual(marks, [fmt.data_symbols * k for k in range(5)])
            self.assertEqual([i for i, o in enumerate(outputs) if o >> 3 & 1], [0, 3 * fmt.data_symbols])
            self.assertEqual(sorted(field_starts.values())[:2], [0, 3 * fmt.data_symbols])


def changes_of(outputs):
    """Output indices where dec_format differs from the output before."""
    return [i for i in range(1, len(outputs)) if (outputs[i] ^ outputs[i - 1]) >> 4]


class FormatChangeTest(unittest.TestCase):
    """A write of CTRL.format is read at the next field-sync mark and applies
    from that field-sync segment on, with no symbol lost."""

    def run_change(self, formats, before, writes, length=7000):
        link = Link(seed=51, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=length,
                    formats=formats, data_segments=3)
        return run_channel(link, 0x6 | (before.bit << 3), writes)

    def test_change_without_loss(self):
        for old, new in ((BROADCAST, REFERENCE), (REFERENCE, BROADCAST)):
            stream, channel, records, status = self.run_change((old, old, new), old,
                                                               {2000: 0x6 | (new.bit << 3), 2600: None})
            outputs = outputs_of(records)
            sent, field_starts = stream.data_words()
            boundary = 3 * old.data_symbols
            print(f"\n    {old.name} to {new.name}: {len(outputs)} outputs, format changes at "
                  f"{changes_of(outputs)}", end="")

            # every decision and mark in order, none lost
            assert_same(self, outputs, sent[:len(outputs)])
            self.assertGreater(len(outputs), boundary + new.data_symbols + PHASES)
            self.assertEqual(field_starts[2], boundary)
            self.assertEqual([i for i, o in enumerate(outputs) if o >> 3 & 1], [0, boundary])
            self.assertEqual([i - boundary for i, o in enumerate(outputs) if o >> 2 & 1 and i >= boundary][:2],
                             [0, new.data_symbols])

            # dec_format follows the format in use, 188 outputs ahead of the field mark
            self.assertEqual(changes_of(outputs), [boundary - OUTPUT_DELAY])
            self.assertEqual(outputs[0] >> 4, old.bit)
            self.assertEqual(outputs[-1] >> 4, new.bit)

            # the mark's pass keeps the old format, which changes at the field-sync segment
            framed = [r for r in records if r.position is not None]
            switch = next(k for k, r in enumerate(framed) if r.fmt == new)
            self.assertEqual(framed[switch].position, (0, 0))
            self.assertEqual(framed[switch - 24].position, (312, old.segment_symbols - 24))
            self.assertEqual(framed[switch - 1].fmt, old)
            self.assertFalse(any(r.slipped for r in records))

            # STATUS.format changes at the field-sync segment, not at the write
            self.assertEqual(status[2000] >> 4 & 3, old.bit)
            self.assertEqual(status[2600] >> 4 & 3, old.bit)
            self.assertEqual(channel.status() >> 4 & 3, new.bit)

    def test_write_back_before_the_mark(self):
        for writes in ({2000: 0xE, 2600: 0x6}, {2000: 0x6}):
            stream, channel, records, _ = self.run_change((BROADCAST,), BROADCAST, writes, 6200)
            outputs = outputs_of(records)
            sent, _ = stream.data_words()
            assert_same(self, outputs, sent[:len(outputs)])
            self.assertGreater(len(outputs), 3 * BROADCAST.data_symbols + 2 * PHASES)
            self.assertEqual(changes_of(outputs), [])
            self.assertEqual(channel.status() >> 4 & 3, 0)


class FinalLagTest(unittest.TestCase):
    """Across a field sync the final decision is 176 or 188 back after a broadcast
    data segment and 180 back after a reference one, whatever the new format."""

    def test_lag_after_format_changes(self):
        formats = (REFERENCE, REFERENCE, BROADCAST, REFERENCE, REFERENCE, BROADCAST, BROADCAST)
        link = Link(seed=53, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=20500,
                    formats=formats, data_segments=3)
        starts = [int(t) for t in np.nonzero(link.build().field_sync)[0]]
        writes = {starts[k - 1] + 1500: 0x6 | (formats[k + 1].bit << 3) for k in range(1, len(formats) - 1)}
        stream, channel, records, _ = run_channel(link, 0x6 | (REFERENCE.bit << 3), writes)
        outputs = outputs_of(records)
        sent, field_starts = stream.data_words()
        first_lags = {}
        for record in records:
            if record.phase is not None and record.position == (1, 4 + 11):
                before = stream.formats[int(stream.fields[stream.first_mark + record.s]) - 1]
                first_lags.setdefault((before.name, record.fmt.name), True)
        print(f"\n    {len(outputs)} outputs over {len(field_starts)} fields, crossings {sorted(first_lags)}",
              end="")
        self.assertEqual(len(first_lags), 4)
        assert_same(self, outputs, sent[:len(outputs)])
        self.assertGreater(len(outputs), field_starts[6] + 2 * OUTPUT_DELAY)
        self.assertEqual(len(changes_of(outputs)), 3)


class SlipTest(unittest.TestCase):
    """A field-sync mark away from symbol L - 24 of a data segment frames the
    channel afresh in CTRL.format and sets STATUS.slip."""

    def run_slips(self, link, ctrl, writes=None):
        stream, channel, records, status = run_channel(link, ctrl, writes)
        slips = [r.n for r in records if r.slipped]
        marks = [r.n for r in records if stream.field_sync[stream.first_mark + r.n]]
        return stream, channel, records, status, slips, marks

    def check_restart(self, stream, records, slip, loose=0):
        """No output from the slip to data symbol 0 of the next field, then the sent data.

        The first loose outputs may differ in their data, where the decoder's
        first steps ran on symbols that were not data.
        """
        outputs = outputs_of(records[slip:])
        before = outputs_of(records[:slip])
        restart = next(r for r in records[slip:] if r.output is not None)
        self.assertEqual(restart.position, (1, 4 + OUTPUT_DELAY))
        self.assertEqual(outputs[0] >> 2 & 3, 3)
        number = int(stream.fields[stream.first_mark + restart.s])
        sent, _ = stream.data_words(number)
        assert_same(self, [o & ~3 for o in outputs[:loose]], [w & ~3 for w in sent[:loose]])
        assert_same(self, outputs[loose:], sent[loose:len(outputs)])
        self.assertGreater(len(outputs), OUTPUT_DELAY)
        return before, outputs

    def test_signal_in_the_other_format(self):
        for sent_fmt, ctrl_fmt in ((REFERENCE, BROADCAST), (BROADCAST, REFERENCE)):
            link = Link(seed=55, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=12200,
                        formats=(sent_fmt,), data_segments=3)
            field_length = 4 * sent_fmt.segment_symbols
            late = 3 * field_length + 1700
            stream, channel, records, status, slips, marks = self.run_slips(
                link, 0x6 | (ctrl_fmt.bit << 3),
                {2 * field_length + 1400: 0x6 | (sent_fmt.bit << 3), late: None})
            print(f"\n    {sent_fmt.name} sent, {ctrl_fmt.name} set: marks at {marks}, slips at {slips}",
                  end="")

            # every mark after the first slips, the one after the write into the sent format
            self.assertEqual(len(marks), 4)
            self.assertEqual(slips, marks[1:])
            self.assertEqual([records[n].fmt for n in slips], [ctrl_fmt, ctrl_fmt, sent_fmt])
            self.assertEqual(records[slips[-1]].position, (312, sent_fmt.segment_symbols - 24))
            self.assertEqual(status[late] >> 4 & 3, 2 | sent_fmt.bit)

            # the decoder restarts at each slip, and after the last one decodes the signal
            for n in slips:
                self.assertIsNone(records[n].output)
                gap = [r for r in records[n:] if r.output is not None][0]
                self.assertEqual(gap.position, (1, 4 + OUTPUT_DELAY))
            _, outputs = self.check_restart(stream, records, slips[-1])
            self.assertEqual({o >> 4 for o in outputs}, {sent_fmt.bit})

    def test_field_restarted_mid_segment(self):
        link = Link(seed=57, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=9000,
                    data_segments=3, jumps={3000: (3, 400)})
        stream, channel, records, status, slips, marks = self.run_slips(link, 0x6, {2900: None, 4000: None})
        print(f"\n    marks at {marks}, slips at {slips}", end="")
        self.assertEqual(len(slips), 1)
        self.assertEqual(slips[0], next(n for n in marks if n > 3000))
        self.assertEqual(status[2900] >> 4 & 3, 0)
        self.assertEqual(status[4000] >> 4 & 3, 2)

        # the output runs in order up to the jump, stops at the slip and resumes a field later
        before, _ = self.check_restart(stream, records, slips[0])
        sent, _ = stream.data_words()
        jump = stream.first_mark + 3000
        ahead = int(np.count_nonzero(stream.bits[stream.first_mark + 2 * 832:jump] >= 0))
        kept = next(k for k, (a, b) in enumerate(zip(before, sent)) if a != b)
        print(f", {kept} of the {ahead} data symbols before the jump output", end="")
        self.assertGreater(kept, ahead - OUTPUT_DELAY)
        self.assertTrue(channel.framed and channel.locked)

    def test_mark_in_the_field_sync_segment(self):
        # a field restarted one segment after its mark leaves no data segment
        link = Link(seed=59, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=8000,
                    data_segments=3, jumps={832 + 4 * 832 + 832: (0, 0)})
        stream, channel, records, status, slips, marks = self.run_slips(link, 0x6)
        print(f"\n    marks at {marks}, slips at {slips}", end="")
        self.assertEqual(slips, [marks[2]])
        self.assertEqual(marks[2] - marks[1], BROADCAST.segment_symbols)
        self.check_restart(stream, records, slips[0], PHASES)

    def test_shorter_field_is_no_slip(self):
        # a field of 3 data segments among fields of 6 is taken from the marks
        link = Link(seed=61, echoes={-3: 0.05, 6: 0.1}, noise=0.03, lead=6, length=12000,
                    data_segments=6, jumps={832 + 4 * 832: (0, 0)})
        stream, channel, records, status, slips, marks = self.run_slips(link, 0x6)
        outputs = outputs_of(records)
        sent, _ = stream.data_words()
        print(f"\n    marks at {marks}, {len(outputs)} outputs", end="")
        self.assertEqual(slips, [])
        self.assertEqual(len(marks), 3)
        self.assertEqual(marks[2] - marks[1], 7 * BROADCAST.segment_symbols)
        self.assertEqual(marks[1] - marks[0], 4 * BROADCAST.segment_symbols)
        assert_same(self, outputs, sent[:len(outputs)])
        self.assertGreater(len(outputs), 9 * BROADCAST.data_symbols)

    def test_status_slip_until_read(self):
        link = Link(seed=63, lead=6, length=9000, formats=(REFERENCE,), data_segments=3)
        stream = link.build()
        block = Block()
        reads = []
        for number, (field_mark, seg_mark, sample) in enumerate(stream.words()):
            if number in (3000, 9000, 9010, 9020, 16000):
                reads.append(block.read(0x0013 + 4 * 2, clear=number != 9000) >> 4 & 3)
            record = block.receive(2, sample, seg_mark, field_mark)
            if record is not None and record.slipped:
                reads.append("slip")
        print(f"\n    {reads}", end="")
        self.assertEqual(reads, [0, "slip", 2, 2, 0, "slip", 2])
        block.channels[2].slip = True
        block.core_reset()
        self.assertEqual(block.read(0x0013 + 4 * 2) >> 5 & 1, 0)


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        block = Block()
        self.assertEqual(block.read(0x0000), 0x4D444645)
        self.assertEqual(block.read(0x0001), 16)
        self.assertEqual([block.read(0x0010 + k) for k in range(3)], [0x6, 0x1010, 0x06000400])
        self.assertEqual(block.read(0x0013), (65535 << 16) | 0x4)
        self.assertEqual(block.read(0x1000 + 49), 16384)

    def test_format_bit(self):
        block = Block()
        block.write(0x0010 + 4 * 3, 0xFFFFFFFF)
        self.assertEqual(block.read(0x0010 + 4 * 3), 0xF)
        self.assertEqual(block.channels[3].ctrl & 8, 8)
        self.assertEqual(block.read(0x0013 + 4 * 3) >> 4 & 1, 0)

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
