"""Bit synchronizer loop in the RTL's integer arithmetic, fed by the chain's post-detection signal, with fade trials.

Usage: python3 model/bitsync.py fade [--rules 1.0,1.2] [--timings 0,5,10,20,40] [--seeds 1] [--snr 7.9]
                                   [--ppm 0] [--depth 10] [--fade-us 5000] [--processes 3]
       python3 model/bitsync.py tolerance [--rules 1.0,1.2] [--ppm 0,1000] [--seeds 1] [--us 3000]
       python3 model/bitsync.py check [--rule 1.2]
       python3 model/bitsync.py vectors DIR [--scenarios ...]
       python3 model/bitsync.py compare DIR [--scenarios ...] [--rule 1.2]
       python3 model/bitsync.py list
"""

import argparse
import collections
import multiprocessing
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcmfm  # noqa: E402
import reference_receiver as receiver  # noqa: E402
import threshold  # noqa: E402

SAMPLES_PER_US = 80
THRESHOLD_DB = 7.9
FADE_DEPTH_DB = 10
FADE_US = 5000
BOUND_US = 150           # last bit of two exact frames in a row sent within this of the fade's end
BER_LIMIT = 3e-4         # at the threshold, with the bit rate off by the tolerance
TOLERANCE_PPM = 1000     # largest bit-rate offset the loop must track

# AGC as in the specification, code 32 at 300 LSB
AMPLITUDE = 300
AGC_WINDOW = 256
AGC_TARGET = 0x15F9
AGC_CODE = 32

# equalizer bursts: 512 samples one a cycle, a block every 736 core cycles
BURST = 512
BURST_CYCLES = 736

# LOOP CONSTANTS OF THE RTL
NCO_BITS = 24
HALF_SYMBOL = 1 << 23
STEP_LIMIT = 1 << 21
PROPORTIONAL_LIMIT = 1 << 22
ONE_SIXTH = 10923
LOOP_CYCLES = 8          # a new step reaches the NCO in the 8th cycle after the strobe's sample
KP_SHIFT = 5
KI_SHIFT = 10
FRAME_BITS = 256


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def ppm_of(integral):
    return integral / HALF_SYMBOL * 1e6


def integral_of(ppm):
    return int(round(ppm * 1e-6 * HALF_SYMBOL))


# RULES

@dataclass(frozen=True)
class Rule:
    name: str
    integral_limit: int      # integrator clamp, +-limit in NCO units (2**23 is the nominal step)
    hold_window: int = 0     # centres a detector window, 0 without the detector
    hold_count: int = 0      # trusted centres a window needs, or the integrator holds in the next one


RULES = {
    "1.0": Rule("1.0", 1 << 20),
    "1.2": Rule("1.2", 1 << 14),
    "limit13": Rule("limit13", 1 << 13),
    "limit15": Rule("limit15", 1 << 15),
    "limit16": Rule("limit16", 1 << 16),
    "limit17": Rule("limit17", 1 << 17),
    "hold": Rule("hold", 1 << 20, 64, 40),
}


# LOOP

class Loop:
    """Registers of the unit from the NCO to the loop filter, one strobe at a time.

    The Farrow branches depend on the samples alone, so they are formed for the whole
    input at once. A step computed at a centre reaches the NCO in the sample of the
    8th cycle after the centre's strobe, which the sample cycles decide.
    """

    def __init__(self, rule, kp=KP_SHIFT, ki=KI_SHIFT, levels=receiver.DEFAULT_LEVELS):
        self.rule = rule
        self.kp = kp
        self.ki = ki
        self.levels = [int(v) for v in levels]

    @staticmethod
    def farrow(x):
        """Coefficients c0 to c3 as registered at each sample's edge."""
        count = len(x)
        pad = np.concatenate([np.zeros(5, dtype=np.int64), np.asarray(x, dtype=np.int64)])
        # window k before the edge of sample n holds x[n - 1 - k]; the branches registered
        # at edge n - 1 become the coefficients at edge n
        w0 = pad[3: 3 + count]
        w1 = pad[2: 2 + count]
        w2 = pad[1: 1 + count]
        w3 = pad[0: count]
        b1 = 6 * w1 - 2 * w3 - 3 * w2 - w0
        b2 = (w3 - 2 * w2 + w1) >> 1
        b3 = 3 * w2 - 3 * w1 + w0 - w3
        c1 = (b1 * ONE_SIXTH) >> 16
        c3 = (b3 * ONE_SIXTH) >> 16
        return w2.tolist(), c1.tolist(), b2.tolist(), c3.tolist()

    def run(self, x, cycles, record=False):
        rule = self.rule
        limit = rule.integral_limit
        kp, ki = self.kp, self.ki
        levels = self.levels
        c0s, c1s, c2s, c3s = self.farrow(x)
        cycles = [int(c) for c in cycles]

        phase = 0
        step = HALF_SYMBOL
        pending = collections.deque()
        centre = True
        centre_last = 0
        midpoint_last = 0
        centre_sign_before = 0
        centre_index = 0
        proportional = 0
        integral = 0
        window_count = 0
        window_trusted = 0
        holding = False

        centres = []          # (sample, mu, value, integral)
        trace = [] if record else None   # outputs and loop filter in the cycle where the RTL shows them
        full = 1 << NCO_BITS
        for n in range(len(x)):
            cycle = cycles[n]
            while pending and cycle >= pending[0][0]:
                step = pending.popleft()[1]
            before = phase
            phase -= step
            if phase >= 0:
                continue
            phase += full

            # strobe: Farrow products
            mu = 255 if before >> 23 else (before >> 15) & 255
            index = (n - 4 + (1 if before >> 22 else 0)) & 31
            c1 = c1s[n]
            c3 = c3s[n]
            term1 = wrap((c1 * mu) >> 8, 19)
            coef3_mu = wrap((c3 * mu) >> 8, 18)
            mu_square = (mu * mu) >> 8
            partial = wrap(c0s[n] + term1, 19)
            term2 = wrap((c2s[n] * mu_square) >> 8, 17)
            term3 = wrap((coef3_mu * mu_square) >> 8, 18)
            value = saturate(wrap(partial + term2 + term3, 20), -32768, 32767)

            if not centre:
                midpoint_last = value >> 4
                centre = True
                continue
            centre = False

            # Gardner error and training error of the centre before
            difference = wrap((value - centre_last) >> 5, 12)
            timing_error = difference * midpoint_last
            pattern = ((centre_sign_before ^ 1) << 2) | ((centre_last < 0) ^ 1) << 1 | ((value < 0) ^ 1)
            level_error = wrap(centre_last - levels[pattern], 16)
            trusted = -2048 <= level_error <= 2047
            if record:
                trace.append((cycle + 4, "S", value))
                if trusted:
                    trace.append((cycle + 5, "T", centre_index, (level_error >> 6) & 63))

            # loop filter
            scaled = timing_error << 7
            proportional = saturate(scaled >> kp, -PROPORTIONAL_LIMIT, PROPORTIONAL_LIMIT - 1)
            if not holding:
                integral = saturate(integral + (scaled >> ki), -limit, limit - 1)
            correction = saturate(proportional + integral, -STEP_LIMIT, STEP_LIMIT - 1)
            pending.append((cycle + LOOP_CYCLES, HALF_SYMBOL + correction))
            if record:
                trace.append((cycle + 7, "I", integral, proportional))

            # signal detector of the hold rule
            if rule.hold_window:
                window_count += 1
                window_trusted += trusted
                if window_count == rule.hold_window:
                    holding = window_trusted < rule.hold_count
                    window_count = 0
                    window_trusted = 0

            centre_sign_before = 1 if centre_last < 0 else 0
            centre_last = value
            centre_index = index
            centres.append((n, mu, value, integral))
        return centres, trace


def burst_cycles(count, burst=BURST, period=BURST_CYCLES, first=0):
    n = np.arange(count)
    return first + (n // burst) * period + n % burst


# POST-DETECTION SIGNAL

def transmitted_phase(bits, samples, ppm):
    """Carrier phase at the ADC's sample instants, the transmitter fast by ppm."""
    shaped = threshold.premod_shaped(bits)
    phase = np.cumsum(np.pi * pcmfm.MOD_INDEX / pcmfm.OVERSAMPLE * shaped)
    positions = np.arange(samples) * pcmfm.OVERSAMPLE / pcmfm.SAMPLES_PER_BIT * (1 + ppm * 1e-6)
    if positions[-1] >= len(phase) - 1:
        raise SystemExit("too few bits for the samples")
    return np.interp(positions, np.arange(len(phase)), phase)


def agc_step(ratio):
    for limit, step in ((0.25, 6), (0.5, 3), (0.84, 1)):
        if ratio < limit:
            return step
    for limit, step in ((4.0, -6), (2.0, -3), (1.19, -1)):
        if ratio > limit:
            return step
    return 0


def adc_lanes(phase, amplitude, sigma, rng):
    """ADC samples with the AGC closing its loop after every window of 256 pairs."""
    count = len(phase)
    signal = amplitude * np.exp(1j * (phase + rng.uniform(0, 2 * np.pi)))
    noise = rng.normal(0, sigma, count) + 1j * rng.normal(0, sigma, count)
    x = signal + noise
    i = np.zeros(count, dtype=np.int64)
    q = np.zeros(count, dtype=np.int64)
    code = AGC_CODE
    codes = np.zeros(count // AGC_WINDOW + 1, dtype=np.int64)
    for w, start in enumerate(range(0, count, AGC_WINDOW)):
        part = x[start: start + AGC_WINDOW] * 10 ** ((code - AGC_CODE) / 20)
        i[start: start + AGC_WINDOW] = np.clip(np.round(part.real), -511, 511)
        q[start: start + AGC_WINDOW] = np.clip(np.round(part.imag), -511, 511)
        codes[w] = code
        window = slice(start, start + AGC_WINDOW)
        mean = np.mean((i[window] ** 2 + q[window] ** 2) // 16)
        code = min(63, max(0, code + agc_step(mean / AGC_TARGET)))
    return i, q, codes


def post_detection(i, q):
    """CORDIC angle of 14 bits, discriminator and the default FIR, rounded and saturated."""
    turn = 1 << pcmfm.PHASE_BITS
    angle = np.round(np.angle(i + 1j * q) / (2 * np.pi) * turn).astype(np.int64) % turn
    disc = np.diff(angle, prepend=angle[0])
    disc = (disc + turn // 2) % turn - turn // 2
    acc = np.convolve(disc, pcmfm.fir_default())[: len(disc)]
    return np.clip((acc + (1 << (pcmfm.FIR_SHIFT - 1))) >> pcmfm.FIR_SHIFT, -32768, 32767)


@dataclass
class Signal:
    bits: np.ndarray
    x: np.ndarray            # equalizer output, the reset taps passing the FIR output through
    ppm: float
    codes: np.ndarray


def make_signal(seed, samples, snr_db, ppm=0.0, fades=()):
    """fades: (first sample, last sample, depth in dB below the threshold) with the noise unchanged."""
    rng = np.random.default_rng(seed)
    nbits = int(samples / pcmfm.SAMPLES_PER_BIT * (1 + abs(ppm) * 1e-6)) + 64
    bits = rng.integers(0, 2, nbits)
    phase = transmitted_phase(bits, samples, ppm)
    sigma = AMPLITUDE / np.sqrt(2 * 10 ** (THRESHOLD_DB / 10))
    amplitude = np.full(samples, AMPLITUDE * 10 ** ((snr_db - THRESHOLD_DB) / 20))
    for first, last, depth in fades:
        amplitude[first: last] = AMPLITUDE * 10 ** (-depth / 20)
    i, q, codes = adc_lanes(phase, amplitude, sigma, rng)
    return Signal(bits, post_detection(i, q), ppm, codes)


# DETECTION AND EXACT FRAMES

def detected_bits(centres):
    values = np.array([c[2] for c in centres], dtype=float)
    return threshold.viterbi_streams(values[None, :])[0]


def sent_index(sample, ppm, centre_phase):
    """Bit whose centre the interpolant at this sample lies nearest, the transmitter fast by ppm."""
    return (sample - centre_phase) / pcmfm.SAMPLES_PER_BIT * (1 + ppm * 1e-6)


def frame_matches(detected, bits, centres, ppm, centre_phase, calibration, search):
    """For each frame of 256 detected bits: the sent bit of its first bit if it matches exactly, else None."""
    matches = []
    for f in range(len(detected) // FRAME_BITS):
        chunk = detected[f * FRAME_BITS: (f + 1) * FRAME_BITS]
        sample, mu = centres[f * FRAME_BITS][0], centres[f * FRAME_BITS][1]
        guess = int(round(sent_index(sample - 4 + mu / 256, ppm, centre_phase))) + calibration
        found = None
        for shift in sorted(range(-search, search + 1), key=abs):
            start = guess + shift
            if 0 <= start and start + FRAME_BITS <= len(bits) and np.array_equal(chunk, bits[start: start + FRAME_BITS]):
                found = start
                break
        matches.append(found)
    return matches


def calibrate(detected, bits, centres, ppm, centre_phase, frames=6):
    """Offset between the time estimate and the sent bits, from the first exact frames after the start."""
    wide = frame_matches(detected[: frames * FRAME_BITS * 2], bits, centres, ppm, centre_phase, 0, 64)
    offsets = []
    for f, found in enumerate(wide):
        if found is None:
            continue
        sample, mu = centres[f * FRAME_BITS][0], centres[f * FRAME_BITS][1]
        offsets.append(found - int(round(sent_index(sample - 4 + mu / 256, ppm, centre_phase))))
    if not offsets:
        return None
    return collections.Counter(offsets).most_common(1)[0][0]


def exact_frames_back(matches, centres, after_sample):
    """Sample of the last bit of the second of two exact frames in a row that start after after_sample."""
    for f in range(len(matches) - 1):
        if centres[f * FRAME_BITS][0] < after_sample:
            continue
        a, b = matches[f], matches[f + 1]
        if a is not None and b is not None and b == a + FRAME_BITS:
            return centres[(f + 2) * FRAME_BITS - 1][0]
    return None


# FADE TRIALS

PRE_US = 1500
AFTER_US = 2000


def fade_trial(task):
    rule_name, seed, timing_us, snr_db, ppm, depth, fade_us = task
    rule = RULES[rule_name]
    start = int(round((PRE_US + timing_us) * SAMPLES_PER_US))
    end = start + int(round(fade_us * SAMPLES_PER_US))
    samples = end + AFTER_US * SAMPLES_PER_US
    signal = make_signal(seed, samples, snr_db, ppm, [(start, end, depth)])
    centres, _ = Loop(rule).run(signal.x, burst_cycles(samples))
    _, centre_phase = pcmfm.trellis_levels()
    detected = detected_bits(centres)
    calibration = calibrate(detected, signal.bits, centres, ppm, centre_phase)
    result = dict(rule=rule_name, seed=seed, timing=timing_us, snr=snr_db, ppm=ppm, depth=depth, fade_us=fade_us)
    integrals = np.array([c[3] for c in centres])
    samples_at = np.array([c[0] for c in centres])
    in_fade = (samples_at >= start) & (samples_at < end)
    result["integral_before"] = int(integrals[samples_at < start][-1])
    result["integral_end"] = int(integrals[in_fade][-1])
    result["integral_peak"] = int(np.abs(integrals[in_fade]).max())
    result["limit"] = rule.integral_limit
    if calibration is None:
        result["back_us"] = None
        result["note"] = "no exact frame before the fade"
        return result
    matches = frame_matches(detected, signal.bits, centres, ppm, centre_phase, calibration, 8)
    before = exact_frames_back(matches, centres, 200 * SAMPLES_PER_US)
    back = exact_frames_back(matches, centres, end)
    result["locked_before"] = before is not None and before < start - 50 * SAMPLES_PER_US
    result["back_us"] = None if back is None else (back - end) / SAMPLES_PER_US
    return result


def fade_tasks(rules, seeds, timings, snr_db=THRESHOLD_DB, ppms=(0.0,), depths=(FADE_DEPTH_DB,), lengths=(FADE_US,)):
    return [(rule, seed, timing, snr_db, ppm, depth, length) for rule in rules for ppm in ppms for depth in depths
            for length in lengths for seed in seeds for timing in timings]


def print_fades(results):
    print(f"{'rule':>8} {'seed':>4} {'timing':>6} {'ppm':>5} {'depth':>5} {'fade us':>7} {'integral before':>15} "
          f"{'at fade end':>11} {'peak in fade':>12} {'ppm at end':>10} {'bits back us':>12}")
    for r in results:
        back = "never" if r["back_us"] is None else f"{r['back_us']:.1f}"
        print(f"{r['rule']:>8} {r['seed']:4d} {r['timing']:6.0f} {r['ppm']:5.0f} {r['depth']:5.1f} {r['fade_us']:7.0f} "
              f"{r['integral_before']:15,d} "
              f"{r['integral_end']:11,d} {r['integral_peak']:12,d} {ppm_of(r['integral_end']):10.0f} {back:>12}")


def summarize(results, bound_us):
    missed = 0
    for rule in sorted({r["rule"] for r in results}):
        rows = [r for r in results if r["rule"] == rule]
        backs = [r["back_us"] for r in rows]
        late = [b for b in backs if b is None or b > bound_us]
        unlocked = sum(not r.get("locked_before", False) for r in rows)
        missed += len(late) + unlocked
        known = [b for b in backs if b is not None]
        worst = "never" if any(b is None for b in backs) else f"{max(known):.1f} us"
        median = f"{np.median(known):.1f} us" if known else "none"
        peak = max(r["integral_peak"] for r in rows)
        print(f"{rule}: {len(rows)} fades, bits back over {bound_us} us or never in {len(late)}, "
              f"median {median}, worst {worst}, integrator peak {peak:,d} of {rows[0]['limit']:,d}"
              + (f", {unlocked} without exact frames before the fade" if unlocked else ""))
    return missed


# CLOCK TOLERANCE

def tolerance_trial(task):
    rule_name, seed, ppm, snr_db, microseconds = task[:5]
    rule = RULES[rule_name]
    samples = microseconds * SAMPLES_PER_US
    signal = make_signal(seed, samples, snr_db, ppm)
    centres, _ = Loop(rule).run(signal.x, burst_cycles(samples))
    _, centre_phase = pcmfm.trellis_levels()
    detected = detected_bits(centres)
    calibration = calibrate(detected, signal.bits, centres, ppm, centre_phase)
    settled = 300 * SAMPLES_PER_US
    integrals = np.array([c[3] for c in centres])
    samples_at = np.array([c[0] for c in centres])
    tail = integrals[samples_at >= settled]
    result = dict(rule=rule_name, seed=seed, ppm=ppm, snr=snr_db, mean_ppm=ppm_of(tail.mean()),
                  spread_ppm=ppm_of(tail.std()), at_limit=float(np.mean(np.abs(tail) >= rule.integral_limit - 1)))
    if calibration is None:
        result.update(frames=0, exact=0, errors=None, slips=None)
        return result
    matches = frame_matches(detected, signal.bits, centres, ppm, centre_phase, calibration, 8)
    first = next(f for f in range(len(matches)) if centres[f * FRAME_BITS][0] >= settled)
    counted = matches[first:]
    result["frames"] = len(counted)
    result["exact"] = sum(m is not None for m in counted)
    # bit errors against the best of a few alignments per frame
    errors = 0
    slips = 0
    expected = None
    for f in range(first, len(matches)):
        chunk = detected[f * FRAME_BITS: (f + 1) * FRAME_BITS]
        sample, mu = centres[f * FRAME_BITS][0], centres[f * FRAME_BITS][1]
        guess = int(round(sent_index(sample - 4 + mu / 256, ppm, centre_phase))) + calibration
        best = None
        for shift in range(-8, 9):
            start = guess + shift
            if start < 0 or start + FRAME_BITS > len(signal.bits):
                continue
            wrong = int(np.count_nonzero(chunk != signal.bits[start: start + FRAME_BITS]))
            if best is None or wrong < best[0]:
                best = (wrong, start)
        errors += best[0]
        if expected is not None and best[1] != expected:
            slips += 1
        expected = best[1] + FRAME_BITS
    result["errors"] = errors
    result["slips"] = slips
    return result


# TARGETS

def check(rule_name, processes):
    """The fade and tolerance targets of the specification; the number of misses."""
    timings = [0.0, 5.0, 10.0, 20.0, 40.0]
    tasks = fade_tasks([rule_name], [1, 2], timings)
    tasks += fade_tasks([rule_name], [1], timings, ppms=(-TOLERANCE_PPM, TOLERANCE_PPM))
    fades = pool_map(fade_trial, tasks, processes)
    print(f"5 ms fades to {THRESHOLD_DB - FADE_DEPTH_DB:.1f} dB from {THRESHOLD_DB} dB, bits back within {BOUND_US} us")
    print_fades(fades)
    missed = summarize(fades, BOUND_US)

    tasks = [(rule_name, 1, ppm, THRESHOLD_DB, 3000) for ppm in (-TOLERANCE_PPM, 0.0, TOLERANCE_PPM)]
    print(f"bit rate off by up to {TOLERANCE_PPM} ppm at {THRESHOLD_DB} dB, 3 ms, BER at most {BER_LIMIT:g}, no slip")
    for r in pool_map(tolerance_trial, tasks, processes):
        bits = r["frames"] * FRAME_BITS
        ber = None if r["errors"] is None or bits == 0 else r["errors"] / bits
        good = ber is not None and ber <= BER_LIMIT and r["slips"] == 0
        missed += not good
        shown = "no exact frame" if ber is None else f"{r['errors']} errors in {bits} bits ({ber:.1e}), {r['slips']} slips"
        print(f"{r['ppm']:+7.0f} ppm: {shown}, integrator mean {r['mean_ppm']:+.0f} ppm, "
              f"at its limit {100 * r['at_limit']:.1f}% of centres: {'pass' if good else 'FAIL'}")
    return missed


# UNIT TESTBENCH VECTORS
# Each scenario folder holds config.txt (kp, ki, the 8 levels, 1 for the loop
# measurement) and input.txt, a line a sample "gap value" (idle cycles ahead of
# it) or a reset "R idle length" (rst_n low after idle cycles, for length
# cycles). The testbench writes outputs.txt: "S cycle value" at sym_valid,
# "T cycle index error" at train_valid and "I cycle integral proportional" when
# the loop filter has been loaded, with cycle 0 the first after the starting
# reset.

SCENARIOS = ("acquire", "fade", "offset", "extremes", "gaps", "resets", "levels", "loop")


def random_gaps(rng, count, burst=True):
    if burst:
        gaps = np.zeros(count, dtype=np.int64)
        gaps[BURST::BURST] = BURST_CYCLES - BURST
        return gaps
    gaps = np.where(rng.random(count) < 0.5, 0, rng.integers(1, 13, count))
    gaps[rng.random(count) < 0.002] = 300
    return gaps


def scenario(name):
    """Samples, gaps, resets and settings of one testbench scenario."""
    rng = np.random.default_rng(["acquire", "fade", "offset", "extremes", "gaps", "resets", "levels",
                                 "loop"].index(name) + 100)
    kp, ki = KP_SHIFT, KI_SHIFT
    levels = list(receiver.DEFAULT_LEVELS)
    resets = []
    burst = True
    loop = 0
    if name == "acquire":
        x = make_signal(101, 1000 * SAMPLES_PER_US, THRESHOLD_DB).x
    elif name == "fade":
        start = 500 * SAMPLES_PER_US
        end = start + FADE_US * SAMPLES_PER_US
        x = make_signal(102, end + 1000 * SAMPLES_PER_US, THRESHOLD_DB, 0.0, [(start, end, FADE_DEPTH_DB)]).x
    elif name == "offset":
        x = make_signal(103, 1000 * SAMPLES_PER_US, THRESHOLD_DB, TOLERANCE_PPM).x
        kp, ki = 4, 8
    elif name == "extremes":
        # full-scale samples saturate the interpolant, the proportional term, the integrator and the step
        x = np.concatenate([rng.choice([-32768, 32767], 4000), rng.integers(-32768, 32768, 16000)])
        kp, ki = 0, 0
        burst = False
    elif name == "gaps":
        x = make_signal(105, 500 * SAMPLES_PER_US, 12.0, -3000).x
        kp, ki = 6, 9
        burst = False
    elif name == "resets":
        x = make_signal(106, 600 * SAMPLES_PER_US, THRESHOLD_DB).x
        resets = sorted(int(v) for v in rng.integers(1000, len(x) - 1000, 6))
        burst = False
    elif name == "levels":
        x = make_signal(107, 300 * SAMPLES_PER_US, 12.0).x
        levels = [int(v) for v in rng.integers(-12000, 12000, 8)]
        ki = 12
    elif name == "loop":
        # 5% fast, which the loop cannot follow, so the strobes fall at every phase of the samples
        x = make_signal(108, 200 * SAMPLES_PER_US, 20.0, 50000).x
        loop = 1
        burst = None
    else:
        raise SystemExit(f"no scenario {name}")
    gaps = np.zeros(len(x), dtype=np.int64) if burst is None else random_gaps(rng, len(x), burst)
    reset_plan = {index: (int(rng.integers(0, 3)), int(rng.integers(1, 19))) for index in resets}
    return dict(x=np.asarray(x, dtype=np.int64), gaps=gaps, kp=kp, ki=ki, levels=levels, resets=reset_plan,
                loop=loop)


def write_vectors(folder, name):
    plan = scenario(name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.txt"), "w") as out:
        out.write(f"{plan['kp']} {plan['ki']} {' '.join(str(v) for v in plan['levels'])} {plan['loop']}\n")
    with open(os.path.join(folder, "input.txt"), "w") as out:
        for n, (gap, value) in enumerate(zip(plan["gaps"], plan["x"])):
            if n in plan["resets"]:
                idle, length = plan["resets"][n]
                out.write(f"R {idle} {length}\n")
            out.write(f"{gap} {value}\n")
    return plan


def expected_trace(plan, rule):
    """Outputs of the scenario, one loop run a stretch between resets; a reset cuts what was in flight."""
    x, gaps = plan["x"], plan["gaps"]
    loop = Loop(rule, plan["kp"], plan["ki"], plan["levels"])
    trace = []
    cycle = -1
    first = 0
    cuts = sorted(plan["resets"]) + [len(x)]
    for cut in cuts:
        cycles = []
        for n in range(first, cut):
            cycle += int(gaps[n]) + 1
            cycles.append(cycle)
        _, part = loop.run(x[first:cut], cycles, record=True)
        if cut < len(x):
            idle, length = plan["resets"][cut]
            asserted = cycle + 1 + idle
            part = [event for event in part if event[0] <= asserted]
            cycle = asserted + length - 1
        trace += part
        first = cut
    return sorted(trace, key=lambda event: (event[0], "SIT".index(event[1])))


def read_outputs(path):
    events = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0] not in ("S", "T", "I"):
                continue
            events.append((int(fields[1]), fields[0]) + tuple(int(v) for v in fields[2:]))
    return sorted(events, key=lambda event: (event[0], "SIT".index(event[1])))


def compare(folder, name, rule):
    """Every output of the testbench against the model, cycle and value."""
    path = os.path.join(folder, "outputs.txt")
    if not os.path.exists(path):
        print(f"BITSYNC FAIL {name}: no {path}")
        return False
    got = read_outputs(path)
    want = expected_trace(scenario(name), rule)
    counts = collections.Counter(event[1] for event in want)
    for k, (a, b) in enumerate(zip(got, want)):
        if a != b:
            print(f"BITSYNC FAIL {name}: output {k} is {a}, the model gives {b}")
            return False
    if len(got) != len(want):
        print(f"BITSYNC FAIL {name}: {len(got)} outputs, the model gives {len(want)}")
        return False
    integrals = [event[2] for event in want if event[1] == "I"]
    print(f"BITSYNC PASS {name}: {counts['S']} symbols, {counts['T']} training errors and {counts['I']} loop "
          f"filter loads as the model, integrator {min(integrals)} to {max(integrals)}")
    return True


# MAIN

def pool_map(function, tasks, processes):
    if processes <= 1:
        return [function(t) for t in tasks]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(function, tasks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=("fade", "tolerance", "vectors", "compare", "check", "list"))
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--rules", default="1.0,1.2")
    parser.add_argument("--timings", default="0,5,10,20,40")
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--snr", type=float, default=THRESHOLD_DB)
    parser.add_argument("--ppm", default="0")
    parser.add_argument("--depth", default=str(FADE_DEPTH_DB))
    parser.add_argument("--fade-us", default=str(FADE_US))
    parser.add_argument("--us", type=int, default=3000)
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--scenarios", default=" ".join(SCENARIOS))
    parser.add_argument("--rule", default="1.2")
    args = parser.parse_args()

    rules = args.rules.split(",")
    seeds = [int(s) for s in args.seeds.split(",")]
    if args.command == "fade":
        tasks = fade_tasks(rules, seeds, [float(t) for t in args.timings.split(",")], args.snr,
                           [float(p) for p in args.ppm.split(",")], [float(d) for d in args.depth.split(",")],
                           [float(u) for u in args.fade_us.split(",")])
        results = pool_map(fade_trial, tasks, args.processes)
        print_fades(results)
        summarize(results, BOUND_US)
    elif args.command == "check":
        missed = check(args.rule, args.processes)
        print(f"bitsync model check ({args.rule}): {'PASS' if missed == 0 else f'FAIL, {missed} targets missed'}")
        if missed:
            sys.exit(1)
    elif args.command == "list":
        print(" ".join(SCENARIOS))
    elif args.command == "vectors":
        for name in args.scenarios.split():
            write_vectors(os.path.join(args.folder, name), name)
    elif args.command == "compare":
        failed = [name for name in args.scenarios.split()
                  if not compare(os.path.join(args.folder, name), name, RULES[args.rule])]
        if failed:
            raise SystemExit(f"BITSYNC FAIL: {' '.join(failed)} differ from the model ({args.rule})")
    elif args.command == "tolerance":
        tasks = [(rule, seed, float(p), args.snr, args.us) for rule in rules for seed in seeds
                 for p in args.ppm.split(",")]
        for r in pool_map(tolerance_trial, tasks, args.processes):
            print(r)


if __name__ == "__main__":
    main()
