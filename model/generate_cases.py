"""Writes the testbench's stimulus files into tests/cases/ and checks them with the reference receiver.

Usage: python3 model/generate_cases.py [OUTPUT_DIR]
"""

import os
import sys

import numpy as np

import pcmfm
import reference_receiver as receiver

PERIOD_BITS = 4096
FAST_SAMPLES = 16382        # the same bits in 2 samples less: the transmitter 122 ppm fast against the ADC
FILE_AMPLITUDE = 8192       # unit amplitude in the signal file
BENCH_AMPLITUDE = 300       # ADC amplitude at gain code 32, where the AGC target is met
BENCH_NOISE_SIGMA = 30      # per component, twice the strongest noise that a bench run adds
SEED = 20


def balanced_bits(rng):
    """Random bits with as many ones as zeros, so that the carrier phase closes over one period."""
    bits = rng.integers(0, 2, PERIOD_BITS)
    excess = int(bits.sum()) - PERIOD_BITS // 2
    ones = np.flatnonzero(bits == 1)
    zeros = np.flatnonzero(bits == 0)
    if excess > 0:
        bits[rng.choice(ones, excess, replace=False)] = 0
    elif excess < 0:
        bits[rng.choice(zeros, -excess, replace=False)] = 1
    return bits


def periodic_signal(bits):
    """One period of the steady-state signal: the middle of three periods, so the filter has settled."""
    samples = PERIOD_BITS * pcmfm.SAMPLES_PER_BIT
    iq = pcmfm.modulate(np.tile(bits, 3))
    return iq[samples: 2 * samples]


def resampled_signal(bits, samples):
    """One period of the signal taken at samples points, by interpolating the carrier phase."""
    steps = PERIOD_BITS * pcmfm.OVERSAMPLE
    nrz = np.repeat(2.0 * np.tile(bits, 3) - 1.0, pcmfm.OVERSAMPLE)
    shaped = pcmfm.premod_filter(nrz, pcmfm.BIT_RATE * pcmfm.OVERSAMPLE)
    phase = np.cumsum(np.pi * pcmfm.MOD_INDEX / pcmfm.OVERSAMPLE * shaped)
    times = steps + np.arange(samples) * steps / samples
    return np.exp(1j * np.interp(times, np.arange(len(phase)), phase))


def check_periodic(iq):
    """The carrier phase must run on smoothly across the wrap."""
    steps = np.angle(iq[1:] / iq[:-1])
    wrap = np.angle(iq[0] / iq[-1])
    if abs(wrap) > np.abs(steps).max() + 1e-6:
        raise SystemExit("signal is not periodic")


def check_unique_windows(bits, width=64):
    words = set()
    doubled = np.concatenate([bits, bits])
    for start in range(PERIOD_BITS):
        word = doubled[start: start + width].tobytes()
        if word in words:
            raise SystemExit(f"bit pattern repeats within {width} bits at {start}")
        words.add(word)


def check_decodable(iq, bits):
    """The ideal receiver must detect every bit of two periods, clean and at twice the bench's worst noise."""
    twice = np.concatenate([iq, iq])
    sent = np.concatenate([bits, bits, bits])
    spacing = len(iq) / PERIOD_BITS
    rng = np.random.default_rng(SEED)
    for sigma in (0.0, BENCH_NOISE_SIGMA):
        i, q = receiver.adc_samples(twice, BENCH_AMPLITUDE, sigma, rng)
        detected = receiver.detect(i, q, spacing=spacing)
        errors, shift = receiver.bit_errors(detected, sent)
        print(f"noise sigma {sigma}: {errors} errors in {len(detected)} bits")
        if errors:
            raise SystemExit("reference receiver does not decode the stimulus")


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    rng = np.random.default_rng(SEED)
    bits = balanced_bits(rng)
    iq = periodic_signal(bits)

    fast = resampled_signal(bits, FAST_SAMPLES)
    check_unique_windows(bits)
    for signal in (iq, fast):
        check_periodic(signal)
        check_decodable(signal, bits)

    for name, signal in (("pcmfm_signal.hex", iq), ("pcmfm_fast.hex", fast)):
        i = np.round(signal.real * FILE_AMPLITUDE).astype(int)
        q = np.round(signal.imag * FILE_AMPLITUDE).astype(int)
        write_hex(os.path.join(directory, name), (i & 0xFFFF) << 16 | (q & 0xFFFF), 8)
    write_hex(os.path.join(directory, "pcmfm_bits.hex"), bits, 1)

    # host packets with their CRCs, to check the testbench's own CRC
    packets = [receiver.write_packet(0x01, 0x1234), receiver.write_packet(0x05, 0x0047),
               receiver.write_packet(0x27, 0xFFFF), receiver.read_packet(0x00),
               receiver.read_packet(0x46), receiver.read_packet(0xFF)]
    with open(os.path.join(directory, "host_packets.hex"), "w") as out:
        for packet in packets:
            out.write("".join(f"{n:x}" for n in packet).rjust(11, "0") + "\n")


if __name__ == "__main__":
    main()
