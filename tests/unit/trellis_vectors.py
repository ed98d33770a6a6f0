#!/usr/bin/env python3
"""Trellis decoder unit vectors from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.signal import PHASES, TrellisEncoder  # noqa: E402
from model.trellis import TrellisDecoder  # noqa: E402

CHANNELS = 4
SYMBOL_MODULUS = 2048
MIN_GAP = 24
MAX_GAP = 127

# Segment length of each format, and the numbers that follow from it
SEGMENT_SYMBOLS = {"broadcast": 832, "reference": 836}
SYNC_SYMBOLS = 4
FIELD_SEGMENTS = 313
CURSOR_DELAY = 24
OUTPUT_DELAY = 188
FINAL_STEPS = 15
CROSSING_END = 180
ENTRIES = 12


def saturate(value, bits=12):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def framing_position(form):
    return FIELD_SEGMENTS - 1, SEGMENT_SYMBOLS[form] - CURSOR_DELAY


def advance(form, segment, symbol):
    symbol += 1
    if symbol == SEGMENT_SYMBOLS[form]:
        symbol = 0
        segment = (segment + 1) % FIELD_SEGMENTS
    return segment, symbol


def data_position(segment, symbol):
    """(g, i) of a data symbol, or None for sync symbols and the field-sync segment."""
    if segment == 0 or symbol < SYNC_SYMBOLS:
        return None
    return segment - 1, symbol - SYNC_SYMBOLS


def encoder(g, i):
    return (i + 4 * (g % 3)) % PHASES


def reorder_entries(order, crossing):
    """Write entry, read entry and bypass of a step, as the decoder forms them."""
    ahead = (order + 4) % ENTRIES
    write = ahead if crossing else order
    return write, ahead, crossing and order >= 8


class Channel:
    """Pass sequence of one channel over runs of (format, passes), each from a framing."""

    def __init__(self, index, rng, runs):
        self.index = index
        self.rng = rng
        self.decoder = TrellisDecoder()
        self.symbol = int(rng.integers(0, SYMBOL_MODULUS))
        self.steps = []
        self.runs = []
        for number, (form, framed_passes) in enumerate(runs):
            # Reframe at once on a format change, as at a field-sync mark
            if number == 0 or form == runs[number - 1][0]:
                self.symbol += int(rng.integers(0, 40))
            self.framed(form, framed_passes)

    def framed(self, form, count):
        self.decoder.restart()
        encoders = [TrellisEncoder(*self.rng.integers(0, 2, 3).tolist()) for _ in range(PHASES)]
        sigma = float(self.rng.choice((20.0, 60.0, 120.0, 250.0)))
        noise = self.rng.normal(0.0, sigma, count)
        wild = self.rng.random(count) < 0.01
        data = self.rng.integers(0, 4, count)
        segment, index = framing_position(form)
        first = len(self.steps)
        in_first_field = False
        emitting = False
        stepped = set()
        history = [[] for _ in range(PHASES)]
        decisions = {}
        sent = []
        for t in range(count):
            s = self.symbol
            self.symbol += 1
            if (segment, index) == (0, 0):
                in_first_field = True
            position = data_position(segment, index)
            if position is not None:
                g, i = position
                q = (SEGMENT_SYMBOLS[form] - SYNC_SYMBOLS) * g + i
                phase = encoder(g, i)
                level = encoders[phase].encode(int(data[t]) >> 1, int(data[t]) & 1)
                if wild[t]:
                    y = int(self.rng.integers(-2048, 2048))
                else:
                    y = saturate(int(round(128 * level + noise[t])))
                fresh = phase not in stepped
                stepped.add(phase)
                early, decision = self.decoder.step(phase, s, y)

                # Note which data symbol the final decision is for, counted from the framing
                count_now = len(sent)
                sent.append(int(data[t]))
                history[phase].append(count_now)
                if len(history[phase]) > FINAL_STEPS:
                    decisions[history[phase][-1 - FINAL_STEPS]] = decision
                if in_first_field and q == OUTPUT_DELAY:
                    emitting = True
                output = None
                if emitting:
                    target = count_now - OUTPUT_DELAY
                    assert target in decisions, (self.index, form, g, i)
                    output = decisions[target]
                seg_mark = int(i == OUTPUT_DELAY)
                self.steps.append({
                    "chan": self.index, "phase": phase, "order": q % ENTRIES,
                    "crossing": form == "broadcast" and i < CROSSING_END,
                    "symbol": s, "fresh": fresh, "emit": emitting, "seg_mark": seg_mark,
                    "field_mark": int(seg_mark and g == 0), "y": y, "early": early,
                    "decision": decision, "output": output,
                    "sent": sent[target] if emitting else -1})
            segment, index = advance(form, segment, index)
        self.runs.append((form, sigma, self.steps[first:]))

    def symbol_errors(self):
        """Outputs against the data sent 188 data symbols earlier, per run."""
        results = []
        for form, sigma, run in self.runs:
            pairs = [(step["output"], step["sent"]) for step in run if step["emit"]]
            errors = sum(output != sent for output, sent in pairs)
            results.append((form, sigma, errors, len(pairs)))
        return results


class ReorderBuffer:
    """Entries of the four channels as the decoder keeps them, to check the index rules."""

    def __init__(self):
        self.entries = [[None] * ENTRIES for _ in range(CHANNELS)]

    def step(self, step):
        write, read, bypass = reorder_entries(step["order"], step["crossing"])
        entries = self.entries[step["chan"]]
        output = step["decision"] if bypass else entries[read]
        entries[write] = step["decision"]
        return output


def check_reorder_rules(channels, buffer):
    """Run the channels' steps through the index rules and compare with the tracked order."""
    checked = 0
    for channel in channels:
        for step in channel.steps:
            output = buffer.step(step)
            if step["emit"]:
                assert output == step["output"], (channel.index, step)
                checked += 1
    return checked


def field_rule_check(form):
    """Step a whole field and a half in one format and check the reorder rules on positions."""
    history = [[] for _ in range(PHASES)]
    decided = {}
    entries = [None] * ENTRIES
    segment, index = framing_position(form)
    count = 0
    field_start = None
    checked = 0
    crossed = 0
    for _ in range(int(1.5 * FIELD_SEGMENTS * SEGMENT_SYMBOLS[form])):
        position = data_position(segment, index)
        if position is not None:
            g, i = position
            q = (SEGMENT_SYMBOLS[form] - SYNC_SYMBOLS) * g + i
            if (g, i) == (0, 0):
                crossed += 1
                field_start = field_start if field_start is not None else count
            phase = encoder(g, i)
            history[phase].append(count)
            target = history[phase][-1 - FINAL_STEPS] if len(history[phase]) > FINAL_STEPS else None
            if target is not None:
                decided[target] = count
            write, read, bypass = reorder_entries(q % ENTRIES, form == "broadcast" and i < CROSSING_END)
            if target is not None:
                assert write == target % ENTRIES
            if field_start is not None and count - OUTPUT_DELAY >= field_start:
                output = target if bypass else entries[read]
                assert output == count - OUTPUT_DELAY, (form, g, i, output, count)
                checked += 1
            entries[write] = target
            count += 1
        segment, index = advance(form, segment, index)
    return checked, crossed


def random_steps(rng, count, buffer):
    """Steps on random contexts with symbol distances around the early window."""
    decoders = [TrellisDecoder() for _ in range(CHANNELS)]
    stepped = [set() for _ in range(CHANNELS)]
    last = [[int(rng.integers(0, SYMBOL_MODULUS)) for _ in range(PHASES)]
            for _ in range(CHANNELS)]
    steps = []
    distances = (0, 1, 12, 16, 22, 23, 24, 25, 26, 2047, 2040, 1024)
    for _ in range(count):
        chan = int(rng.integers(0, CHANNELS))
        if rng.random() < 0.004:
            decoders[chan].restart()
            stepped[chan] = set()
        phase = int(rng.integers(0, PHASES))
        if rng.random() < 0.7:
            distance = int(rng.choice(distances))
        else:
            distance = int(rng.integers(0, SYMBOL_MODULUS))
        s = last[chan][phase] + distance
        last[chan][phase] = s
        y = int(rng.integers(-2048, 2048))
        if rng.random() < 0.6:
            y = saturate(128 * int(rng.choice(range(-7, 8, 2))) + int(rng.normal(0, 150)))
        fresh = phase not in stepped[chan]
        stepped[chan].add(phase)
        early, decision = decoders[chan].step(phase, s, y)
        step = {
            "chan": chan, "phase": phase, "order": int(rng.integers(0, ENTRIES)),
            "crossing": bool(rng.random() < 0.5), "symbol": s, "fresh": fresh,
            "emit": bool(rng.random() < 0.5), "seg_mark": int(rng.integers(0, 2)),
            "field_mark": int(rng.integers(0, 2)), "y": y, "early": early,
            "decision": decision}
        step["output"] = buffer.step(step)
        steps.append(step)
    return steps


def interleave(rng, channels):
    """Round-robin over the channels that still have steps, skipping some turns."""
    queues = [list(channel.steps) for channel in channels]
    order = []
    turn = 0
    while any(queues):
        chan = turn % CHANNELS
        turn += 1
        if queues[chan] and rng.random() < 0.9:
            order.append(queues[chan].pop(0))
    return order


def encode(step, gap):
    """Line of steps.mem, 12 hex digits: {3'b0, gap[6:0], chan[1:0], phase[3:0], order[3:0],
    crossing, symbol[10:0], fresh, emit, seg_mark, field_mark, y[11:0]}, where gap counts
    the cycles since the previous step_valid."""
    word = gap
    word = (word << 2) | step["chan"]
    word = (word << 4) | step["phase"]
    word = (word << 4) | step["order"]
    word = (word << 1) | int(step["crossing"])
    word = (word << 11) | (step["symbol"] % SYMBOL_MODULUS)
    word = (word << 1) | int(step["fresh"])
    word = (word << 1) | int(step["emit"])
    word = (word << 1) | step["seg_mark"]
    word = (word << 1) | step["field_mark"]
    word = (word << 12) | (step["y"] & 0xFFF)
    return f"{word:012x}"


def expect(step):
    """Line of expect.mem, 6 hex digits: {3'b0, early_valid, early_symbol[10:0],
    early_level[3:0], final_valid, final_seg_sync, final_field_sync,
    final_symbol[1:0]}. count.mem holds the number of lines."""
    early = step["early"]
    word = 0
    if early is not None:
        word = (1 << 15) | ((early[0] % SYMBOL_MODULUS) << 4) | (early[1] & 0xF)
    word <<= 5
    if step["emit"]:
        word |= (1 << 4) | (step["seg_mark"] << 3) | (step["field_mark"] << 2) | step["output"]
    return f"{word:06x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests/cases/unit_trellis"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-steps", type=int, default=4000)
    parser.add_argument("--field-check", action="store_true",
                        help="also check the reorder rules over a field and a half of positions")
    args = parser.parse_args()

    if args.field_check:
        for form in SEGMENT_SYMBOLS:
            checked, crossed = field_rule_check(form)
            print(f"trellis_vectors: {form} reorder rules hold for {checked} outputs"
                  f" across {crossed} field syncs")

    rng = np.random.default_rng(args.seed)
    print("trellis_vectors: running the model decoder")
    runs = (
        (("broadcast", 3700), ("broadcast", 2600)),
        (("reference", 3700), ("reference", 2600)),
        (("broadcast", 3000), ("reference", 3600)),
        (("reference", 3000), ("broadcast", 3600)),
    )
    channels = [Channel(chan, rng, runs[chan]) for chan in range(CHANNELS)]
    buffer = ReorderBuffer()
    checked = check_reorder_rules(channels, buffer)
    print(f"trellis_vectors: reorder rules give the transmitted order for {checked} outputs")
    steps = interleave(rng, channels) + random_steps(rng, args.random_steps, buffer)

    # Report how well the model decodes each run, to show that the stimulus is coded data
    for channel in channels:
        for form, sigma, errors, total in channel.symbol_errors():
            print(f"trellis_vectors: channel {channel.index}, {form}, noise {sigma:5.1f}:"
                  f" {errors} of {total} outputs differ from the data sent")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gaps = rng.integers(MIN_GAP, MAX_GAP + 1, len(steps))
    gaps[rng.random(len(steps)) < 0.5] = MIN_GAP
    with open(out / "steps.mem", "w") as handle:
        for step, gap in zip(steps, gaps):
            handle.write(encode(step, int(gap)) + "\n")
    with open(out / "expect.mem", "w") as handle:
        for step in steps:
            handle.write(expect(step) + "\n")
    with open(out / "count.mem", "w") as handle:
        handle.write(f"{len(steps):08x}\n")

    contexts = {(step["chan"], step["phase"]) for step in steps}
    early = sum(step["early"] is not None for step in steps)
    final = sum(bool(step["emit"]) for step in steps)
    bypassed = sum(bool(step["emit"]) and reorder_entries(step["order"], step["crossing"])[2]
                   for step in steps)
    print(f"trellis_vectors: {len(steps)} steps on {len(contexts)} contexts,"
          f" {early} early and {final} final decisions ({bypassed} bypassed), written to {out}")


if __name__ == "__main__":
    main()
