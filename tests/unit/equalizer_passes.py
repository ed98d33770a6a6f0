#!/usr/bin/env python3
"""Equalizer core unit vectors from the reference model."""

import argparse
import dataclasses
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.equalizer import MAIN_TAP, OUTPUT_DELAY, ChannelEqualizer, FF_TAPS, LANE_TAPS  # noqa: E402
from model.signal import REFERENCE  # noqa: E402
from model.streams import Link  # noqa: E402

CHANNELS = 4

# Register events: kind, channel, pass index, index or value
CTRL = 1
STEP = 2
LOCK = 3
COEF_WRITE = 4
COEF_REJECTED = 5
WAIT_FROZEN = 6
FLUSH_POINT = 7
FLUSH = 8
RESET_POINT = 9
CORE_RESET = 10

# CTRL.format of the reference segment, which the links send
REFERENCE_FORMAT = 0x8
CTRL_RESET = 0x6

# Output lag of the block. A model that still lags by 180 gives the same symbols in the reference
# segment, and the block leaves out the last few of each framed run.
BLOCK_OUTPUT_DELAY = 188
RUN_END_DROP = BLOCK_OUTPUT_DELAY - OUTPUT_DELAY

MILD = [
    {-4: 0.06, 6: 0.12, 41: -0.08, 300: 0.06},
    {-3: 0.05, 2: 0.1, 17: 0.07, 120: -0.05},
    {-10: 0.04, 5: -0.08, 12: 0.09, 611: 0.05},
    {-2: 0.08, 9: 0.06, 64: -0.07, 200: 0.04},
]


def step_value(mu_ff, mu_fb):
    return (mu_fb << 8) | mu_ff


def cases(length):
    """Name, lanes, links by channel, register events and the stream after a reset of every case."""
    out = []

    out.append(("single", 16,
                {0: Link(seed=11, echoes=MILD[0], noise=0.12, lead=5, length=length,
                         bursts=((length - 600, length - 520, 0.6),))},
                [(STEP, 0, 0, step_value(0x60, 0x30))], None))

    out.append(("four", 16,
                {chan: Link(seed=20 + chan, echoes=MILD[chan], noise=0.02 + 0.01 * chan,
                            lead=3 + 4 * chan, length=length) for chan in range(CHANNELS)},
                [(STEP, 1, 0, step_value(0x60, 0x30)),
                 (STEP, 2, 0, step_value(0x40, 0x60)),
                 (CTRL, 3, 0, 0x4),
                 (STEP, 3, 0, step_value(0x40, 0x20)),
                 (LOCK, 3, 0, (0x0C00 << 16) | 0x0800),
                 (LOCK, 0, 0, (0x0800 << 16) | 0x0600)], None))

    loaded = [(MAIN_TAP, 15800), (55, (-700) & 0xFFFF), (FF_TAPS + 2, (-1600) & 0xFFFF),
              (FF_TAPS - 1, 3), (FF_TAPS + 16 * LANE_TAPS - 1, (-2) & 0xFFFF), (FF_TAPS + 100, 321)]
    events = [(CTRL, 2, 0, 0x7)]
    events += [(COEF_WRITE, 2, 0, (tap << 16) | value) for tap, value in loaded]
    events += [(CTRL, 2, 0, 0x6),
               (COEF_REJECTED, 1, 400, (10 << 16) | 0x1234),
               (CTRL, 0, 700, 0x7),
               (WAIT_FROZEN, 0, 700, 0),
               (COEF_WRITE, 0, 700, (MAIN_TAP << 16) | 16000),
               (COEF_WRITE, 0, 700, ((FF_TAPS + 5) << 16) | 0x0200),
               (CTRL, 0, 760, 0x6),
               (CTRL, 3, 900, 0x7),
               (STEP, 1, 1200, step_value(0x20, 0x70)),
               (CTRL, 3, 1500, 0x6)]
    out.append(("registers", 16,
                {chan: Link(seed=40 + chan, echoes=MILD[chan], noise=0.03, lead=2 + 3 * chan,
                            length=length) for chan in range(CHANNELS)},
                events, None))

    out.append(("lanes12", 12,
                {chan: Link(seed=60 + chan, echoes=MILD[chan], noise=0.03, lead=7 + chan,
                            length=length) for chan in (0, 2, 3)},
                [(STEP, 2, 0, step_value(0x50, 0x50))], None))

    out.append(("noisy", 16,
                {chan: Link(seed=70 + chan, echoes=MILD[chan], noise=0.15 + 0.02 * chan, lead=6 + chan,
                            length=length, bursts=((length - 500, length - 440, 0.6),))
                 for chan in range(CHANNELS)},
                [(STEP, chan, 0, step_value(0x60, 0x30)) for chan in range(CHANNELS)], None))

    half = length // 2
    for name, kind, post_events in (
            ("flush", "fe", []),
            ("reset", "core", [(STEP, 1, 0, step_value(0x30, 0x30)), (CTRL, 2, 0, 0x2)])):
        out.append((name, 16,
                    {chan: Link(seed=80 + chan, echoes=MILD[chan], noise=0.03, lead=4 + 2 * chan,
                                length=half, field_first=True) for chan in range(CHANNELS)},
                    [(STEP, chan, 0, step_value(0x50, 0x40)) for chan in range(CHANNELS)],
                    (kind,
                     {chan: Link(seed=90 + chan, echoes=MILD[3 - chan], noise=0.03, lead=3 + 5 * chan,
                                 length=length) for chan in range(CHANNELS)},
                     post_events)))
    return out


def pairs_of(words):
    """Sample pairs as the input stage forms them: from the first marked sample on."""
    hunting = True
    pending = None
    for field_mark, seg_mark, sample in words:
        if hunting:
            if not seg_mark:
                continue
            hunting = False
        if pending is None:
            pending = (sample, field_mark, seg_mark)
            continue
        a_sample, a_field, a_seg = pending
        pending = None
        yield a_field, a_seg, a_sample, sample


def apply(channel, kind, value):
    if kind == CTRL:
        channel.ctrl = value & 0xF
    elif kind == STEP:
        channel.step = value & 0xFFFF
    elif kind == LOCK:
        channel.lock = value & 0xFFFFFFFF
    elif kind in (COEF_WRITE, COEF_REJECTED):
        accepted = channel.write_coefficient(value >> 16, value & 0xFFFF)
        assert accepted == (kind == COEF_WRITE), f"write {value:#x} accepted {accepted}"
    elif kind == FLUSH_POINT:
        channel.flush()
    elif kind == RESET_POINT:
        channel.core_reset()


def reference(link):
    return dataclasses.replace(link, formats=(REFERENCE,))


def end_run(outputs, run_start):
    """Leave out the outputs that the block's longer lag keeps at the end of a framed run."""
    if RUN_END_DROP and len(outputs) > run_start:
        del outputs[-RUN_END_DROP:]


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def run_case(name, lanes, links, events, post, folder):
    os.makedirs(folder, exist_ok=True)

    # Select the reference segment from the first pass, in every CTRL write and again after a core reset
    events = [(CTRL, chan, 0, CTRL_RESET) for chan in range(CHANNELS)] + events
    if post is not None and post[0] == "core":
        post = (post[0], post[1], [(CTRL, chan, 0, CTRL_RESET) for chan in range(CHANNELS)] + post[2])
    events = [(kind, chan, at, value | REFERENCE_FORMAT if kind == CTRL else value)
              for kind, chan, at, value in events]

    # Join the streams around the reset, with the events that the bench needs
    streams = {chan: list(pairs_of(reference(links[chan]).build().words())) if chan in links else []
               for chan in range(CHANNELS)}
    if post is not None:
        kind, post_links, post_events = post
        point = FLUSH_POINT if kind == "fe" else RESET_POINT
        for chan in range(CHANNELS):
            events.append((point, chan, len(streams[chan]), 0))
        events.append((FLUSH if kind == "fe" else CORE_RESET, 0, 0, 0))
        for kind_, chan, at, value in post_events:
            if kind_ == CTRL:
                value |= REFERENCE_FORMAT
            events.append((kind_, chan, len(streams[chan]) + at, value))
        for chan in range(CHANNELS):
            if chan in post_links:
                streams[chan] += list(pairs_of(reference(post_links[chan]).build().words()))

    counts = []
    status = []
    for chan in range(CHANNELS):
        channel = ChannelEqualizer(lanes)
        pairs = streams[chan]
        mine = [event for event in events if event[1] == chan]
        passes = []
        outputs = []
        run_start = 0
        trace = []
        for index, (field_mark, seg_mark, a_sample, b_sample) in enumerate(pairs):
            for kind, _, at, value in mine:
                if at == index:
                    if kind in (FLUSH_POINT, RESET_POINT):
                        end_run(outputs, run_start)
                        run_start = len(outputs)
                    apply(channel, kind, value)
            record = channel.run_pass(a_sample, b_sample, field_mark)
            passes.append(f"{record.y & 0xFFF:03x}{record.decision & 0xF:x}")
            if record.output is not None:
                outputs.append(f"{record.output & 0xF:x}")
            trace.append(f"{index} s={record.s} pos={record.position} y={record.y} ds={record.ds} "
                         f"decision={record.decision} mode={record.mode} error={record.error} "
                         f"metric={record.metric} locked={int(record.locked)} early={record.early} "
                         f"es_ff={channel.es_ff} es_fb={channel.es_fb}")
        end_run(outputs, run_start)
        for kind, _, at, value in mine:
            if at >= len(pairs):
                apply(channel, kind, value)
        write_lines(os.path.join(folder, f"pairs_c{chan}.mem"),
                    [f"{(f << 21) | (s << 20) | ((a & 0x3FF) << 10) | (b & 0x3FF):06x}"
                     for f, s, a, b in pairs])
        write_lines(os.path.join(folder, f"passes_c{chan}.mem"), passes)
        write_lines(os.path.join(folder, f"outputs_c{chan}.mem"), outputs)
        write_lines(os.path.join(folder, f"coef_c{chan}.mem"),
                    [f"{value & 0xFFFF:04x}" for value in channel.coefficients()])
        write_lines(os.path.join(folder, f"trace_c{chan}.txt"), trace)
        counts.append((len(pairs), len(outputs)))
        status.append((channel.metric << 2) | (int(channel.locked) << 1) | int(channel.framed))
    write_lines(os.path.join(folder, "counts.mem"),
                [f"{lanes:08x}"] + [f"{p:08x}" for p, _ in counts] + [f"{o:08x}" for _, o in counts])
    write_lines(os.path.join(folder, "status.mem"), [f"{value:05x}" for value in status])
    write_lines(os.path.join(folder, "events.mem"),
                [f"{kind:x}{chan:x}{at:04x}{value & 0xFFFFFFFF:08x}" for kind, chan, at, value in events]
                + ["0" * 14])
    print(f"{name}: lanes {lanes}, pairs {[p for p, _ in counts]}, outputs {[o for _, o in counts]}")


def main():
    parser = argparse.ArgumentParser(description="Write the equalizer unit vectors.")
    parser.add_argument("--out", required=True, help="folder for the case folders")
    parser.add_argument("--length", type=int, default=2960, help="symbols a channel")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()
    for name, lanes, links, events, post in cases(args.length):
        if args.only and name not in args.only:
            continue
        run_case(name, lanes, links, events, post, os.path.join(args.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
