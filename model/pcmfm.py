"""PCM/FM transmitter and the receiver's reset defaults (FIR taps, trellis levels)."""

import numpy as np

BIT_RATE = 20e6
SAMPLE_RATE = 80e6
SAMPLES_PER_BIT = 4
MOD_INDEX = 0.7
OVERSAMPLE = 16          # transmitter steps a bit, before decimation to 4
PREMOD_CUTOFF = 0.7      # premodulation filter -3 dB point, times the bit rate
PHASE_BITS = 14          # CORDIC phase: a full turn is 2**14
FIR_TAPS = 21
FIR_COEF_BITS = 12
FIR_SHIFT = 9            # FIR output = sum >> 9, so unity DC gain gives 4 LSB per phase LSB

# 4-pole Bessel low pass, poles normalised to a -3 dB point of 1 rad/s
BESSEL4_POLES = np.array([-1.3596 + 0.4071j, -1.3596 - 0.4071j,
                          -0.9877 + 1.2476j, -0.9877 - 1.2476j])


def premod_filter(x, rate):
    """Bilinear-transformed 4-pole Bessel at PREMOD_CUTOFF * BIT_RATE."""
    wc = 2 * np.pi * PREMOD_CUTOFF * BIT_RATE
    warped = 2 * rate * np.tan(wc / (2 * rate))
    y = np.asarray(x, dtype=float)
    poles = BESSEL4_POLES * warped
    for k in (0, 2):
        p = poles[k]
        a1 = -2 * p.real
        a0 = abs(p) ** 2
        c = 2 * rate
        # H(s) = a0 / (s^2 + a1 s + a0), bilinear s = c (1 - z^-1) / (1 + z^-1)
        den = np.array([c * c + a1 * c + a0, 2 * a0 - 2 * c * c, c * c - a1 * c + a0])
        num = np.array([a0, 2 * a0, a0])
        num = num / den[0]
        den = den / den[0]
        out = np.zeros_like(y)
        x1 = x2 = y1 = y2 = 0.0
        for n, v in enumerate(y):
            o = num[0] * v + num[1] * x1 + num[2] * x2 - den[1] * y1 - den[2] * y2
            x2, x1 = x1, v
            y2, y1 = y1, o
            out[n] = o
        y = out
    return y


def modulate(bits, phase0=0.0):
    """Complex baseband at SAMPLE_RATE, unit amplitude, for a bit array of 0 and 1."""
    rate = BIT_RATE * OVERSAMPLE
    nrz = np.repeat(2.0 * np.asarray(bits) - 1.0, OVERSAMPLE)
    shaped = premod_filter(nrz, rate)
    # peak deviation h * Rb / 2, phase step per transmitter step
    step = np.pi * MOD_INDEX * BIT_RATE / rate * shaped
    phase = phase0 + np.cumsum(step)
    decim = OVERSAMPLE // SAMPLES_PER_BIT
    return np.exp(1j * phase[::decim])


def fir_default():
    """Hamming-windowed sinc, cutoff 0.7 * bit rate, integers summing to 2**11."""
    n = np.arange(FIR_TAPS) - (FIR_TAPS - 1) / 2
    fc = PREMOD_CUTOFF * BIT_RATE / SAMPLE_RATE
    h = 2 * fc * np.sinc(2 * fc * n) * np.hamming(FIR_TAPS)
    h = h / h.sum() * (1 << (FIR_COEF_BITS - 1))
    q = np.round(h).astype(int)
    q[FIR_TAPS // 2] += (1 << (FIR_COEF_BITS - 1)) - q.sum()
    return q


def discriminate(iq):
    """Ideal discriminator in phase LSB per sample (2**PHASE_BITS to a turn)."""
    ph = np.angle(iq) / (2 * np.pi) * (1 << PHASE_BITS)
    d = np.diff(ph, prepend=ph[0])
    turn = 1 << PHASE_BITS
    return (d + turn / 2) % turn - turn / 2


def fir_apply(x, coef):
    """The 21-tap FIR, coef holding every tap."""
    return np.convolve(x, coef)[: len(x)] / (1 << FIR_SHIFT)


def pattern_means(y, bits, centre):
    """Mean of y at bit centres for each pattern (b[k-1], b[k], b[k+1])."""
    sums = np.zeros(8)
    counts = np.zeros(8)
    for k in range(2, len(bits) - 16):
        pattern = bits[k - 1] << 2 | bits[k] << 1 | bits[k + 1]
        pos = k * SAMPLES_PER_BIT + centre
        i = int(np.floor(pos))
        frac = pos - i
        sums[pattern] += (1 - frac) * y[i] + frac * y[i + 1]
        counts[pattern] += 1
    return sums / counts


def trellis_levels(nbits=4000, seed=1):
    """Levels at the sampling phase of widest eye, in FIR output units."""
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, nbits)
    y = fir_apply(discriminate(modulate(bits)), fir_default())
    best = None
    for centre in np.arange(8.0, 18.0, 0.25):
        levels = pattern_means(y, bits, centre)
        opening = min(levels[[2, 3, 6, 7]]) - max(levels[[0, 1, 4, 5]])
        if best is None or opening > best[0]:
            best = (opening, centre, levels)
    return np.round(best[2]).astype(int), best[1]


def write_verilog(path):
    coef = fir_default()
    levels, _ = trellis_levels()
    lines = ["// Reset defaults of the FIR and trellis, written by model/pcmfm.py; do not edit.", ""]
    for k, c in enumerate(coef[: FIR_TAPS // 2 + 1]):
        lines.append(f"localparam signed [11:0] DEFAULT_FIR_COEF{k} = {'-' if c < 0 else ''}12'sd{abs(c)};")
    lines.append("")
    for k, v in enumerate(levels):
        lines.append(f"localparam signed [15:0] DEFAULT_LEVEL{k} = {'-' if v < 0 else ''}16'sd{abs(v)};")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    import sys
    if len(sys.argv) == 3 and sys.argv[1] == "--verilog":
        write_verilog(sys.argv[2])
    else:
        coef = fir_default()
        levels, centre = trellis_levels()
        print("fir", [int(c) for c in coef])
        print("levels", [int(v) for v in levels])
        print("sampling phase", centre)
