"""Ideal PCM/FM receiver and output framing, as a reference for the testbench.

The receiver takes the 10-bit I/Q samples that the testbench drives into the
ADC lanes and returns the detected bits. It is a floating-point ideal of the
chip's chain: discriminator, the default post-detection FIR, symbol timing at
the sampling phase that the reset trellis levels were made for (and at a known
symbol spacing for a signal off the nominal rate), and a 4-state
Viterbi detector with those levels. It models no pairing search, AGC,
equalizer adaptation or Gardner loop, and no fixed-point effects beyond the
ADC and the FIR's rounding. It is used to show that a stimulus is decodable
without error at the testbench's signal-to-noise ratio, so that every bit the
chip gets wrong is the chip's fault.

The framing functions build the host packets and output frames of the chip,
byte for byte.
"""

import numpy as np

import pcmfm

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

FRAME_BITS = 0xB1
FRAME_REGISTER = 0xA2
FRAME_STATUS = 0x5A
FRAME_SNAPSHOT = 0xC3
FRAME_LENGTH = {FRAME_BITS: 34, FRAME_REGISTER: 4, FRAME_STATUS: 17, FRAME_SNAPSHOT: 258}

DEFAULT_LEVELS = [-5617, -5731, 5344, 5224, -5218, -5344, 5734, 5611]


# ADC

def adc_samples(baseband, amplitude, noise_sigma=0.0, rng=None):
    """Scale, add noise per component and quantize to 10 bits with clipping at +-511."""
    x = baseband * amplitude
    if noise_sigma > 0:
        x = x + rng.normal(0, noise_sigma, len(x)) + 1j * rng.normal(0, noise_sigma, len(x))
    i = np.clip(np.round(x.real), -511, 511).astype(int)
    q = np.clip(np.round(x.imag), -511, 511).astype(int)
    return i, q


# RECEIVER

def fir_output(i, q, coef=None):
    coef = pcmfm.fir_default() if coef is None else np.asarray(coef)
    disc = pcmfm.discriminate(i + 1j * q)
    acc = np.convolve(disc, coef)[: len(disc)]
    return np.round(acc / (1 << pcmfm.FIR_SHIFT))


def symbol_values(y, centre, count, spacing=pcmfm.SAMPLES_PER_BIT):
    values = np.zeros(count)
    for k in range(count):
        pos = k * spacing + centre
        n = int(np.floor(pos))
        frac = pos - n
        values[k] = (1 - frac) * y[n] + frac * y[n + 1]
    return values


def viterbi(values, levels=DEFAULT_LEVELS):
    """Four states (b[k-1], b[k]); symbol k is compared with LEVEL[4 b[k-1] + 2 b[k] + b[k+1]]."""
    levels = np.asarray(levels, dtype=float)
    count = len(values)
    metric = np.zeros(4)
    choice = np.zeros((count, 4), dtype=int)
    for k in range(count):
        new = np.full(4, np.inf)
        for state in range(4):
            previous, current = state >> 1, state & 1
            for following in (0, 1):
                cost = metric[state] + abs(values[k] - levels[previous << 2 | current << 1 | following])
                target = current << 1 | following
                if cost < new[target]:
                    new[target] = cost
                    choice[k, target] = state
        metric = new - new.min()
    state = int(np.argmin(metric))
    decided = np.zeros(count + 1, dtype=int)
    decided[count] = state & 1
    for k in range(count - 1, -1, -1):
        state = choice[k, state]
        decided[k] = state & 1
    # decided[k] is b[k]; the last entry is b[count]
    return decided[1:]


def detect(i, q, levels=DEFAULT_LEVELS, spacing=pcmfm.SAMPLES_PER_BIT):
    """Detected bits b[1] .. b[n] for symbol centres k = 0 .. n-1 of the trellis phase, spacing samples apart."""
    _, centre = pcmfm.trellis_levels()
    y = fir_output(i, q)
    count = int((len(y) - np.ceil(centre) - 2) / spacing)
    return viterbi(symbol_values(y, centre, count, spacing), levels)


def bit_errors(detected, sent, guard=8):
    """Errors of detected bits against the sent ones at the best bit offset, edges left out."""
    best = None
    for shift in range(-4, 5):
        a = detected[guard:-guard]
        start = guard + shift
        b = sent[start: start + len(a)]
        if len(b) < len(a):
            continue
        errors = int(np.count_nonzero(a != b))
        if best is None or errors < best[0]:
            best = (errors, shift)
    return best


# HOST PACKETS

def crc16(nibbles):
    crc = CRC_INIT
    for nibble in nibbles:
        for bit in range(3, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((nibble >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc


def nibbles_of(value, count):
    return [(value >> (4 * k)) & 0xF for k in range(count - 1, -1, -1)]


def write_packet(address, data):
    body = [0x1] + nibbles_of(address, 2) + nibbles_of(data, 4)
    return body + nibbles_of(crc16(body), 4)


def read_packet(address):
    body = [0x2] + nibbles_of(address, 2)
    return body + nibbles_of(crc16(body), 4)


# OUTPUT FRAMES

def bit_frames(bits, first_sequence=0):
    frames = []
    for n in range(len(bits) // 256):
        chunk = bits[256 * n: 256 * (n + 1)]
        payload = [int("".join(str(int(b)) for b in chunk[8 * m: 8 * m + 8]), 2) for m in range(32)]
        frames.append([FRAME_BITS, (first_sequence + n) & 0xFF] + payload)
    return frames


def register_frame(address, data):
    return [FRAME_REGISTER, address, data >> 8, data & 0xFF]


def status_frame(registers):
    """registers: the eight values of 0x40 to 0x47."""
    frame = [FRAME_STATUS]
    for value in registers:
        frame += [value >> 8, value & 0xFF]
    return frame


def snapshot_frames(first, second):
    """Two columns of 1,024 values (raw I and Q, or discriminator and FIR)."""
    frames = []
    for index in range(16):
        frame = [FRAME_SNAPSHOT, index]
        for n in range(64 * index, 64 * index + 64):
            for value in (first[n], second[n]):
                word = int(value) & 0xFFFF
                frame += [word >> 8, word & 0xFF]
        frames.append(frame)
    return frames
