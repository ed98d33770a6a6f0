#!/usr/bin/env python3
"""Trellis decoder unit vectors from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.signal import (DATA_SYMBOLS, PHASES, Transmitter, advance,  # noqa: E402
                          data_index)
from model.equalizer import FRAMING_POSITION, OUTPUT_DELAY  # noqa: E402
from model.trellis import TrellisDecoder  # noqa: E402

CHANNELS = 4
SYMBOL_MODULUS = 2048
MIN_GAP = 24
MAX_GAP = 127


def saturate(value, bits=12):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


class Channel:
    """Pass sequence of one channel, framed and flushed as the equalizer does."""

    def __init__(self, index, rng, runs):
        self.index = index
        self.rng = rng
        self.decoder = TrellisDecoder()
        self.symbol = int(rng.integers(0, SYMBOL_MODULUS))
        self.steps = []
        self.runs = []
        for framed_passes in runs:
            self.unframed(int(rng.integers(0, 40)))
            self.framed(framed_passes)

    def unframed(self, count):
        self.symbol += count

    def framed(self, count):
        # Start afresh at the framing position with a new transmitter
        self.decoder.restart()
        stepped = set()
        in_first_field = False
        emitting = False
        sigma = float(self.rng.choice((20.0, 60.0, 120.0, 250.0)))
        first = len(self.steps)
        segment, index = FRAMING_POSITION
        source = Transmitter(self.rng, segment, index)
        levels, _, _, bits = source.run(count)
        noise = self.rng.normal(0.0, sigma, count)
        wild = self.rng.random(count) < 0.01
        for t in range(count):
            s = self.symbol
            self.symbol += 1
            if (segment, index) == (0, 0):
                in_first_field = True
            q = data_index(segment, index)
            if q is not None:
                if wild[t]:
                    y = int(self.rng.integers(-2048, 2048))
                else:
                    y = saturate(int(round(128 * levels[t] + noise[t])))
                phase = q % PHASES
                fresh = phase not in stepped
                stepped.add(phase)
                early, output = self.decoder.step(phase, s, y)
                if in_first_field and q == OUTPUT_DELAY:
                    emitting = True
                data_segment, data_symbol = divmod(q, DATA_SYMBOLS)
                seg_mark = int(data_symbol == OUTPUT_DELAY)
                field_mark = int(seg_mark and data_segment == 0)
                self.steps.append({
                    "chan": self.index, "phase": phase, "symbol": s, "fresh": fresh,
                    "emit": emitting, "seg_mark": seg_mark, "field_mark": field_mark,
                    "y": y, "early": early, "output": output, "bits": int(bits[t])})
            segment, index = advance(segment, index)
        self.runs.append((sigma, self.steps[first:]))

    def symbol_errors(self):
        """Final decisions against the data sent 180 data symbols earlier, per run."""
        results = []
        for sigma, run in self.runs:
            pairs = [(run[i]["output"], run[i - OUTPUT_DELAY]["bits"])
                     for i in range(OUTPUT_DELAY, len(run)) if run[i]["emit"]]
            errors = sum(output != sent for output, sent in pairs)
            results.append((sigma, errors, len(pairs)))
        return results


def random_steps(rng, count):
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
        early, output = decoders[chan].step(phase, s, y)
        steps.append({
            "chan": chan, "phase": phase, "symbol": s, "fresh": fresh,
            "emit": bool(rng.random() < 0.5), "seg_mark": int(rng.integers(0, 2)),
            "field_mark": int(rng.integers(0, 2)), "y": y, "early": early,
            "output": output, "bits": -1})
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
    """Line of steps.mem, 10 hex digits: {gap[6:0], chan[1:0], phase[3:0],
    symbol[10:0], fresh, emit, seg_mark, field_mark, y[11:0]}, where gap counts
    the cycles since the previous step_valid."""
    word = gap
    word = (word << 2) | step["chan"]
    word = (word << 4) | step["phase"]
    word = (word << 11) | (step["symbol"] % SYMBOL_MODULUS)
    word = (word << 1) | int(step["fresh"])
    word = (word << 1) | int(step["emit"])
    word = (word << 1) | step["seg_mark"]
    word = (word << 1) | step["field_mark"]
    word = (word << 12) | (step["y"] & 0xFFF)
    return f"{word:010x}"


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
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    print("trellis_vectors: running the model decoder")
    channels = [Channel(chan, rng, (3200 + 300 * chan, 2600 - 200 * chan))
                for chan in range(CHANNELS)]
    steps = interleave(rng, channels) + random_steps(rng, args.random_steps)

    # Report how well the model decodes each run, to show that the stimulus is coded data
    for channel in channels:
        for sigma, errors, total in channel.symbol_errors():
            print(f"trellis_vectors: channel {channel.index}, noise {sigma:5.1f}:"
                  f" {errors} of {total} final decisions differ from the data sent")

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
    print(f"trellis_vectors: {len(steps)} steps on {len(contexts)} contexts,"
          f" {early} early and {final} final decisions, written to {out}")


if __name__ == "__main__":
    main()
