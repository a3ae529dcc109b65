"""Release 1.3's equalizer with an output selector that keeps whichever path, filtered or identity, had the smaller training error.

Usage: python3 model/selection.py [--us 2000] [--processes 6]

A second bit synchronizer runs on the path that is not output, so both paths
are scored on their own decisions, which is more than hardware could afford.
Each centre scores its 6-bit error squared, and a centre whose error was not
returned (2,048 FIR units or more) scores 32 squared. After every block the
path with the smaller score over the last WINDOW blocks is output next, and
the taps train only while the filtered path is output. The runs show whether
such a selector can keep the equalizer from doing worse than the bypass on
the channels where it does.
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channels  # noqa: E402
import equalizer  # noqa: E402

CHANNELS = (("band", 6.0), ("echo", 2, 0.8, 90), ("echo", 4, 0.7, 0), ("band", 6.8))
SNR_DB = 14.0
WINDOW = 1
UNSCORED = 32 * 32


class Selector:
    def __init__(self, rx, design):
        self.rx = rx
        self.shadow = channels.make_bitsync(design)
        self.identity_out = False
        self.scores = []
        self.seen = {"out": 0, "shadow": 0}
        self.choices = []

    def score(self, synchronizer, events, key):
        centres = len(synchronizer.symbols) - self.seen[key]
        self.seen[key] = len(synchronizer.symbols)
        total = sum(equalizer.wrap(error, 6) ** 2 for error in events)
        return total + (centres - len(events)) * UNSCORED

    def block(self, samples):
        rx = self.rx
        eq = rx.equalizer
        history = equalizer.TRAIN_DELAY + eq.span + 1
        line = np.concatenate([eq.line[-history:], np.asarray(samples, dtype=np.int64)])
        filtered = eq.filter(samples)
        first = history - eq.centre * eq.spacing
        identity = line[first: first + len(samples)]
        output, other = (identity, filtered) if self.identity_out else (filtered, identity)
        start = rx.cycle
        events = []
        shadow_errors = []
        for k in range(equalizer.BLOCK + 24):
            valid = k < equalizer.BLOCK
            event = rx.bitsync.cycle(valid, int(output[k]) if valid else 0)
            if event:
                events.append((start + 5 + k, event[0], event[1]))
            event = self.shadow.cycle(valid, int(other[k]) if valid else 0)
            if event:
                shadow_errors.append(event[1])
        out_score = self.score(rx.bitsync, [e for _, _, e in events], "out")
        other_score = self.score(self.shadow, shadow_errors, "shadow")
        if self.identity_out:
            eq.samples += equalizer.BLOCK
            eq.queue = []
            self.scores.append((other_score, out_score))
        else:
            eq.train(events, start)
            self.scores.append((out_score, other_score))
        recent = self.scores[-WINDOW:]
        identity_next = sum(f for f, _ in recent) > sum(i for _, i in recent)
        if identity_next != self.identity_out:
            self.identity_out = identity_next
            rx.bitsync, self.shadow = self.shadow, rx.bitsync
            self.seen["out"], self.seen["shadow"] = self.seen["shadow"], self.seen["out"]
        self.choices.append(self.identity_out)
        rx.symbol_times.extend([rx.now()] * (len(rx.bitsync.symbols) - len(rx.symbol_times)))
        rx.cycle += equalizer.CYCLES_PER_BLOCK
        rx.tap_history.append((rx.now(), list(eq.taps)))


def run(task):
    channel, label, count_us = task
    duration = channels.TRAIN_US + count_us + 2 * channels.FRAME_US
    design = None if label == "bypass" else {"rule": "1.3"}
    rx = channels.receiver(channel, SNR_DB, design, channels.record_length(duration), channels.SEED)
    selector = None
    if label == "selected":
        selector = Selector(rx, design)
        rx.block = selector.block
    rx.run_us(duration)
    frames = [(t, w) for t, w in equalizer.frame_errors(rx, 100.0) if t + channels.FRAME_US <= channels.TRAIN_US + count_us]
    counted = [w for t, w in frames if t >= channels.TRAIN_US]
    share = sum(selector.choices) / len(selector.choices) if selector else None
    return channel, label, int(sum(counted)), 256 * len(counted), share


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--us", type=float, default=2000.0)
    parser.add_argument("--processes", type=int, default=6)
    args = parser.parse_args()
    tasks = [(channel, label, args.us) for channel in CHANNELS for label in ("bypass", "1.3", "selected")]
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(run, tasks)
    print("channel at %.1f dB; wrong bits from %.0f us over %.0f us: bypass, release 1.3, 1.3 with the selector "
          "(share of blocks with the identity output)" % (SNR_DB, channels.TRAIN_US, args.us))
    for channel in CHANNELS:
        row = {label: (errors, bits, share) for c, label, errors, bits, share in results if c == channel}
        print("%-28s %7d %7d %7d (%.3f) of %d bits" % (channels.name(channel), row["bypass"][0], row["1.3"][0],
                                                     row["selected"][0], row["selected"][2], row["selected"][1]))


if __name__ == "__main__":
    main()
