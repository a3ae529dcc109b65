"""Writes margin_carrier.hex, a carrier with amplitude modulation for the bench's pair_margin test.

Usage: python3 tests/cases/margin_carrier.py [OUTPUT]

The carrier turns once in 32 samples and its amplitude swings by 25% once in 64, so every window of
256, 1,024 or 4,096 pairs holds whole periods and reads the same ripple wherever it starts. At the
offset that pairs I and Q of one instant the ripple comes from the amplitude alone, and one sample
off the mispairing adds to it, so the second-best ripple lies about 1.18 times above the best: a
pass qualifies at level 2 (margin 1/8) and not at levels 0 and 1 (1/2 and 1/4). The script takes
the lane samples as the bench makes them from the file and checks each level's decision with the
ripple of the pairing model, and stops if one differs.
"""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import pairing  # noqa: E402

LENGTH = 16384               # samples in the file, as pcmfm_signal.hex
FILE_AMPLITUDE = 8192.0
BENCH_AMPLITUDE = 300.0      # the bench's amplitude at gain code 32
CARRIER_PERIOD = 32
SWING_PERIOD = 64
SWING = 0.25
MARGINS = {0: 2, 1: 4, 2: 8}   # best x (1 + 1/m) < second qualifies


def table():
    n = np.arange(LENGTH)
    # the mean of I^2 + Q^2 stays at the AGC's target, so the gain does not move
    amplitude = FILE_AMPLITUDE / np.sqrt(1 + SWING * SWING / 2) * (1 + SWING * np.cos(2 * np.pi * n / SWING_PERIOD))
    i = np.round(amplitude * np.cos(2 * np.pi * n / CARRIER_PERIOD)).astype(np.int64)
    q = np.round(amplitude * np.sin(2 * np.pi * n / CARRIER_PERIOD)).astype(np.int64)
    return i, q


def bench_samples(words):
    """The lane values that the bench drives: word x 300 / 8192, rounded half away from zero."""
    value = words * BENCH_AMPLITUDE / FILE_AMPLITUDE
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def ripple(i, q, offset, length, start):
    """v, d of one window of pairs I(n), Q(n + offset), each lane summed over two samples."""
    n = np.arange(start, start + length)
    i2 = i[n % LENGTH] + i[(n - 1) % LENGTH]
    q2 = q[(n + offset) % LENGTH] + q[(n + offset - 1) % LENGTH]
    power = (i2 * i2 >> 8) + (q2 * q2 >> 8)
    return pairing.ripple(int(power.sum()), int((power * power).sum()), length, False)


def check(i, q):
    """Every level and window start: the right offset best, below 1/4, and qualified at level 2 only."""
    for level, length in enumerate((256, 1024, 4096)):
        for start in range(0, SWING_PERIOD, 7):
            ranked = sorted(ripple(i, q, offset, length, start) + (offset,) for offset in range(-4, 5))
            ranked.sort(key=lambda entry: entry[0] / entry[1])
            (best_v, best_d, best_offset), (second_v, second_d, _) = ranked[:2]
            if best_offset != 0:
                raise SystemExit("margin_carrier: offset %d reads below the right one" % best_offset)
            if not 4 * best_v < best_d or not 16 * second_v >= second_d:
                raise SystemExit("margin_carrier: the guards do not pass (%d/%d, %d/%d)" % (best_v, best_d,
                                                                                       second_v, second_d))
            margin = MARGINS[level]
            qualified = best_v * second_d * (margin + 1) < second_v * best_d * margin
            if qualified != (level == 2):
                raise SystemExit("margin_carrier: level %d %s" % (level, "qualifies" if qualified else
                                                                     "does not qualify"))
    return best_v / best_d, second_v / second_d


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "margin_carrier.hex")
    i, q = table()
    lanes_i, lanes_q = bench_samples(i), bench_samples(q)
    mean = np.mean((lanes_i * lanes_i + lanes_q * lanes_q) / 16)
    if not 0.84 * pairing.AGC_TARGET < mean < 1.19 * pairing.AGC_TARGET or np.max(np.abs(lanes_i)) > 511:
        raise SystemExit("margin_carrier: mean %.0f or peak %d outside the AGC's deadband or the ADC" %
                         (mean, np.max(np.abs(lanes_i))))
    best, second = check(lanes_i, lanes_q)
    with open(output, "w") as out:
        out.write("// written by tests/cases/margin_carrier.py\n")
        for word_i, word_q in zip(i, q):
            out.write("%08x\n" % ((int(word_i) & 0xFFFF) << 16 | (int(word_q) & 0xFFFF)))
    print("margin_carrier: best ripple %.4f, second %.4f (%.3f times), mean %.0f of the target %d, %s" %
          (best, second, second / best, mean, pairing.AGC_TARGET, output))


if __name__ == "__main__":
    main()
