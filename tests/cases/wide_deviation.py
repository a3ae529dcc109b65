"""Writes wide_deviation.hex, the customer's bits sent at 1.3 times the deviation, for the bench's eq_bypass test.

Usage: python3 tests/cases/wide_deviation.py [OUTPUT]

The phase steps of pcmfm_signal.hex are scaled by 1.3 (h = 0.91), so the FIR output lies 1.3 times
above the trellis levels at the identity taps and the equalizer trains its centre tap to about 0.9.
The script runs the equalizer model through the bench's sequence (training from reset at the
default EQ_CTRL, a bypass with adaptation left on, then the bypass cleared) and stops unless every
bit frame is exact. It runs the same sequence with the centre tap updated while bypassed, which
must leave wrong bits after the bypass, since the identity output pulls that tap down in every block.
"""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import equalizer  # noqa: E402

DEVIATION = 1.3
TRAIN_US = 600.0             # from rst_n to the bypass, lock included
BYPASS_US = 1000.0
AFTER_US = 600.0
SHIFT = 10                   # EQ_CTRL 0x0029 after rst_n


def table():
    i, q = equalizer.signal_table("pcmfm_signal.hex")
    iq = (i + 1j * q) / equalizer.FILE_AMPLITUDE
    steps = np.angle(iq / np.roll(iq, 1)) * DEVIATION
    wide = np.exp(1j * (np.angle(iq[0]) + np.concatenate([[0.0], np.cumsum(steps[1:])])))
    closing = np.angle(wide[0] / wide[-1] * np.exp(-1j * steps[0]))
    if abs(closing) > 1e-6:
        raise SystemExit("wide_deviation: the carrier phase does not close over the period")
    return (np.round(wide.real * equalizer.FILE_AMPLITUDE).astype(np.int64),
            np.round(wide.imag * equalizer.FILE_AMPLITUDE).astype(np.int64))


class BypassUpdate(equalizer.Equalizer):
    """The centre tap updated while bypassed, as a gate that ignores EQ_CTRL[1] would do."""

    def train(self, events, pass_start):
        if not (self.bypass and self.adapt):
            return super().train(events, pass_start)
        before = list(self.taps)
        self.bypass = False
        matched = super().train(events, pass_start)
        self.bypass = True
        centre = self.taps[self.centre]
        self.taps = before
        self.taps[self.centre] = centre
        return matched


def sequence(i, q, design):
    rx = equalizer.Receiver(SHIFT, correct_offset=0)
    rx.table_i, rx.table_q, rx.period = i, q, len(i)
    rx.equalizer = design(shift=SHIFT)
    rx.run_us(TRAIN_US)
    trained = list(rx.equalizer.taps)
    rx.equalizer.bypass = True
    rx.run_us(BYPASS_US)
    rx.equalizer.bypass = False
    after = list(rx.equalizer.taps)
    rx.run_us(AFTER_US)
    frames = equalizer.frame_errors(rx, 150.0)
    wrong = [(round(t), w) for t, w in frames if w]
    return trained, after, wrong, len(frames)


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "wide_deviation.hex")
    i, q = table()
    trained, after, wrong, frames = sequence(i, q, equalizer.Equalizer)
    print("wide_deviation: taps %s after training, %s after the bypass, %d of %d frames wrong" %
          (trained, after, len(wrong), frames))
    if wrong:
        raise SystemExit("wide_deviation: wrong frames %s" % wrong[:4])
    _, after, wrong, frames = sequence(i, q, BypassUpdate)
    print("wide_deviation: centre tap updated in bypass: taps %s after it, %d of %d frames wrong" %
          (after, len(wrong), frames))
    if not wrong or wrong[0][0] < TRAIN_US + BYPASS_US:
        raise SystemExit("wide_deviation: a centre tap updated in bypass gives no wrong frame after it")
    with open(output, "w") as out:
        out.write("// written by tests/cases/wide_deviation.py\n")
        for word_i, word_q in zip(i, q):
            out.write("%08x\n" % ((int(word_i) & 0xFFFF) << 16 | (int(word_q) & 0xFFFF)))


if __name__ == "__main__":
    main()
