"""Writes the equalizer's channel tables for the chip bench: a band-limited channel, an echo and the 7.8 MHz band.

Usage: python3 tests/cases/eq_channels.py [FOLDER]

Each table is pcmfm_signal.hex through the channel of model/channels.py, at unit RMS power and
as many pairs as the signal. The script runs the equalizer model from reset at the default
EQ_CTRL with the release 1.3 rule, release 1.2's rule and the bypass, and stops unless, in
each check window, the release 1.3 bits are exact and those of the other two are not (band and
echo), or the release 1.3 bits have no more errors than the bypass's (7.8 MHz).
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import channels  # noqa: E402
import equalizer  # noqa: E402

RUN_US = 1600.0
FRAME_US = 256 / 20.0

# file, channel, check window in us from rst_n, whether the bypass and release 1.2 must fail
CASES = (
    ("eq_band_7_0.hex", ("band", 7.0), (600.0, 1500.0), True),
    ("eq_echo_8.hex", ("echo", 8, 0.7, 90), (600.0, 1500.0), True),
    ("eq_band_7_8.hex", ("band", 7.8), (300.0, 1500.0), False),
)
DESIGNS = ("1.3", "1.2", "bypass")


def frames(channel, label):
    rx = channels.receiver(channel, None, channels.DESIGNS[label], channels.record_length(RUN_US))
    rx.run_us(RUN_US)
    return equalizer.frame_errors(rx, 100.0)


def inside(result, window):
    return [(t, w) for t, w in result if window[0] <= t and t + FRAME_US <= window[1]]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    failures = []
    for filename, channel, window, others_fail in CASES:
        results = {label: frames(channel, label) for label in DESIGNS}
        counted = {label: inside(results[label], window) for label in DESIGNS}
        wrong = {label: sum(w for _, w in counted[label]) for label in DESIGNS}
        print(f"{filename}: {channels.name(channel)}, window {window[0]:g} to {window[1]:g} us, "
              f"{len(counted['1.3'])} frames")
        for label in DESIGNS:
            trained = channels.training_time(results[label])
            print(f"  {label:6s} wrong bits {wrong[label]:5d}, exact from {trained} us; frames from 0.1 ms: "
                  + " ".join(str(w) for _, w in results[label]))
        if others_fail:
            if wrong["1.3"]:
                failures.append(f"{filename}: release 1.3 has {wrong['1.3']} wrong bits in the window")
            for label in ("1.2", "bypass"):
                if not wrong[label]:
                    failures.append(f"{filename}: {label} gives exact bits in the window")
        elif wrong["1.3"] > wrong["bypass"]:
            failures.append(f"{filename}: release 1.3 has {wrong['1.3']} wrong bits, the bypass {wrong['bypass']}")
    if failures:
        raise SystemExit("eq_channels: " + "; ".join(failures))

    for filename, channel, _, _ in CASES:
        i, q = channels.table(channel)
        with open(os.path.join(folder, filename), "w") as out:
            out.write("// written by tests/cases/eq_channels.py\n")
            for word_i, word_q in zip(i, q):
                out.write("%08x\n" % ((int(word_i) & 0xFFFF) << 16 | (int(word_q) & 0xFFFF)))


if __name__ == "__main__":
    main()
