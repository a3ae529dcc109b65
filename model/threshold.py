"""Bit error rate of the ideal detector against signal-to-noise ratio, and the SNR of a BER of 1e-4.

Usage: python3 model/threshold.py [--snr 8,9,10,11,12] [--streams 64] [--bits 16384]
                                  [--processes 4] [--seed 1] [--check]
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcmfm  # noqa: E402
import reference_receiver as receiver  # noqa: E402

AMPLITUDE = 300          # bench ADC amplitude at the AGC target
TARGET_BER = 1e-4
EVENT_GAP = 8            # errors closer than this many bits form one error event


# FAST EQUIVALENTS
# The premodulation filter is linear, so its output is the sum of shifted
# responses to one bit. The response is taken from the original filter loop
# and cut where it has decayed below 1e-15, which changes the phase by far
# less than a rounding step of the ADC. --check compares the detected bits.

_PULSE = None


def bit_pulse(length_bits=64):
    global _PULSE
    if _PULSE is None:
        rate = pcmfm.BIT_RATE * pcmfm.OVERSAMPLE
        impulse = np.zeros(length_bits * pcmfm.OVERSAMPLE)
        impulse[: pcmfm.OVERSAMPLE] = 1.0
        response = pcmfm.premod_filter(impulse, rate)
        last = np.flatnonzero(np.abs(response) > 1e-15).max() + 1
        if last >= len(response) - pcmfm.OVERSAMPLE:
            raise SystemExit("premodulation pulse response not decayed within its buffer")
        _PULSE = response[:last]
    return _PULSE


def premod_shaped(bits):
    symbols = 2.0 * np.asarray(bits, dtype=float) - 1.0
    pulse = bit_pulse()
    step = pcmfm.OVERSAMPLE
    taps = -(-len(pulse) // step)
    padded = np.zeros(taps * step)
    padded[: len(pulse)] = pulse
    shaped = np.zeros(len(symbols) * step)
    for phase in range(step):
        shaped[phase::step] = np.convolve(symbols, padded[phase::step])[: len(symbols)]
    return shaped


def modulate_fast(bits, phase0=0.0):
    rate = pcmfm.BIT_RATE * pcmfm.OVERSAMPLE
    step = np.pi * pcmfm.MOD_INDEX * pcmfm.BIT_RATE / rate * premod_shaped(bits)
    phase = phase0 + np.cumsum(step)
    return np.exp(1j * phase[:: pcmfm.OVERSAMPLE // pcmfm.SAMPLES_PER_BIT])


def symbol_values_fast(y, centre, count, spacing=pcmfm.SAMPLES_PER_BIT):
    pos = np.arange(count) * spacing + centre
    n = np.floor(pos).astype(int)
    frac = pos - n
    return (1 - frac) * y[n] + frac * y[n + 1]


def viterbi_streams(values, levels=receiver.DEFAULT_LEVELS):
    """The reference Viterbi run over many streams at once (rows of values), with its tie rule."""
    levels = np.asarray(levels, dtype=float)
    streams, count = values.shape
    targets = np.arange(4)
    from_low = targets >> 1          # predecessor with b[k-1] = 0
    from_high = 2 + (targets >> 1)   # predecessor with b[k-1] = 1
    metric = np.zeros((streams, 4))
    choice = np.zeros((count, streams, 4), dtype=np.int8)
    for k in range(count):
        v = values[:, k: k + 1]
        cost_low = metric[:, from_low] + np.abs(v - levels[targets])
        cost_high = metric[:, from_high] + np.abs(v - levels[4 + targets])
        high = cost_high < cost_low
        new = np.where(high, cost_high, cost_low)
        choice[k] = np.where(high, from_high, from_low)
        metric = new - new.min(axis=1, keepdims=True)
    rows = np.arange(streams)
    state = np.argmin(metric, axis=1)
    decided = np.zeros((streams, count + 1), dtype=int)
    decided[:, count] = state & 1
    for k in range(count - 1, -1, -1):
        state = choice[k, rows, state]
        decided[:, k] = state & 1
    return decided[:, 1:]


# ONE SNR POINT

def stream_values(bits, sigma, rng, centre):
    iq = modulate_fast(bits, rng.uniform(0, 2 * np.pi))
    i, q = receiver.adc_samples(iq, AMPLITUDE, sigma, rng)
    y = receiver.fir_output(i, q)
    count = int((len(y) - np.ceil(centre) - 2) / pcmfm.SAMPLES_PER_BIT)
    return symbol_values_fast(y, centre, count)


def error_events(detected, sent, guard=8):
    errors, shift = receiver.bit_errors(detected, sent, guard)
    a = detected[guard:-guard]
    b = sent[guard + shift: guard + shift + len(a)]
    where = np.flatnonzero(a != b)
    events = 0 if len(where) == 0 else 1 + int(np.count_nonzero(np.diff(where) >= EVENT_GAP))
    return errors, events, len(a)


def run_point(task):
    snr_db, streams, nbits, seed, centre = task
    rng = np.random.default_rng([seed, int(round(snr_db * 100))])
    sigma = AMPLITUDE / np.sqrt(2 * 10 ** (snr_db / 10))
    sent = rng.integers(0, 2, (streams, nbits))
    values = np.array([stream_values(sent[s], sigma, rng, centre) for s in range(streams)])
    detected = viterbi_streams(values)
    errors = events = counted = 0
    for s in range(streams):
        e, v, n = error_events(detected[s], sent[s])
        errors += e
        events += v
        counted += n
    return snr_db, counted, errors, events


def interval(errors, events, counted):
    """95% interval of the BER, taking the error events as the independent counts."""
    if events == 0:
        return 0.0, 3.0 / counted
    ber = errors / counted
    spread = 1.96 / np.sqrt(events)
    return ber * max(0.0, 1 - spread), ber * (1 + spread)


def crossing(points):
    """SNR where log10(BER) crosses log10(TARGET_BER), linear between neighbours."""
    for (s0, b0), (s1, b1) in zip(points, points[1:]):
        if b0 >= TARGET_BER > b1 and b1 > 0:
            l0, l1, lt = np.log10(b0), np.log10(b1), np.log10(TARGET_BER)
            return s0 + (s1 - s0) * (l0 - lt) / (l0 - l1)
    return None


# EQUIVALENCE CHECK

def check(seed, centre):
    """The fast modulator, symbol sampling and Viterbi must give the bits of the originals."""
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, 3000)
    slow = pcmfm.modulate(bits, 0.3)
    fast = modulate_fast(bits, 0.3)
    print(f"modulator: largest difference {np.abs(slow - fast).max():.3e}")
    failures = 0
    for snr_db in (6.0, 10.0):
        sigma = AMPLITUDE / np.sqrt(2 * 10 ** (snr_db / 10))
        noise_rng = np.random.default_rng([seed, 7])
        i_slow, q_slow = receiver.adc_samples(slow, AMPLITUDE, sigma, noise_rng)
        noise_rng = np.random.default_rng([seed, 7])
        i_fast, q_fast = receiver.adc_samples(fast, AMPLITUDE, sigma, noise_rng)
        reference = receiver.detect(i_slow, q_slow)
        y = receiver.fir_output(i_fast, q_fast)
        count = int((len(y) - np.ceil(centre) - 2) / pcmfm.SAMPLES_PER_BIT)
        quick = viterbi_streams(symbol_values_fast(y, centre, count)[None, :])[0]
        samples_differ = int(np.count_nonzero(i_slow != i_fast) + np.count_nonzero(q_slow != q_fast))
        differ = int(np.count_nonzero(reference != quick))
        errors, _ = receiver.bit_errors(reference, bits)
        print(f"{snr_db:4.1f} dB: ADC samples differing {samples_differ}, detected bits differing {differ} "
              f"of {len(reference)} (reference has {errors} errors)")
        failures += samples_differ + differ + (len(reference) != len(quick))
    if failures:
        raise SystemExit("fast equivalents do not match the originals")
    print("fast equivalents match")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", default="8,9,10,11,12")
    parser.add_argument("--streams", type=int, default=64)
    parser.add_argument("--bits", type=int, default=16384)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    _, centre = pcmfm.trellis_levels()
    if args.check:
        check(args.seed, centre)
        return

    snrs = [float(s) for s in args.snr.split(",")]
    tasks = [(s, args.streams, args.bits, args.seed, centre) for s in snrs]
    with multiprocessing.Pool(min(args.processes, len(tasks))) as pool:
        results = pool.map(run_point, tasks)

    print(f"amplitude {AMPLITUDE} LSB, {args.streams} streams of {args.bits} bits a point, seed {args.seed}")
    print(f"{'SNR dB':>7} {'bits':>9} {'errors':>7} {'events':>7} {'BER':>10} {'95% interval':>23}")
    points, lows, highs = [], [], []
    for snr_db, counted, errors, events in sorted(results):
        ber = errors / counted
        low, high = interval(errors, events, counted)
        points.append((snr_db, ber))
        lows.append((snr_db, low))
        highs.append((snr_db, high))
        print(f"{snr_db:7.2f} {counted:9d} {errors:7d} {events:7d} {ber:10.3e}   {low:10.3e} .. {high:10.3e}")
    found = crossing(points)
    if found is None:
        raise SystemExit(f"BER of {TARGET_BER:g} not bracketed by the SNRs run")
    print(f"BER {TARGET_BER:g} at {found:.2f} dB SNR in the ADC bandwidth (log-linear between points)")
    early, late = crossing(lows), crossing(highs)
    if early is not None and late is not None:
        print(f"from the 95% intervals: {early:.2f} .. {late:.2f} dB")


if __name__ == "__main__":
    main()
