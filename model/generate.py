# Test case generator

import argparse
import os
import sys
import time
from dataclasses import dataclass, field

import numpy as np

from .block import CHANNELS, CTRL_BASE, FB_STRIDE, FB_WINDOW, FF_STRIDE, FF_WINDOW, Block
from .equalizer import FB_LANES, FF_TAPS, LANE_TAPS, MAIN_TAP, OUTPUT_DELAY, UNITY
from .schedule import pass_order, symbol_rate_msps
from .signal import BROADCAST, PHASES, REFERENCE
from .streams import Link

COMMAND = "python3 -m model.generate --out tests/cases"

# A register access during traffic lands some lines after its index, so the
# state that it reads or changes must hold for this many rx lines either side.
LIVE_WINDOW = 1000
STATUS_FRAMED = 0x01
STATUS_FORMAT = 0x10
STATUS_SLIP = 0x20


@dataclass
class Live:
    """Register access during traffic, made as the given symbol of a channel goes out.

    data is None for a read, whose expected value the model gives under mask.
    """

    chan: int
    symbol: int
    index: int
    data: int = None
    mask: int = 0xFFFFFFFF


@dataclass
class Case:
    name: str
    summary: str
    links: dict
    post: dict = None
    reset: str = None
    regs: list = field(default_factory=list)
    rejected: tuple = ()
    order: str = "random"
    seed: int = 0
    checks: list = field(default_factory=list)
    live: list = field(default_factory=list)


# register writes

def ctrl(chan, value):
    return (CTRL_BASE + 4 * chan, value)


def step(chan, mu_ff, mu_fb):
    return (CTRL_BASE + 4 * chan + 1, (mu_fb << 8) | mu_ff)


def lock(chan, lock_threshold, unlock_threshold):
    return (CTRL_BASE + 4 * chan + 2, (unlock_threshold << 16) | lock_threshold)


def live_ctrl(chan, symbol, value):
    return Live(chan, symbol, CTRL_BASE + 4 * chan, data=value)


def live_status(chan, symbol):
    return Live(chan, symbol, CTRL_BASE + 4 * chan + 3, mask=STATUS_SLIP | STATUS_FORMAT | STATUS_FRAMED)


def ff_coefficient(chan, tap, value):
    return (FF_WINDOW + FF_STRIDE * chan + tap, value & 0xFFFFFFFF)


def fb_coefficient(chan, tap, value):
    return (FB_WINDOW + FB_STRIDE * chan + tap - 1, value & 0xFFFFFFFF)


def echo_canceller(echoes):
    """First-order coefficient set against the given echoes, {tap: value}.

    Taps 0 to 95 are feedforward, 96 on feedback taps 1 on. Post-cursor echoes
    on whole symbols go to the feedback filter, the rest to feedforward taps.
    """
    taps = {MAIN_TAP: UNITY}
    for delay, gain in echoes.items():
        if delay == 0:
            continue
        value = -round(gain * UNITY)
        if delay > 0 and delay % 2 == 0:
            taps[FF_TAPS + delay // 2 - 1] = value
        elif 0 <= MAIN_TAP + delay < FF_TAPS:
            taps[MAIN_TAP + delay] = value
    return taps


def load(chan, taps, ctrl_after=0x7):
    """Register writes that freeze a channel, load a coefficient set and set CTRL."""
    writes = [ctrl(chan, 0x7)]
    if MAIN_TAP not in taps:
        writes.append(ff_coefficient(chan, MAIN_TAP, 0))
    for tap, value in sorted(taps.items()):
        if tap < FF_TAPS:
            if tap != MAIN_TAP or value != UNITY:
                writes.append(ff_coefficient(chan, tap, value))
        else:
            writes.append(fb_coefficient(chan, tap - FF_TAPS + 1, value))
    if ctrl_after != 0x7:
        writes.append(ctrl(chan, ctrl_after))
    return writes


# checks of the intended behaviour

def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def expect_status(chan, framed, locked):
    def check(result):
        channel = result.block.channels[chan]
        require((channel.framed, channel.locked) == (framed, locked),
                f"channel {chan} framed {channel.framed} locked {channel.locked}")
        return f"channel {chan} framed {int(framed)} locked {int(locked)}"
    return check


def expect_lock_then_unlock(chan):
    def check(result):
        states = [record.locked for record in result.passes[chan]]
        first = states.index(True)
        require(False in states[first:], f"channel {chan} never unlocked")
        last = len(states) - states[::-1].index(True)
        return f"channel {chan} locked at pass {first}, unlocked at pass {last}"
    return check


def expect_blind_lock(chan):
    def check(result):
        records = result.passes[chan]
        require(not any(record.mode == "train" for record in records),
                f"channel {chan} trained")
        first = next(i for i, record in enumerate(records) if record.mode == "dd")
        return f"channel {chan} blind, decision-directed from pass {first}"
    return check


def expect_last_taps_updated(chan):
    def check(result):
        coefficients = result.block.channels[chan].coefficients()
        last = coefficients[FF_TAPS - 2], coefficients[FF_TAPS - 1], coefficients[-1]
        require(all(last), f"channel {chan} last taps {last}")
        taps = len(coefficients) - FF_TAPS
        return f"channel {chan} c[94] {last[0]} c[95] {last[1]} b[{taps}] {last[2]}"
    return check


def expect_corrections(chan, ages):
    def check(result):
        found = result.corrections(chan)
        for age in ages:
            require(found.get(age, 0) > 0, f"channel {chan} no correction at age {age}: {found}")
        return f"channel {chan} corrections by age {dict(sorted(found.items()))}"
    return check


def expect_segment_sync_history(chan):
    """A correction written across a segment sync, and in the broadcast format a
    dropped one that would have changed a decision of data symbols 816 to 819."""
    def check(result):
        written, dropped = result.segment_sync_changes(chan)
        require(written > 0, f"channel {chan} no correction across a segment sync")
        text = f"channel {chan} {written} corrections across a segment sync"
        if result.streams[chan].formats[-1] == BROADCAST:
            require(dropped > 0, f"channel {chan} no dropped early decision differs from its slicer decision")
            text += f", {dropped} dropped ones that differ from the slicer decision"
        return text
    return check


def matching_prefix(got, want):
    return next((k for k, (out, sent) in enumerate(zip(got, want)) if out != sent), min(len(got), len(want)))


def expect_transmitted_order(chan):
    """Every output is the transmitted data symbol with its marks and format, in order."""
    def check(result):
        stream = result.streams[chan]
        want, _ = stream.data_words()
        got = result.segments[-1][1][chan]
        require(0 < len(got) <= len(want), f"channel {chan} {len(got)} outputs, {len(want)} sent")
        same = matching_prefix(got, want)
        require(same == len(got), f"channel {chan} output {same} is {got[min(same, len(got) - 1)]:02x}, "
                f"{want[same]:02x} was sent")
        field_marks = sum(out >> 3 & 1 for out in got)
        segment_marks = sum(out >> 2 & 1 for out in got)
        return (f"channel {chan} {len(got)} outputs in transmitted order, {field_marks} field and "
                f"{segment_marks} segment marks")
    return check


def expect_format_change(chan, before, after):
    """dec_format changes once, 188 outputs ahead of the first field mark in the new format."""
    def check(result):
        got = result.segments[-1][1][chan]
        changes = [k for k in range(1, len(got)) if (got[k] ^ got[k - 1]) >> 4]
        marks = [k for k, out in enumerate(got) if out >> 3 & 1]
        require(len(changes) == 1 and changes[0] + OUTPUT_DELAY in marks,
                f"channel {chan} dec_format changes at {changes}, field marks at {marks}")
        require((got[0] >> 4, got[-1] >> 4) == (before.bit, after.bit),
                f"channel {chan} dec_format {got[0] >> 4} then {got[-1] >> 4}")
        return (f"channel {chan} dec_format {before.name} to {after.name} at output {changes[0]}, "
                f"{OUTPUT_DELAY} ahead of the field mark")
    return check


def expect_slips(chan, count, fmt, kept=0, loose=0):
    """The channel slips count times, outputs nothing from its last slip to data
    symbol 0 of the next field, and from there the transmitted data in fmt. kept
    outputs before the first slip are the transmitted data. The first loose
    outputs after the slip may differ in their data, while the equalizer
    recovers from training in the wrong places or the decoder from steps on
    symbols that were not data."""
    def check(result):
        stream = result.streams[chan]
        records = result.passes[chan]
        slips = [k for k, record in enumerate(records) if record.slipped]
        require(len(slips) == count, f"channel {chan} slips at passes {slips}")
        require(records[slips[-1]].fmt == fmt, f"channel {chan} frames in {records[slips[-1]].fmt.name}")
        before = [record.output for record in records[:slips[0]] if record.output is not None]
        sent, _ = stream.data_words()
        same = matching_prefix(before, sent)
        require(same >= kept, f"channel {chan} only {same} outputs in transmitted order before the slip")
        after = [record for record in records[slips[-1]:] if record.output is not None]
        require(after and after[0].position == (1, 4 + OUTPUT_DELAY),
                f"channel {chan} resumes at {after[0].position if after else None}")
        got = [record.output for record in after]
        want, _ = stream.data_words(int(stream.fields[stream.first_mark + after[0].s]))
        require(OUTPUT_DELAY < len(got) <= len(want), f"channel {chan} {len(got)} outputs after the slip")
        differ = 0
        for position, (out, word) in enumerate(zip(got, want)):
            mask = ~3 if position < loose else ~0
            require((out ^ word) & mask == 0, f"channel {chan} output {position} after the slip is {out:02x}, "
                    f"{word:02x} was sent")
            differ += out != word
        return (f"channel {chan} slips at passes {slips}, {same} outputs in order before, "
                f"{len(got)} from the next field in {fmt.name}, {differ} of the first {loose} differ in data")
    return check


def expect_encoder_orders(chan):
    """Every step decodes in the phase of the transmitter's encoder, and the data
    segments start at encoders 0, 4 and 8."""
    def check(result):
        stream = result.streams[chan]
        firsts = set()
        for record in result.passes[chan]:
            if record.phase is None:
                continue
            sent = int(stream.encoders[stream.first_mark + record.s])
            require(record.phase == sent, f"channel {chan} step at {record.position} in phase "
                    f"{record.phase}, encoder {sent}")
            if record.position[1] == 4:
                firsts.add(record.phase)
        require(firsts == {0, 4, 8}, f"channel {chan} segments start at encoders {sorted(firsts)}")
        return f"channel {chan} steps on the encoders of the transmitter, segments start at 0, 4 and 8"
    return check


def expect_formats(chan, before, after):
    def check(result):
        formats = [record.fmt for record in result.passes[chan] if record.position is not None]
        require(formats[0] == before and formats[-1] == after,
                f"channel {chan} decodes {formats[0].name}, then {formats[-1].name}")
        return f"channel {chan} decodes {before.name}, then {after.name}"
    return check


def expect_clamps(chan, names):
    def check(result):
        clamps = result.block.channels[chan].clamps
        for name in names:
            require(clamps.get(name, 0) > 0, f"channel {chan} no saturation of {name}: {clamps}")
        return f"channel {chan} saturations {dict(sorted(clamps.items()))}"
    return check


# cases

def standard_step(chan):
    return [step(chan, 0x60, 0x30)]


def cases(lanes=FB_LANES):
    mild = [
        {-4: 0.06, 6: 0.12, 41: -0.08, 300: 0.06},
        {-3: 0.05, 2: 0.1, 17: 0.07, 120: -0.05},
        {-10: 0.04, 5: -0.08, 12: 0.09, 611: 0.05},
        {-2: 0.08, 9: 0.06, 64: -0.07, 200: 0.04},
    ]
    out = []

    out.append(Case(
        "workload", "All four channels saturated, each with its own multipath and data. "
        "It gives the throughput figure.",
        {chan: Link(seed=100 + chan, echoes=mild[chan], noise=0.03, lead=5 + 3 * chan)
         for chan in range(CHANNELS)},
        regs=[w for chan in (1, 2, 3) for w in standard_step(chan)],
        order="round"))

    training_echoes = [
        {-6: 0.1, -1: 0.05, 6: 0.15, 40: -0.1, 250: 0.08, 700: 0.06},
        {-12: 0.08, 3: 0.1, 10: -0.12, 96: 0.1, 765: 0.05},
        {-20: 0.06, -5: 0.08, 4: 0.14, 33: 0.07, 402: -0.08},
        {-2: 0.12, 8: -0.1, 22: 0.1, 160: 0.09, 599: -0.06},
    ]
    out.append(Case(
        "training", "PN511 training through pre- and post-cursor echoes. Every coefficient "
        "is checked, the last feedforward taps 94 and 95 and the last feedback tap included.",
        {chan: Link(seed=200 + chan, echoes=training_echoes[chan], noise=0.02, lead=4 + 7 * chan)
         for chan in range(CHANNELS)},
        regs=[step(chan, 0x60, 0x60) for chan in range(CHANNELS)],
        checks=[expect_last_taps_updated(chan) for chan in range(CHANNELS)]))

    out.append(Case(
        "training_reference", "As training, in the reference format, which CTRL.format selects "
        "before traffic.",
        {chan: Link(seed=220 + chan, echoes=training_echoes[(chan + 1) % CHANNELS], noise=0.02,
                    lead=9 + 5 * chan, formats=(REFERENCE,))
         for chan in range(CHANNELS)},
        regs=[w for chan in range(CHANNELS) for w in (ctrl(chan, 0xE), step(chan, 0x60, 0x60))],
        checks=[expect_last_taps_updated(chan) for chan in range(CHANNELS)]
               + [expect_formats(chan, REFERENCE, REFERENCE) for chan in range(CHANNELS)]))

    out.append(Case(
        "blind", "Training is disabled. Each channel acquires by constant modulus, locks "
        "and goes decision-directed.",
        {0: Link(seed=300, echoes={6: 0.1, -3: 0.05, 60: -0.06}, noise=0.03, lead=6),
         3: Link(seed=303, echoes={4: -0.12, 31: 0.07, 500: 0.05}, noise=0.03, lead=11)},
        regs=[w for chan in (0, 3) for w in
              (ctrl(chan, 0x4), step(chan, 0x40, 0x20), lock(chan, 0x0800, 0x0C00))],
        checks=[expect_blind_lock(0), expect_blind_lock(3),
                expect_status(0, True, True), expect_status(3, True, True)]))

    out.append(Case(
        "lock_loss", "Each channel locks, then a strong new echo (channel 1) or a noise burst "
        "(channel 2) drives its metric over the unlock threshold.",
        {1: Link(seed=401, echoes={-4: 0.06, 6: 0.1, 90: 0.05}, noise=0.03, lead=9,
                 change_at=2150, change_echoes={-4: 0.06, 6: 0.1, 90: 0.05, 14: 0.6},
                 change_noise=0.03),
         2: Link(seed=402, echoes={-2: 0.05, 10: -0.08, 44: 0.06}, noise=0.03, lead=3,
                 bursts=((2300, 2960, 0.8),))},
        regs=[w for chan in (1, 2) for w in standard_step(chan)],
        checks=[expect_lock_then_unlock(1), expect_lock_then_unlock(2),
                expect_status(1, True, False), expect_status(2, True, False)]))

    history_echoes = [{-4: 0.08, 6: 0.16, 30: -0.1, 180: 0.08}, {-2: 0.1, 4: 0.14, 52: 0.1, 330: -0.07}]
    out.append(Case(
        "history", "Trellis corrections are written back inside segments and across a "
        "segment sync at 12 symbols, and dropped at 24 symbols (data symbols 816 to 819) "
        "and across the field sync. A dropped correction would have changed a decision. "
        "The coefficients show the corrected decisions.",
        {0: Link(seed=500, echoes=history_echoes[0], noise=0.2, lead=7, bursts=((2470, 2530, 0.9),)),
         2: Link(seed=502, echoes=history_echoes[1], noise=0.2, lead=12, bursts=((2468, 2532, 0.9),))},
        regs=[w for chan in (0, 2) for w in standard_step(chan)],
        checks=[expect_corrections(0, (12,)), expect_corrections(2, (12,)),
                expect_segment_sync_history(0), expect_segment_sync_history(2)]))

    out.append(Case(
        "history_reference", "As history, in the reference format, where corrections across a "
        "segment sync are 16 symbols old and written.",
        {0: Link(seed=510, echoes=history_echoes[0], noise=0.2, lead=5, bursts=((2480, 2540, 0.9),),
                 formats=(REFERENCE,)),
         2: Link(seed=512, echoes=history_echoes[1], noise=0.2, lead=10, bursts=((2478, 2542, 0.9),),
                 formats=(REFERENCE,))},
        regs=[w for chan in (0, 2) for w in (ctrl(chan, 0xE), step(chan, 0x60, 0x30))],
        checks=[expect_corrections(0, (12, 16)), expect_corrections(2, (12, 16)),
                expect_segment_sync_history(0), expect_segment_sync_history(2)]))

    out.append(Case(
        "one_channel", "Channel 0 alone at reset register values, with at most one pass every "
        "34 cycles.",
        {0: Link(seed=600, echoes=mild[0], noise=0.03, lead=5)}))

    out.append(Case(
        "two_channels", "Channels 1 and 3 carry traffic while 0 and 2 stay idle.",
        {1: Link(seed=701, echoes=mild[1], noise=0.03, lead=4),
         3: Link(seed=703, echoes=mild[3], noise=0.03, lead=10)},
        regs=[w for chan in (1, 3) for w in standard_step(chan)]))

    frozen_echoes = {-4: 0.1, 10: 0.2, 60: -0.15, 3: 0.05}
    frozen_taps = echo_canceller(frozen_echoes)
    frozen_taps[FF_TAPS - 1] = 3
    frozen_taps[FF_TAPS + LANE_TAPS * lanes - 1] = -2
    weak = {0: 0.4, 8: 0.9}
    echo = {0: 0.5, -3: 0.03, 8: 1.1}
    limit_taps = {MAIN_TAP: 32767, FF_TAPS + 3: -32768}
    out.append(Case(
        "registers", "Channel 2 is frozen on coefficients loaded through the register port. "
        "Channels 0 and 1 are loaded at the coefficient limits and adapt against a weak "
        "main path (0) or an echo of twice its size (1), so that the feedforward and the "
        "feedback coefficients saturate. A write to adapting channel 1 is rejected. "
        "Channel 3 has twice the nominal gain and high step sizes, so that y, the error "
        "and the scaled errors saturate.",
        {0: Link(seed=800, echoes=weak, noise=0.02, lead=8, length=2130, field_first=True),
         1: Link(seed=801, echoes=echo, noise=0.02, lead=5, length=2130, field_first=True),
         2: Link(seed=802, echoes=frozen_echoes, noise=0.03, lead=14),
         3: Link(seed=803, echoes={0: 2.2, 10: 0.9}, noise=0.02, lead=3)},
        regs=([ff_coefficient(1, 10, 0x1234)]
              + load(2, frozen_taps)
              + load(0, limit_taps, ctrl_after=0x6)
              + load(1, limit_taps, ctrl_after=0x6)
              + [step(0, 0x60, 0x30), step(1, 0x50, 0x28), lock(1, 0x0500, 0x0700),
                 step(3, 0xFF, 0x60), lock(3, 0x0300, 0x0400)]),
        rejected=(ff_coefficient(1, 10, 0x1234),),
        checks=[expect_clamps(0, ("c",)), expect_clamps(1, ("b",)),
                expect_clamps(3, ("y", "error", "es_ff", "es_fb")), expect_clamps(2, ())]))

    reset_echoes = [
        {-4: 0.07, 6: 0.12, 50: -0.1},
        {-2: 0.06, 4: 0.1, 22: 0.08, 140: 0.06},
        {-8: 0.05, 8: -0.12, 90: 0.07},
        {-6: 0.08, 2: 0.09, 36: -0.06, 330: 0.05},
    ]
    out.append(Case(
        "reset_fe", "A front-end reset between two streams of frozen channels. Each channel "
        "flushes, pairs from the next mark and frames again.",
        {chan: Link(seed=900 + chan, echoes=reset_echoes[chan], noise=0.03, lead=6 + 2 * chan,
                    length=1340, field_first=True) for chan in range(CHANNELS)},
        post={chan: Link(seed=910 + chan, echoes=reset_echoes[chan], noise=0.03, lead=3 + 4 * chan,
                         length=2120) for chan in range(CHANNELS)},
        reset="fe",
        regs=[w for chan in range(CHANNELS)
              for w in load(chan, echo_canceller(reset_echoes[chan]))]))

    out.append(Case(
        "reset_core", "A core reset between two streams. Registers, coefficients and histories "
        "return to their reset state.",
        {chan: Link(seed=1000 + chan, echoes=reset_echoes[chan], noise=0.03, lead=6 + 2 * chan,
                    length=1340, field_first=True) for chan in range(CHANNELS)},
        post={chan: Link(seed=1010 + chan, echoes=reset_echoes[chan], noise=0.03, lead=3 + 4 * chan,
                         length=2120) for chan in range(CHANNELS)},
        reset="core",
        regs=[w for chan in range(CHANNELS) for w in standard_step(chan)]
             + [ctrl(1, 0x3), lock(2, 0x0200, 0x0300)]))

    short = ("Fields have 3 data segments instead of 312, too long for a testbench run. "
             "The block takes the number of data segments from the marks, and 3 and 312 are "
             "both 0 mod 3, so it sees the encoder order, the marks and the outputs of full fields.")
    field_start = 832 * 5
    out.append(Case(
        "format_change", "Every channel runs through the three segment orders (encoders 0 to "
        "11, 4 to 11 then 0 to 3, 8 to 11 then 0 to 7) and a field sync, and every output is "
        "the transmitted data symbol with its marks and format, in order. CTRL.format is "
        "written with traffic running, a field ahead of the field sync at which the "
        "transmitted format changes: broadcast to reference on "
        "channel 0, reference to broadcast on channel 1. The decoder runs on through the "
        "change, no output is lost, and dec_format changes 188 outputs ahead of the new "
        "field's mark. Channel 2 rewrites its format unchanged, and channel 3 changes it and "
        "back before the mark. STATUS.format is read before and after the write and after "
        "the mark. " + short,
        {0: Link(seed=1200, echoes=mild[0], noise=0.03, lead=6, length=6200,
                 formats=(BROADCAST, BROADCAST, REFERENCE), data_segments=3),
         1: Link(seed=1201, echoes=mild[1], noise=0.03, lead=3, length=6200,
                 formats=(REFERENCE, REFERENCE, BROADCAST), data_segments=3),
         2: Link(seed=1202, echoes=mild[2], noise=0.03, lead=9, length=6200, data_segments=3),
         3: Link(seed=1203, echoes=mild[3], noise=0.03, lead=12, length=6200, data_segments=3)},
        regs=[ctrl(1, 0xE)] + [w for chan in range(CHANNELS) for w in standard_step(chan)],
        live=[live_status(0, 1800), live_ctrl(0, 2000, 0xE), live_status(0, 2300),
              live_status(1, 1800), live_ctrl(1, 2100, 0x6), live_status(1, 2400),
              live_ctrl(2, 2200, 0x6), live_ctrl(3, 2500, 0xE), live_ctrl(3, 3000, 0x6)]
             + [live_status(chan, field_start + 1000) for chan in range(CHANNELS)],
        checks=[check for chan in range(CHANNELS)
                for check in (expect_encoder_orders(chan), expect_transmitted_order(chan))]
               + [expect_format_change(0, BROADCAST, REFERENCE), expect_format_change(1, REFERENCE, BROADCAST),
                  expect_formats(0, BROADCAST, REFERENCE), expect_formats(1, REFERENCE, BROADCAST),
                  expect_formats(2, BROADCAST, BROADCAST), expect_formats(3, BROADCAST, BROADCAST)]))

    out.append(Case(
        "format_slip", "Field-sync marks where the channel expects none. Channel 0 receives "
        "the reference format with CTRL.format at broadcast, and channel 2 the broadcast "
        "format with CTRL.format at reference. Each slips at every mark after the first, "
        "until a write of CTRL.format makes it frame in the transmitted format at its next "
        "mark. The transmitter of channel 1 restarts a field in mid-segment, and that of "
        "channel 3 right after a field-sync segment, so each slips once. After each last slip "
        "the output resumes with data symbol 0 of the next field. STATUS is read after each "
        "slip, again to see the slip bit cleared, and after the writes. " + short,
        {0: Link(seed=1300, echoes=mild[0], noise=0.03, lead=5, length=11500, field_first=True,
                 formats=(REFERENCE,), data_segments=3),
         1: Link(seed=1301, echoes=mild[1], noise=0.03, lead=8, length=5000, data_segments=3,
                 jumps={3000: (3, 400)}),
         2: Link(seed=1302, echoes=mild[2], noise=0.03, lead=3, length=8200, field_first=True,
                 data_segments=3),
         3: Link(seed=1303, echoes=mild[3], noise=0.03, lead=10, length=3100, data_segments=3,
                 jumps={2 * 832: (0, 0)})},
        regs=[ctrl(2, 0xE)] + [w for chan in range(CHANNELS) for w in standard_step(chan)],
        live=[live_status(0, 4300), live_status(0, 5000), live_status(0, 7500), live_ctrl(0, 8000, 0xE),
              live_status(0, 9000), live_status(0, 11000),
              live_status(1, 2400), live_status(1, 4140), live_status(1, 4640),
              live_status(2, 4200), live_ctrl(2, 4600, 0x6), live_status(2, 5600), live_status(2, 7600),
              live_status(3, 1260)],
        checks=[expect_slips(0, 3, REFERENCE, loose=2 * PHASES), expect_slips(1, 1, BROADCAST, kept=1000),
                expect_slips(2, 2, BROADCAST, loose=2 * PHASES), expect_slips(3, 1, BROADCAST, loose=3 * PHASES),
                expect_formats(0, BROADCAST, REFERENCE), expect_formats(2, REFERENCE, BROADCAST)]))
    return out


# case runs

def interleave(streams, order, rng):
    """Bus words (chan, field_mark, seg_mark, sample) of per-channel streams."""
    queues = {chan: stream.words() for chan, stream in streams.items()}
    position = {chan: 0 for chan in queues}
    bus = []
    while True:
        active = [chan for chan in sorted(queues) if position[chan] < len(queues[chan])]
        if not active:
            return bus
        if order == "random":
            active = [active[i] for i in rng.permutation(len(active))]
        for chan in active:
            field_mark, seg_mark, sample = queues[chan][position[chan]]
            position[chan] += 1
            bus.append((chan, field_mark, seg_mark, sample))


class Result:
    def __init__(self, case, lanes=FB_LANES, flush_history="keep"):
        self.case = case
        rng = np.random.default_rng(case.seed)
        self.block = Block(lanes, flush_history)
        for index, data in case.regs:
            accepted = self.block.write(index, data)
            require(accepted == ((index, data) not in case.rejected),
                    f"{case.name}: write {index:#06x} accepted {accepted}")
        self.streams = {chan: link.build() for chan, link in case.links.items()}
        self.bus = interleave(self.streams, case.order, rng)
        require(not (case.live and case.post), f"{case.name}: register accesses during traffic need one stream")
        self.live = self.run_live(self.bus, case.live)
        self.segments = [(self.bus, [list(o) for o in self.block.outputs])]
        self.passes = [list(p) for p in self.block.passes]
        if case.post:
            if case.reset == "fe":
                self.block.fe_reset()
            else:
                self.block.core_reset()
            self.block.outputs = [[] for _ in range(CHANNELS)]
            self.block.passes = [[] for _ in range(CHANNELS)]
            self.post_streams = {chan: link.build() for chan, link in case.post.items()}
            post_bus = interleave(self.post_streams, case.order, rng)
            self.block.run(post_bus)
            self.segments.append((post_bus, [list(o) for o in self.block.outputs]))
            self.passes = [list(p) for p in self.block.passes]

    def run_live(self, bus, accesses):
        """Feed the bus with the accesses made at their lines, and return
        (line, index, data or read value, mask, is write) in line order."""
        if not accesses:
            self.block.run(bus)
            return []
        lines = []
        for access in accesses:
            seen = 0
            for line, word in enumerate(bus):
                if word[0] == access.chan:
                    if seen == 2 * access.symbol:
                        break
                    seen += 1
            else:
                raise RuntimeError(f"{self.case.name}: channel {access.chan} has no symbol {access.symbol}")
            lines.append((line, access))
        lines.sort(key=lambda item: item[0])

        # run, keeping the lines where each channel's framed or format bit changes or it slips
        due = {}
        for line, access in lines:
            due.setdefault(line, []).append(access)
        done = []
        steady = STATUS_FORMAT | STATUS_FRAMED
        last = [self.block.read(CTRL_BASE + 4 * chan + 3, clear=False) & steady for chan in range(CHANNELS)]
        events = [[] for _ in range(CHANNELS)]
        for line, (chan, field_mark, seg_mark, sample) in enumerate(bus):
            for access in due.get(line, ()):
                channel = self.block.channels[access.chan]
                if access.data is None:
                    value = self.block.read(access.index) & access.mask
                    done.append((line, access.index, value, access.mask, False))
                else:
                    require(access.index == CTRL_BASE + 4 * access.chan
                            and (access.data ^ channel.ctrl) & 0x7 == 0,
                            f"{self.case.name}: a write during traffic may change CTRL.format only")
                    self.block.write(access.index, access.data)
                    done.append((line, access.index, access.data, 0xFFFFFFFF, True))
            record = self.block.receive(chan, sample, seg_mark, field_mark)
            if record is not None:
                status = self.block.read(CTRL_BASE + 4 * chan + 3, clear=False) & steady
                changed = (status ^ last[chan]) | (STATUS_SLIP if record.slipped else 0)
                if changed:
                    events[chan].append((line, changed))
                last[chan] = status

        # the state must hold around each access, whenever it lands
        for line, access in lines:
            near = range(max(0, line - LIVE_WINDOW), line + LIVE_WINDOW)
            if access.data is None:
                moved = [at for at, changed in events[access.chan] if at in near and changed & access.mask]
                require(not moved, f"{self.case.name}: STATUS of channel {access.chan} changes at line "
                        f"{moved} near a read at line {line}")
            else:
                marks = [at for at in near if at < len(bus) and bus[at][0] == access.chan and bus[at][1]]
                require(not marks, f"{self.case.name}: field-sync mark at line {marks} near a write at line {line}")
        return done

    def corrections(self, chan):
        """Trellis corrections that changed a decision, by age in symbols."""
        tentative = {}
        ages = {}
        for record in self.passes[chan]:
            tentative[record.s] = record.decision
            if record.early is not None:
                symbol, level = record.early
                if tentative.get(symbol) != level:
                    age = record.s - symbol
                    ages[age] = ages.get(age, 0) + 1
                tentative[symbol] = level
        return ages

    def segment_sync_changes(self, chan):
        """Early decisions across a segment sync that change a decision: those
        written, and those dropped for their age."""
        tentative = {}
        places = {}
        written = 0
        dropped = 0
        for record in self.passes[chan]:
            tentative[record.s] = record.decision
            places[record.s] = record.position
            for early, kept in ((record.early, True), (record.dropped, False)):
                if early is None or record.s - early[0] > 2 * PHASES:
                    continue
                target = places.get(early[0])
                crossing = target is not None and target[0] != record.position[0]
                if crossing and tentative.get(early[0]) != early[1]:
                    if kept:
                        written += 1
                    else:
                        dropped += 1
                if kept:
                    tentative[early[0]] = early[1]
        return written, dropped

    def decode_errors(self, chan):
        streams = self.post_streams if self.case.post else self.streams
        if chan not in streams:
            return 0
        stream = streams[chan]
        sent, _ = stream.data_words()
        outputs = self.segments[-1][1][chan]
        return sum((o & 3) != (w & 3) for o, w in zip(outputs, sent))


# files

def header(case_name):
    return f"// Generated by {COMMAND} (case {case_name}), do not edit\n"


def write_mem(path, case_name, lines):
    with open(path, "w") as handle:
        handle.write(header(case_name))
        for line in lines:
            handle.write(line + "\n")


def bus_lines(bus):
    return [f"{(chan << 12) | (field_mark << 11) | (seg_mark << 10) | (sample & 0x3FF):04x}"
            for chan, field_mark, seg_mark, sample in bus]


def write_case(result, folder):
    case = result.case
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".mem"):
            os.remove(os.path.join(folder, name))
    write_mem(os.path.join(folder, "regs.mem"), case.name,
              [f"{index:04x}{data & 0xFFFFFFFF:08x}" for index, data in case.regs])
    write_mem(os.path.join(folder, "live.mem"), case.name,
              [f"{line:08x}{int(write):x}{index:04x}{mask:08x}{value & 0xFFFFFFFF:08x}"
               for line, index, value, mask, write in result.live])
    suffixes = ["_pre", "_post"] if case.post else [""]
    for suffix, (bus, outputs) in zip(suffixes, result.segments):
        write_mem(os.path.join(folder, f"rx{suffix}.mem"), case.name, bus_lines(bus))
        for chan in range(CHANNELS):
            write_mem(os.path.join(folder, f"expect_c{chan}{suffix}.mem"), case.name,
                      [f"{value:02x}" for value in outputs[chan]])
        write_mem(os.path.join(folder, f"counts{suffix}.mem"), case.name,
                  [f"{len(bus):08x}"] + [f"{len(outputs[chan]):08x}" for chan in range(CHANNELS)])
    for chan in range(CHANNELS):
        write_mem(os.path.join(folder, f"coef_c{chan}.mem"), case.name,
                  [f"{value & 0xFFFF:04x}" for value in result.block.channels[chan].coefficients()])
    write_mem(os.path.join(folder, "status.mem"), case.name,
              [f"{channel.status() & (STATUS_SLIP | STATUS_FORMAT | 0x3):02x}"
               for channel in result.block.channels])


def write_readme(rows, path):
    lines = [
        f".. Generated by {COMMAND}, do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        "Each case below is a folder with the stimulus and the expected results of",
        "one testbench run, in the formats that the testbench reads with",
        "``$readmemh``. The reference model in ``model/`` generates all of them with",
        "the command below, and ``--only NAME`` regenerates a single case.",
        "",
        ".. code-block:: sh",
        "",
        f"   {COMMAND}",
        "",
        "Symbols are counted for each active channel from its first sample on, and",
        "decisions are the expected final decisions of each active channel. For a",
        "case around a reset, the figures before and after the reset are given.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += [
        "",
        "Every case runs in the broadcast format, the reset value of CTRL.format,",
        "unless its description names the reference format. A case in the",
        "reference format writes CTRL.format in ``regs.mem``.",
        "",
        "Files",
        "-----",
        "",
        "A case holds ``regs.mem`` (register writes before traffic), ``live.mem``",
        "(register accesses during traffic), ``rx.mem``, ``expect_c0.mem`` to",
        "``expect_c3.mem``, ``coef_c0.mem`` to ``coef_c3.mem``, ``status.mem`` and",
        "``counts.mem``. A case around a reset has its ``rx``, ``expect`` and",
        "``counts`` files twice, with the suffixes ``_pre`` and ``_post``",
        "(``expect_c0_pre.mem``), and you write its ``regs.mem`` once, before the",
        "first stream. ``coef`` and ``status`` files hold the state after the last",
        "stream.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Line",
        "   * - ``regs.mem``",
        "     - register index (4 hex digits) and write data (8)",
        "   * - ``live.mem``",
        "     - rx line index (8), 1 for a write or 0 for a read (1), register index",
        "       (4), mask (8), write data or expected read data under the mask (8)",
        "   * - ``rx.mem``",
        "     - ``{chan[1:0], field mark, segment mark, sample[9:0]}`` (4)",
        "   * - ``expect_c<k>.mem``",
        "     - ``{dec_format, dec_field_sync, dec_seg_sync, dec_symbol[1:0]}`` (2)",
        "   * - ``coef_c<k>.mem``",
        "     - feedforward taps 0 to 95, then feedback taps 1 on (4)",
        "   * - ``status.mem``",
        "     - STATUS bits 5 (slip), 4 (format), 1 (locked) and 0 (framed) of each",
        "       channel (2)",
        "   * - ``counts.mem``",
        "     - rx lines, then the decisions of each channel (8)",
        "",
        "An access in ``live.mem`` starts once the rx lines before its index have",
        "been offered, and must complete within 500 lines. The model keeps what it",
        f"reads or changes the same for {LIVE_WINDOW} lines either side, and no channel",
        "slips that close to a read of its STATUS. A read clears STATUS.slip, so the",
        "slip bit in ``status.mem`` is the one left after the last read of",
        "``live.mem``. STATUS.format is compared only for a framed channel.",
        "",
        "Only the order of each channel's own decisions is expected. The order",
        "across channels depends on the clocks and is not checked.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def spread(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def summarize(result):
    case = result.case
    symbols = []
    decisions = []
    all_streams = [result.streams] + ([result.post_streams] if case.post else [])
    for streams, (_, outputs) in zip(all_streams, result.segments):
        symbols.append(spread([len(streams[c].levels) for c in streams]))
        decisions.append(spread([len(outputs[c]) for c in streams]))
    active = ", ".join(str(c) for c in sorted(case.links))
    return symbols, decisions, active


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Mammoth-DFE test cases.")
    parser.add_argument("--out", default="tests/cases", help="case folder")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--lanes", type=int, default=FB_LANES, help="feedback lanes L (12 to 16)")
    args = parser.parse_args(argv)

    rows = [("Case", "Channels", "Symbols", "Decisions", "Exercises")]
    for case in cases(args.lanes):
        if args.only and case.name not in args.only:
            continue
        start = time.time()
        result = Result(case, args.lanes)
        print(f"{case.name}: {sum(len(bus) for bus, _ in result.segments)} rx words", flush=True)

        # prove the post stream independent of what the flush left behind
        if case.reset == "fe":
            for variant in ("zero", "random"):
                other = Result(case, args.lanes, variant)
                same = (other.segments[-1][1] == result.segments[-1][1]
                        and [c.coefficients() for c in other.block.channels]
                        == [c.coefficients() for c in result.block.channels]
                        and [c.status() for c in other.block.channels]
                        == [c.status() for c in result.block.channels])
                require(same, f"{case.name}: post stream depends on the history left by the flush")
            print("  post stream independent of the histories left by the flush")

        for check in case.checks:
            print("  " + check(result))
        for chan in sorted(case.post or case.links):
            print(f"  channel {chan}: {len(result.segments[-1][1][chan])} decisions, "
                  f"{result.decode_errors(chan)} differ from the transmitted data, "
                  f"corrections {dict(sorted(result.corrections(chan).items()))}, "
                  f"saturations {dict(sorted(result.block.channels[chan].clamps.items()))}")
        if case.name == "workload":
            rate = symbol_rate_msps(pass_order(result.bus))
            print(f"  estimated saturated rate {rate:.1f} M channel-symbols/s")

        write_case(result, os.path.join(args.out, case.name))
        symbols, decisions, active = summarize(result)
        rows.append((case.name, active, ", then ".join(symbols), ", then ".join(decisions),
                     case.summary))
        print(f"  written in {time.time() - start:.1f} s", flush=True)

    if not args.only:
        write_readme(rows, os.path.join(args.out, "README.rst"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
