"""Block LMS equalizer in the RTL's integer arithmetic, its stability bound, and the tracking run's level steps."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcmfm  # noqa: E402
import reference_receiver as receiver  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# EQUALIZER
BLOCK = 512
TRAIN_DELAY = 20
UNITY = 16384
CYCLES_PER_BLOCK = 736   # 512 samples at 80 MS/s in 115 MHz cycles

# INPUT AND AGC, as the chip bench drives them
FILE_AMPLITUDE = 8192
TARGET_AMPLITUDE = 300.0
AGC_TARGET = 0x15F9
AGC_WINDOW = 256
GAIN_LATENCY = 10        # pairs from a gain change to the first pair driven with it
SAMPLE_RATE_MHZ = 80.0
DEFAULT_LEVELS = list(receiver.DEFAULT_LEVELS)


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return high if value > high else (-high - 1 if value < -high - 1 else value)


# SIGNAL

def signal_table(name="pcmfm_fast.hex"):
    words = [int(line, 16) for line in open(os.path.join(CASES, name)) if line.strip()]
    words = np.array(words, dtype=np.int64)
    i = ((words >> 16) & 0xFFFF).astype(np.int64)
    q = (words & 0xFFFF).astype(np.int64)
    i = np.where(i >= 32768, i - 65536, i)
    q = np.where(q >= 32768, q - 65536, q)
    return i, q


def offset_table(ppm):
    """The bench's bits sent ppm fast (positive) or slow against the ADC, a whole number of samples a period."""
    import generate_cases
    samples = int(round(len(bit_table()) * pcmfm.SAMPLES_PER_BIT / (1.0 + ppm * 1e-6)))
    iq = generate_cases.resampled_signal(bit_table(), samples)
    return (np.round(iq.real * FILE_AMPLITUDE).astype(np.int64), np.round(iq.imag * FILE_AMPLITUDE).astype(np.int64))


def bit_table():
    return np.array([int(line, 16) for line in open(os.path.join(CASES, "pcmfm_bits.hex")) if line.strip()])


def adc(values, scale):
    """The bench's ADC: scale, clip to +-511, round half away from zero."""
    v = np.clip(values * scale, -511.0, 511.0)
    return np.where(v >= 0, np.floor(v + 0.5), -np.floor(0.5 - v)).astype(np.int64)


# CORDIC, DISCRIMINATOR AND FIR, as the RTL computes them

def cordic(i, q):
    """Angle bits 13:1 of the vectoring CORDIC for arrays of 10-bit I and Q."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    x = np.abs(i) + np.abs(q)
    y = np.where(q >= 0, -i, i) + np.where(i < 0, -q, q)
    quadrant = ((q < 0).astype(np.int64) << 1) | ((i < 0) ^ (q < 0)).astype(np.int64)
    z = (quadrant << 12) | (1 << 11)
    x = x * 4
    y = y * 4
    angles = [1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1]
    for n, angle in enumerate(angles):
        shift = n + 1
        d = y >= 0
        x_next = np.where(d, x + (y >> shift), x - (y >> shift))
        y = np.where(d, y - (x >> shift), y + (x >> shift))
        x = x_next
        z = z + np.where(d, angle, -angle)
    return (z & 0x3FFF) >> 1


def discriminate(angle, previous=0):
    """13-bit phase steps between successive angles (the FIR keeps bits 13:1 of the 14-bit step)."""
    angle = np.asarray(angle, dtype=np.int64)
    before = np.concatenate([[previous], angle[:-1]])
    step = (angle - before) & 0x1FFF
    return np.where(step >= 4096, step - 8192, step)


class Fir:
    """Symmetric 21-tap FIR on 13-bit steps, sum + 128 >> 8, saturated to 16 bits."""

    def __init__(self, coef=None):
        half = pcmfm.fir_default() if coef is None else np.asarray(coef)
        self.taps = np.concatenate([half[:11], half[:10][::-1]]).astype(np.int64)
        self.history = np.zeros(20, dtype=np.int64)

    def run(self, steps):
        line = np.concatenate([self.history, steps])
        total = np.convolve(line, self.taps)[20: 20 + len(steps)] + 128
        self.history = line[-20:]
        return np.clip(total >> 8, -32768, 32767)


class Agc:
    def __init__(self, target=AGC_TARGET):
        self.gain = 32
        self.target = target
        self.changes = []

    def step(self, mean):
        t = self.target
        if 4 * mean < t:
            return 6
        if 2 * mean < t:
            return 3
        if 25 * mean < 21 * t:
            return 1
        if mean > 4 * t:
            return -6
        if mean > 2 * t:
            return -3
        if 100 * mean > 119 * t:
            return -1
        return 0

    def window(self, i, q):
        mean = int(np.sum(i * i + q * q)) >> 12
        new = min(63, max(0, self.gain + self.step(mean)))
        changed = new != self.gain
        self.gain = new
        return changed


# EQUALIZER
# Bit-exact to the RTL block by block: outputs, matched errors, gradient sums and taps.

RULES = {
    "1.0": {"minimum_shift": 0, "maximum_shift": 15, "leak": None, "taps": 4, "spacing": 1, "centre": 2},   # 1.0, 1.1
    "1.2": {"minimum_shift": 7, "maximum_shift": 11, "leak": 4, "taps": 4, "spacing": 1, "centre": 2},
    "1.3": {"minimum_shift": 7, "maximum_shift": 10, "leak": 4, "taps": 4, "spacing": 2, "centre": 1},
}
QUEUE_DEPTH = 8


class Equalizer:
    """Taps in Q2.14. An error is applied when its sample is TRAIN_DELAY samples down the line."""

    def __init__(self, shift=10, adapt=True, bypass=False, rule="1.2", taps=None, spacing=None, centre=None):
        self.rule = rule
        self.minimum_shift = RULES[rule]["minimum_shift"]
        self.maximum_shift = RULES[rule]["maximum_shift"]
        self.leak = RULES[rule]["leak"]
        self.count = RULES[rule]["taps"] if taps is None else taps
        self.spacing = RULES[rule]["spacing"] if spacing is None else spacing
        self.centre = RULES[rule]["centre"] if centre is None else centre
        # samples from the newest filter input to the last tap's
        self.span = (self.count - 1) * self.spacing
        self.identity = [UNITY if t == self.centre else 0 for t in range(self.count)]
        self.shift = shift
        self.adapt = adapt
        self.bypass = bypass
        self.collect = False
        self.vectors = []
        self.reset()

    def reset(self):
        self.taps = list(self.identity)
        self.line = np.zeros(TRAIN_DELAY + self.span + 1, dtype=np.int64)
        self.samples = 0
        self.queue = []           # (arrival cycle, index, error)
        self.gradient = [0] * self.count
        self.opening = [0] * self.count
        self.matched = []

    def effective_shift(self):
        return min(max(self.shift, self.minimum_shift), self.maximum_shift)

    def filter(self, block):
        """Outputs of one block with the current taps; the line takes the block."""
        history = TRAIN_DELAY + self.span + 1
        x = np.concatenate([self.line[-history:], np.asarray(block, dtype=np.int64)])
        self.line = x
        if self.bypass:
            first = history - self.centre * self.spacing
            return x[first: first + len(block)].copy()
        total = np.full(len(block), 8192, dtype=np.int64)
        for t in range(self.count):
            first = history - t * self.spacing
            total += self.taps[t] * x[first: first + len(block)]
        return np.clip(total >> 14, -32768, 32767)

    def sample(self, n):
        """Input sample n since reset (0 before the first)."""
        if n < 0:
            return 0
        return int(self.line[n - (self.samples - len(self.line))])

    def train(self, events, pass_start):
        """Errors matched in the read pass of the block just filtered, then the update.

        events holds (cycle, index, error), the cycle being the one in which
        train_valid is high; sample k of the block enters the line in cycle
        pass_start + 2 + k."""
        first = self.samples
        self.samples += BLOCK
        self.queue.extend(events)
        gradient = list(self.opening)
        matched = 0
        for k in range(BLOCK):
            cycle = pass_start + 2 + k
            count = first + k
            if len([e for e in self.queue if e[0] < cycle]) > QUEUE_DEPTH:
                raise RuntimeError("training queue overflow")
            if self.queue and self.queue[0][0] < cycle:
                _, index, error = self.queue[0]
                age = (count - index) & 31
                if age >= TRAIN_DELAY:
                    self.queue.pop(0)
                if age == TRAIN_DELAY:
                    e = wrap(error, 6)
                    vector = [self.sample(count - TRAIN_DELAY - t * self.spacing) for t in range(self.count)]
                    for t in range(self.count):
                        gradient[t] += e * (vector[t] >> 4)
                    if self.collect:
                        self.vectors.append(vector)
                    matched += 1
        self.matched.append(matched)
        self.gradient = [wrap(g, 26) for g in gradient]
        # the next block's sums open with the leak of the taps before this update
        if self.leak is not None:
            self.opening = [(self.taps[t] - self.identity[t]) << self.leak for t in range(self.count)]
        if self.adapt and not self.bypass:
            shift = self.effective_shift() + 3
            for t in range(self.count):
                self.taps[t] = saturate(self.taps[t] - (self.gradient[t] >> shift), 16)
        return matched


# BIT SYNCHRONIZER, cycle by cycle as the RTL

HALF_SYMBOL = 0x800000
ONE_SIXTH = 10923


class Bitsync:
    REGISTERS = ("strobe_valid f1_valid f2_valid interp_valid error_valid product_valid terms_valid "
                 "window0 window1 window2 window3 branch1_sum branch2_sum branch3_sum branch0_sample "
                 "coef0 coef1 coef2 coef3 sample_count nco_phase mu strobe_index "
                 "f1_term1 f1_coef3_mu f1_mu_square f1_coef2 f1_coef0 f1_index "
                 "f2_partial f2_term2 f2_term3 f2_index interp interp_index interp_centre "
                 "centre_last midpoint_last centre_index centre_sign_before train_valid "
                 "gardner_difference gardner_midpoint train_error train_index timing_error "
                 "proportional integral").split()

    # integrator width: release 1.0's saturates at 2^20, release 1.2's at 2^14
    INTEGRAL_BITS = {"1.0": 21, "1.2": 15}
    release = "1.0"

    def __init__(self, levels=DEFAULT_LEVELS, kp=5, ki=10):
        self.levels = list(levels)
        self.integral_bits = self.INTEGRAL_BITS[Bitsync.release]
        self.kp = kp
        self.ki = ki
        self.reset()

    def reset(self):
        self.r = {name: 0 for name in self.REGISTERS}
        self.r["nco_step"] = HALF_SYMBOL
        self.symbols = []        # (sample index of the centre, value)

    def cycle(self, valid, data):
        """One core cycle; returns (index, error) when train_valid is high in this cycle."""
        r = self.r
        n = dict(r)
        out = (r["train_index"], r["train_error"]) if r["train_valid"] else None
        centre_event = r["interp_valid"] and r["interp_centre"]
        nco_next = r["nco_phase"] - r["nco_step"]
        borrow = nco_next < 0

        n["strobe_valid"] = valid and borrow
        n["f1_valid"] = r["strobe_valid"]
        n["f2_valid"] = r["f1_valid"]
        n["interp_valid"] = r["f2_valid"]
        n["error_valid"] = centre_event
        n["product_valid"] = r["error_valid"]
        n["terms_valid"] = r["product_valid"]

        if valid:
            w0, w1, w2, w3 = r["window0"], r["window1"], r["window2"], r["window3"]
            n["window0"] = wrap(data, 16)
            n["window1"], n["window2"], n["window3"] = w0, w1, w2
            n["branch1_sum"] = wrap(6 * w1 - 2 * w3 - 3 * w2 - w0, 20)
            n["branch2_sum"] = wrap(w3 - 2 * w2 + w1, 18) >> 1
            n["branch3_sum"] = wrap(3 * w2 - 3 * w1 + w0 - w3, 19)
            n["branch0_sample"] = w2
            n["coef1"] = wrap((r["branch1_sum"] * ONE_SIXTH) >> 16, 19)
            n["coef2"] = r["branch2_sum"]
            n["coef3"] = wrap((r["branch3_sum"] * ONE_SIXTH) >> 16, 18)
            n["coef0"] = r["branch0_sample"]
            n["sample_count"] = (r["sample_count"] + 1) & 31
            phase = r["nco_phase"]
            n["nco_phase"] = nco_next & 0xFFFFFF
            n["mu"] = 0xFF if phase >> 23 else (phase >> 15) & 0xFF
            n["strobe_index"] = (r["sample_count"] - 4 + ((phase >> 22) & 1 | phase >> 23)) & 31

        if r["strobe_valid"]:
            n["f1_term1"] = wrap((r["coef1"] * r["mu"]) >> 8, 19)
            n["f1_coef3_mu"] = wrap((r["coef3"] * r["mu"]) >> 8, 18)
            n["f1_mu_square"] = (r["mu"] * r["mu"]) >> 8
            n["f1_coef2"] = r["coef2"]
            n["f1_coef0"] = r["coef0"]
            n["f1_index"] = r["strobe_index"]

        if r["f1_valid"]:
            n["f2_partial"] = wrap(r["f1_coef0"] + r["f1_term1"], 19)
            n["f2_term2"] = wrap((r["f1_coef2"] * r["f1_mu_square"]) >> 8, 17)
            n["f2_term3"] = wrap((r["f1_coef3_mu"] * r["f1_mu_square"]) >> 8, 18)
            n["f2_index"] = r["f1_index"]

        if r["f2_valid"]:
            total = r["f2_partial"] + r["f2_term2"] + r["f2_term3"]
            n["interp"] = saturate(wrap(total, 20), 16)
            n["interp_index"] = r["f2_index"]
            n["interp_centre"] = not r["interp_centre"]

        interp = r["interp"]
        centre_last = r["centre_last"]
        if r["interp_valid"]:
            if r["interp_centre"]:
                n["centre_last"] = interp
                n["centre_index"] = r["interp_index"]
                n["centre_sign_before"] = centre_last < 0
                self.symbols.append((r["interp_index"], interp))
            else:
                n["midpoint_last"] = interp >> 4

        pattern = (0 if r["centre_sign_before"] else 4) | (0 if centre_last < 0 else 2) | (0 if interp < 0 else 1)
        level_error = wrap(centre_last - self.levels[pattern], 16)
        trusted = -2048 <= level_error < 2048
        n["train_valid"] = centre_event and trusted
        if centre_event:
            n["gardner_difference"] = wrap((interp - centre_last) >> 5, 12)
            n["gardner_midpoint"] = r["midpoint_last"]
            n["train_error"] = (level_error >> 6) & 63
            n["train_index"] = r["centre_index"]

        if r["error_valid"]:
            n["timing_error"] = wrap(r["gardner_difference"] * r["gardner_midpoint"], 24)

        if r["product_valid"]:
            scaled = r["timing_error"] * 128
            proportional = scaled >> self.kp
            integral = r["integral"] + (scaled >> self.ki)
            n["proportional"] = saturate(proportional, 23)
            n["integral"] = saturate(integral, self.integral_bits)

        if r["terms_valid"]:
            correction = r["proportional"] + r["integral"]
            if correction > 0x1FFFFF:
                n["nco_step"] = HALF_SYMBOL + 0x1FFFFF
            elif correction < -0x200000:
                n["nco_step"] = HALF_SYMBOL - 0x200000
            else:
                n["nco_step"] = HALF_SYMBOL + correction

        self.r = n
        return out


# RECEIVER CHAIN

class Receiver:
    """Pairs to symbol values: AGC, CORDIC, discriminator, FIR, equalizer and bit synchronizer.

    The pairs follow the bench: the lanes carry the 122 ppm fast signal at the
    input level, scaled by the gain code, and the pairing issues the search's
    offsets in turn until its lock."""

    def __init__(self, shift, rule="1.2", level_db=0.0, lock_us=62.0, correct_offset=1, ppm=0, snr_db=None, seed=1):
        self.table_i, self.table_q = signal_table() if ppm == 0 else offset_table(ppm)
        self.period = len(self.table_i)
        # noise at the amplifier input as the bench adds it, amplitude^2 / 2 sigma^2 at the target level
        self.sigma = 0.0 if snr_db is None else TARGET_AMPLITUDE / np.sqrt(2.0 * 10.0 ** (snr_db / 10.0))
        self.rng = np.random.default_rng(seed)
        self.offset_schedule = [(0, 0)]      # (first pair, pairing error in samples) after the lock
        self.agc = Agc()
        self.fir = Fir()
        self.equalizer = Equalizer(shift=shift, rule=rule)
        self.bitsync = Bitsync()
        self.lock_pairs = int(lock_us * SAMPLE_RATE_MHZ)
        self.correct_offset = correct_offset
        self.pairs = 0
        self.gain_schedule = [(0, 32)]
        self.level_schedule = [(0, TARGET_AMPLITUDE * 10.0 ** (level_db / 20.0))]
        self.amplitude = self.level_schedule[0][1]
        self.last_angle = 0
        self.pending = np.zeros(0, dtype=np.int64)
        self.cycle = 0
        self.tap_history = []        # (us at the update, taps)
        self.symbol_times = []
        self.record = None           # list of blocks for the unit testbench

    def set_level(self, level_db, pair):
        self.level_schedule.append((pair, TARGET_AMPLITUDE * 10.0 ** (level_db / 20.0)))

    def now(self):
        return self.pairs / SAMPLE_RATE_MHZ

    def window(self, consume=True):
        """256 pairs through the AGC and the FIR, and every full block through the equalizer."""
        n = np.arange(self.pairs, self.pairs + AGC_WINDOW)
        gains = np.full(AGC_WINDOW, self.gain_schedule[0][1])
        for first, code in self.gain_schedule:
            gains[n >= first] = code
        amplitudes = np.full(AGC_WINDOW, self.level_schedule[0][1])
        for first, amplitude in self.level_schedule:
            amplitudes[n >= first] = amplitude
        self.amplitude = amplitudes[-1]
        q_index = n
        if self.pairs < self.lock_pairs:
            offset = (self.pairs // AGC_WINDOW) % 9 - 4
            q_index = n - (offset - self.correct_offset)
        else:
            q_index = n.copy()
            for first, error in self.offset_schedule:
                q_index[n >= first] = n[n >= first] - error
        gain_scale = 10.0 ** ((gains - 32) / 20.0)
        i_in = self.table_i[n % self.period] * amplitudes / FILE_AMPLITUDE
        q_in = self.table_q[q_index % self.period] * amplitudes / FILE_AMPLITUDE
        if self.sigma > 0:
            i_in = i_in + self.sigma * self.rng.standard_normal(AGC_WINDOW)
            q_in = q_in + self.sigma * self.rng.standard_normal(AGC_WINDOW)
        i = adc(i_in, gain_scale)
        q = adc(q_in, gain_scale)
        if self.agc.window(i, q):
            self.gain_schedule.append((self.pairs + AGC_WINDOW + GAIN_LATENCY, self.agc.gain))
        angle = cordic(i, q)
        steps = discriminate(angle, self.last_angle)
        self.last_angle = int(angle[-1])
        self.pending = np.concatenate([self.pending, self.fir.run(steps)])
        self.pairs += AGC_WINDOW
        while consume and len(self.pending) >= BLOCK:
            self.block(self.pending[:BLOCK])
            self.pending = self.pending[BLOCK:]

    def block(self, samples):
        """One read pass: outputs into the bit synchronizer, its errors back, and the update."""
        eq = self.equalizer
        settings = (eq.shift, eq.adapt, eq.bypass)
        output = eq.filter(samples)
        start = self.cycle
        events = []
        for k in range(BLOCK + 24):
            event = self.bitsync.cycle(k < BLOCK, int(output[k]) if k < BLOCK else 0)
            if event:
                events.append((start + 5 + k, event[0], event[1]))
        eq.train(events, start)
        if self.record is not None:
            self.record.append({"samples": [int(v) for v in samples], "output": [int(v) for v in output],
                                "events": [(c - start, i, e) for c, i, e in events], "taps": list(eq.taps),
                                "shift": settings[0], "adapt": settings[1], "bypass": settings[2], "reset": None})
        self.symbol_times.extend([self.now()] * (len(self.bitsync.symbols) - len(self.symbol_times)))
        self.cycle += CYCLES_PER_BLOCK
        self.tap_history.append((self.now(), list(eq.taps)))

    def run_us(self, duration):
        end = self.pairs + duration * SAMPLE_RATE_MHZ
        while self.pairs < end:
            self.window()

    def last_change(self):
        return self.gain_schedule[-1][0] / SAMPLE_RATE_MHZ if len(self.gain_schedule) > 1 else 0.0

    def settle(self, limit_us=150.0):
        """As the bench waits: no gain change for 4.5 windows since the level changed."""
        since = self.now()
        end = since + limit_us
        while self.now() < end:
            self.window()
            since = max(since, self.last_change())
            if self.now() - since > 4.5 * AGC_WINDOW / SAMPLE_RATE_MHZ:
                return True
        return False


# TRACKING RUN

STEPS_DB = (-28.0, -2.0, -40.0, 40.0, 0.0)
THRESHOLDS = (0.25, 0.5, 0.84, 1.19, 2.0, 4.0)
TIMINGS_US = (0, 2, 5, 10, 15, 20, 25, 30, 35, 40, 45, 50)
HOLD_US = 640.0          # each level held 100 blocks in the held schedule
TAIL_US = 300.0


def tracking(shift, delay_us, rule="1.2", hold_us=None, ppm=0):
    """The chip bench's tracking run: level steps from delay_us after the lock, the gain rule's probes, then bits.

    With hold_us each level is held that long after the AGC settles, so that the
    return of the taps after each step is timed on its own."""
    rx = Receiver(shift, rule=rule, ppm=ppm)
    step = int((rx.lock_pairs / SAMPLE_RATE_MHZ + delay_us) * SAMPLE_RATE_MHZ)
    phase = step % AGC_WINDOW
    marks = []
    settled = []
    for level in STEPS_DB:
        rx.set_level(level, step)
        marks.append((step / SAMPLE_RATE_MHZ, level))
        while rx.pairs <= step:
            rx.window()
        rx.settle()
        settled.append(rx.now())
        if hold_us:
            rx.run_us(hold_us)
        step = rx.pairs + phase
    for threshold in THRESHOLDS:
        for side in (0.99, 1.01):
            rx.settle(120.0)
            mean = (rx.amplitude * 10 ** ((rx.agc.gain - 32) / 20)) ** 2 / 16
            rx.agc.target = int(round(mean / (threshold * side)))
            rx.run_us(2 * AGC_WINDOW / SAMPLE_RATE_MHZ)
            rx.agc.target = AGC_TARGET
    rx.settle(120.0)
    marks.append((rx.now(), None))
    rx.settled = settled
    rx.run_us(TAIL_US)
    return rx, marks


def reference(shift, rule, level_db, duration_us, ppm=0):
    """The same receiver held at one level from the start: its taps are the converged taps for that level."""
    rx = Receiver(shift, rule=rule, level_db=level_db, ppm=ppm)
    rx.run_us(duration_us)
    return np.array([t for _, t in rx.tap_history])


def step_returns(rx, marks, references, bound):
    """For each step: the largest tap distance from the level's reference, and the blocks until it stays within bound."""
    taps = np.array([t for _, t in rx.tap_history])
    times = np.array([t for t, _ in rx.tap_history])
    result = []
    for m, (start, level) in enumerate(marks[:-1]):
        end = marks[m + 1][0]
        ref = references[level]
        inside = np.flatnonzero((times > start) & (times <= end) & (np.arange(len(times)) < len(ref)))
        distance = np.abs(taps[inside] - ref[inside]).max(axis=1)
        outside = np.flatnonzero(distance > bound)
        back = 0 if len(outside) == 0 else int(outside[-1]) + 1
        result.append({"level": level, "start": start, "peak": int(distance.max()),
                       "back": back if back < len(distance) else None, "blocks": len(distance),
                       "end_distance": int(distance[-1])})
    return result


def frame_errors(rx, start_us, frame=256):
    """Wrong bits in each frame of detected bits from start_us, at the frame's best offset in the bit table."""
    bits = bit_table()
    doubled = np.concatenate([bits, bits[:frame]])
    windows = np.lib.stride_tricks.sliding_window_view(doubled, frame)[:len(bits)]
    values = np.array([v for _, v in rx.bitsync.symbols])
    decided = receiver.viterbi(values)
    times = rx.symbol_times[1:]
    first = int(np.searchsorted(times, start_us))
    result = []
    for k in range(first, len(decided) - frame, frame):
        mismatch = (windows != decided[k: k + frame]).sum(axis=1)
        result.append((times[k], int(mismatch.min())))
    return result


# STABILITY

MOST_CENTRES = -(-BLOCK // 3)   # centres at least 3 samples apart, as the NCO's step limit keeps them


def block_gain(centres, eigenvalue, shift):
    """Per-block gain of one mode: the update moves the taps by centres * eigenvalue / 2^(shift + 27) of their error.

    The error is taken >> 6 and the sample >> 4, the sum >> (shift + 3), and the
    taps are in 2^14 units: 2^(6 + 4 + 3 + 14) = 2^27."""
    return centres * eigenvalue / 2.0 ** (shift + 27)


def derive(duration_us=1600.0, rule="1.2"):
    """Centre vectors at the held level, their correlation, and the block gain at each shift."""
    rx = Receiver(15, rule=rule)
    rx.equalizer.collect = True
    rx.run_us(duration_us)
    settled = len(rx.equalizer.vectors) // 8
    vectors = np.array(rx.equalizer.vectors[settled:], dtype=float)
    correlation = vectors.T @ vectors / len(vectors)
    eigenvalues = np.sort(np.linalg.eigvalsh(correlation))[::-1]
    centre = rx.equalizer.centre
    power = correlation[centre, centre]
    centres = float(np.mean(rx.equalizer.matched[len(rx.equalizer.matched) // 8:]))
    table = []
    for shift in range(16):
        nominal = block_gain(centres, eigenvalues[0], shift)
        worst = block_gain(MOST_CENTRES, np.trace(correlation), shift)
        table.append((shift, nominal, worst))
    minimum = min(s for s, _, worst in table if worst < 1.0)
    leak = 2.0 ** (RULES[rule]["leak"] - 3)
    ratios = [leak / block_gain(centres, value, 0) for value in eigenvalues]
    # A sum moves a tap only from 2^(shift + 3) on, and the leak puts 2^leak times the
    # tap's distance from the identity into it, so the leak alone moves the taps the
    # converged distance only while 2^(shift + 3 - leak) stays within it.
    converged = converge(minimum, 8000.0, rule)["converged"]
    distance = max(abs(c - i) for c, i in zip(converged, Equalizer(rule=rule).identity))
    maximum = max(s for s in range(16) if 2 ** (s + 3 - RULES[rule]["leak"]) <= distance)
    return {"power": power, "eigenvalues": eigenvalues, "centres": centres, "table": table,
            "minimum": minimum, "maximum": maximum, "distance": distance, "leak_ratios": ratios}


def report_derive(result):
    trace = sum(result["eigenvalues"])
    taps = len(result["eigenvalues"])
    print(f"FIR output at the held level: mean square {trace / taps:.4g} over the line, "
          f"{result['power']:.4g} at the sample nearest a centre (FIR units squared)")
    print(f"eigenvalues of the {taps}-tap correlation:", ", ".join(f"{v:.4g}" for v in result["eigenvalues"]),
          f"(largest {result['eigenvalues'][0] / trace:.2f} of the trace, {trace:.4g})")
    print(f"matched errors a block: {result['centres']:.1f} on average, {MOST_CENTRES} at most")
    print("shift  block gain (largest mode, average centres)  bound (trace, most centres)")
    for shift, nominal, worst in result["table"]:
        note = "unstable" if worst >= 2.0 else ("overshoots" if worst >= 1.0 else "")
        print(f"{shift:5d}  {nominal:12.3f}  {worst:12.3f}  {note}")
    print(f"smallest shift with a bound below 1: {result['minimum']}")
    print(f"converged taps at most {result['distance']} from the identity; largest shift at which the leak "
          f"alone moves a tap that far: {result['maximum']}")
    print("leak against each mode's pull:", ", ".join(f"{r:.3g}" for r in result["leak_ratios"]))


# CONVERGENCE

BOUND = 128              # tap distance from the converged taps, 1/128 of unity


def converge(shift, duration_us, rule="1.2", ppm=0):
    """Taps from reset at the held level: the converged taps (mean of the last quarter) and the blocks to reach them."""
    taps = reference(shift, rule, 0.0, duration_us, ppm)
    converged = np.round(taps[-len(taps) // 4:].mean(axis=0)).astype(int)
    distance = np.abs(taps - converged).max(axis=1)
    outside = np.flatnonzero(distance > BOUND)
    blocks = 0 if len(outside) == 0 else int(outside[-1]) + 1
    spread = int(distance[-len(taps) // 4:].max())
    return {"shift": shift, "converged": [int(v) for v in converged], "blocks": blocks, "spread": spread,
            "total": len(taps), "drift": [int(v) for v in taps[-1] - taps[len(taps) // 2]]}


# TARGETS
# Blocks for the taps to come back within BOUND after a level step, at the
# shift of the range's low end; each step of the shift above it doubles them.
RETURN_BLOCKS = 48
CONVERGE_BLOCKS = 128
SETTINGS = {"0x0011": 4, "0x0029": 10}


def blocks_allowed(blocks, shift, rule="1.2"):
    """Blocks at the shift that the rule acts on within 7 to 11, doubling from 7 on."""
    low = max(RULES[rule]["minimum_shift"], RULES["1.2"]["minimum_shift"])
    high = min(RULES[rule]["maximum_shift"], RULES["1.2"]["maximum_shift"])
    return blocks << (min(max(shift, low), high) - RULES["1.2"]["minimum_shift"])


def tracking_case(task):
    """One tracking run and its verdicts: bits after the final step, and the return after each held step."""
    shift, delay, rule, held, references, ppm = task
    rx, marks = tracking(shift, delay, rule, HOLD_US if held else None, ppm)
    frames = frame_errors(rx, marks[-1][0])
    result = {"shift": shift, "delay": delay, "held": held, "taps": list(rx.equalizer.taps),
              "frames": len(frames), "bad_frames": sum(1 for _, wrong in frames if wrong),
              "end": rx.now(), "marks": marks}
    if references is not None:
        returns = step_returns(rx, marks, references, BOUND)
        allowed = blocks_allowed(RETURN_BLOCKS, shift, rule)
        result["returns"] = returns
        # in the bench's schedule only the last level lasts long enough to be timed
        timed = returns if held else returns[-1:]
        result["late"] = [r["level"] for r in timed if r["back"] is None or r["back"] > allowed]
        if held:
            # bits from each return to the next step
            # bits from the later of the taps' return and the AGC's settling, to the next step
            for r, (start, _), (end, _), agc in zip(returns, marks, marks[1:], rx.settled):
                back_us = max(start + (r["back"] or 0) * BLOCK / SAMPLE_RATE_MHZ, agc)
                wrong = [w for t, w in frame_errors_between(rx, back_us, end) if w]
                r["bad_frames"] = len(wrong)
    return result


def frame_errors_between(rx, start_us, end_us):
    return [(t, w) for t, w in frame_errors(rx, start_us) if t + 256 / 20.0 < end_us]


def level_references(shift, rule, duration_us, ppm=0):
    levels = {level: None for level in STEPS_DB}
    for level in levels:
        levels[level] = reference(shift, rule, level, duration_us, ppm)
    return levels


def run_tracking(settings, rule, held, processes, ppm=0):
    import multiprocessing
    duration = 5 * (HOLD_US + 150.0) + 1200.0 if held else 1400.0
    with multiprocessing.Pool(processes) as pool:
        shifts = [SETTINGS.get(s, None) if s in SETTINGS else int(s) for s in settings]
        refs = pool.starmap(level_references, [(shift, rule, duration, ppm) for shift in shifts])
        tasks = [(shift, delay, rule, held, refs[n], ppm) for n, shift in enumerate(shifts) for delay in TIMINGS_US]
        return pool.map(tracking_case, tasks)


def report_tracking(results):
    for r in results:
        steps = " ".join(f"{r_['level']:+.0f}dB:{r_['peak']}/{r_['back'] if r_['back'] is not None else 'none'}"
                         + (f"/{r_['bad_frames']}" if "bad_frames" in r_ else "")
                         for r_ in r.get("returns", []))
        print(f"shift {r['shift']:2d} steps +{r['delay']:2d} us: bad frames {r['bad_frames']} of {r['frames']}, "
              f"taps {r['taps']}, step: peak/blocks back{'/bad frames' if r['held'] else ''} {steps}"
              + (f", late {r['late']}" if r.get("late") else ""))


# UNIT TESTBENCH VECTORS
# A scenario is a list of blocks, each with its input samples, settings, the
# training errors in the cycles the bit synchronizer sent them, and the outputs
# and taps the unit must give. A datapath reset can follow a block's update or
# cut its read pass short, in which case the pass has no update.

UPDATE_DONE = 530        # cycles from a pass start to the last tap written, with margin


def run_blocks(rx, blocks, plan):
    """plan(index, rx) may change the settings before a block and returns a reset offset or None."""
    rx.record = []
    while len(rx.record) < blocks:
        before = len(rx.record)
        reset = plan(before, rx)
        if reset is not None and reset < UPDATE_DONE:
            cut_block(rx, reset)
        else:
            while len(rx.record) == before:
                rx.window()
        if reset is not None:
            rx.record[-1]["reset"] = reset
            rx.equalizer.reset()
            rx.bitsync.reset()
            rx.pending = np.zeros(0, dtype=np.int64)
    return rx.record


def cut_block(rx, reset):
    """A block whose read pass a reset cuts: outputs and errors up to the reset, no update."""
    while len(rx.pending) < BLOCK:
        rx.window(consume=False)
    samples = rx.pending[:BLOCK]
    rx.pending = rx.pending[BLOCK:]
    eq = rx.equalizer
    settings = (eq.shift, eq.adapt, eq.bypass)
    output = eq.filter(samples)
    events = []
    for k in range(min(BLOCK, reset - 5)):
        event = rx.bitsync.cycle(True, int(output[k]))
        if event and 5 + k < reset:
            events.append((5 + k, event[0], event[1]))
    rx.record.append({"samples": [int(v) for v in samples], "output": [int(v) for v in output[:max(0, reset - 5)]],
                      "events": events, "taps": list(eq.identity), "shift": settings[0], "adapt": settings[1],
                      "bypass": settings[2], "reset": None})
    rx.cycle += CYCLES_PER_BLOCK


def scenario(name, rule):
    if name == "fast":
        rx = Receiver(SETTINGS["0x0011"], rule=rule)
        return tracking_record(rx, 0)
    if name == "default":
        rx = Receiver(SETTINGS["0x0029"], rule=rule)
        return tracking_record(rx, 10)
    if name == "settings":
        rx = Receiver(7, rule=rule)

        def plan(index, rx):
            eq = rx.equalizer
            eq.shift = index // 4 % 16 if index >= 24 else 4
            eq.adapt = not 60 <= index < 66
            eq.bypass = 70 <= index < 74
            return None
        return run_blocks(rx, 100, plan)
    if name == "resets":
        rx = Receiver(4, rule=rule)

        def plan(index, rx):
            return {30: 200, 44: 640, 58: 7, 72: 515}.get(index)
        return run_blocks(rx, 90, plan)
    raise ValueError(name)


def tracking_record(rx, delay_us):
    """The tracking run's first blocks, with the level steps from delay_us after the lock."""
    rx.record = []
    step = int((rx.lock_pairs / SAMPLE_RATE_MHZ + delay_us) * SAMPLE_RATE_MHZ)
    for level in STEPS_DB:
        rx.set_level(level, step)
        while rx.pairs <= step:
            rx.window()
        rx.settle()
        step = rx.pairs + step % AGC_WINDOW
    rx.run_us(100.0)
    return rx.record


SCENARIOS = ("fast", "default", "settings", "resets")


def write_vectors(folder, name, rule):
    record = scenario(name, rule)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "blocks.txt"), "w") as blocks, \
            open(os.path.join(folder, "samples.hex"), "w") as samples, \
            open(os.path.join(folder, "outputs.hex"), "w") as outputs, \
            open(os.path.join(folder, "events.txt"), "w") as events:
        for index, block in enumerate(record):
            reset = -1 if block["reset"] is None else block["reset"]
            blocks.write(f"{block['shift']} {int(block['adapt'])} {int(block['bypass'])} {reset} "
                         f"{len(block['output'])} {len(block['events'])} "
                         + " ".join(str(t) for t in block["taps"]) + "\n")
            samples.writelines(f"{v & 0xFFFF:04x}\n" for v in block["samples"])
            outputs.writelines(f"{v & 0xFFFF:04x}\n" for v in block["output"])
            events.writelines(f"{cycle} {index_} {error}\n" for cycle, index_, error in block["events"])
    return len(record)


# NARROW CHANNEL

def narrow_fir(cutoff):
    """The default FIR's design at another cutoff, in bit rates: a receiver filter that adds ISI."""
    n = np.arange(21) - 10
    fc = cutoff * pcmfm.BIT_RATE / pcmfm.SAMPLE_RATE
    h = 2 * fc * np.sinc(2 * fc * n) * np.hamming(21)
    q = np.round(h / h.sum() * 2048).astype(int)
    q[10] += 2048 - q.sum()
    return q[:11]


def narrow(cutoff, rule, shift=7, duration_us=3000.0):
    """Taps and the eye after training on a narrowed FIR: the 0.1% point of the symbol values' size."""
    rx = Receiver(shift, rule=rule)
    rx.fir = Fir(narrow_fir(cutoff))
    rx.run_us(duration_us)
    values = np.abs(np.array([v for _, v in rx.bitsync.symbols[-4000:]]))
    return {"cutoff": cutoff, "rule": rule, "taps": list(rx.equalizer.taps), "eye": int(np.percentile(values, 0.1))}


# FADES AND SKEW MOVES

THRESHOLD_DB = 7.9
FADE_DB = -10.0
FADE_US = 5000.0
MOVE_US = (150.0, 150.0)     # pairs two samples off, then one, before the lock has followed the move
EVENT_TIMINGS_US = (0, 5, 10, 20, 40)


def event_case(task):
    """A fade or a two-sample skew move at the threshold, from 1.5 ms after reset plus the timing.

    Returns the taps' largest distance from the same run without the event, the blocks
    after the event's end until they stay within BOUND, and the first exact frame after it."""
    shift, kind, timing, rule, seed = task
    runs = {}
    for with_event in (True, False):
        rx = Receiver(shift, rule=rule, snr_db=THRESHOLD_DB, seed=seed)
        start = int((1500.0 + timing) * SAMPLE_RATE_MHZ)
        if kind == "fade":
            end = start + int(FADE_US * SAMPLE_RATE_MHZ)
            if with_event:
                rx.set_level(FADE_DB, start)
                rx.set_level(0.0, end)
        else:
            first = start + int(MOVE_US[0] * SAMPLE_RATE_MHZ)
            end = first + int(MOVE_US[1] * SAMPLE_RATE_MHZ)
            if with_event:
                rx.offset_schedule = [(0, 0), (start, 2), (first, 1), (end, 0)]
        rx.run_us(end / SAMPLE_RATE_MHZ + 1200.0)
        runs[with_event] = rx
    taps = np.array([t for _, t in runs[True].tap_history])
    ref = np.array([t for _, t in runs[False].tap_history])
    times = np.array([t for t, _ in runs[True].tap_history])
    count = min(len(taps), len(ref))
    distance = np.abs(taps[:count] - ref[:count]).max(axis=1)
    end_us = end / SAMPLE_RATE_MHZ
    during = distance[(times[:count] > start / SAMPLE_RATE_MHZ) & (times[:count] <= end_us)]
    after = distance[times[:count] > end_us]
    outside = np.flatnonzero(after > BOUND)
    back = 0 if len(outside) == 0 else int(outside[-1]) + 1
    frames = frame_errors(runs[True], end_us)
    exact = [t for t, wrong in frames if wrong == 0]
    reference_frames = frame_errors(runs[False], end_us)
    return {"shift": shift, "kind": kind, "timing": timing, "peak": int(during.max()) if len(during) else 0,
            "at_end": int(after[0]) if len(after) else None, "back": back if back < len(after) else None,
            "first_exact_us": round(exact[0] - end_us, 1) if exact else None,
            "wrong_frames": sum(1 for _, w in frames if w), "frames": len(frames),
            "reference_wrong": sum(1 for _, w in reference_frames if w), "taps": list(runs[True].equalizer.taps)}


def run_events(shifts, kinds, rule, processes):
    import multiprocessing
    tasks = [(shift, kind, timing, rule, 1) for shift in shifts for kind in kinds for timing in EVENT_TIMINGS_US]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(event_case, tasks)


def report_events(results):
    for r in results:
        print(f"shift {r['shift']:2d} {r['kind']:5s} +{r['timing']:2d} us: distance at most {r['peak']} during, "
              f"{r['at_end']} at the end, back within {BOUND} after {r['back']} blocks; first exact frame "
              f"{r['first_exact_us']} us after the end; frames with wrong bits {r['wrong_frames']} of {r['frames']} "
              f"(without the event {r['reference_wrong']}); taps {r['taps']}")


# COMMANDS

def check(rule, processes):
    """Every target of the specification's Equalizer section; exits 1 when one is missed."""
    failures = []
    passed = 0

    def verdict(ok, text):
        nonlocal passed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failures.append(text)

    result = derive(rule=rule)
    report_derive(result)
    low = RULES[rule]["minimum_shift"] or RULES["1.2"]["minimum_shift"]
    verdict(result["minimum"] == RULES[rule]["minimum_shift"],
            f"low end of the range {result['minimum']}, the rule acts on shifts below {RULES[rule]['minimum_shift']}")
    verdict(result["maximum"] == RULES[rule]["maximum_shift"],
            f"top of the range {result['maximum']}, the rule acts on shifts above {RULES[rule]['maximum_shift']}")
    below, at = result["table"][low - 1][2], result["table"][low][2]
    verdict(below >= 1.0 and at < 1.0, f"bound at shift {low - 1} {below:.3f} (>= 1), at {low} {at:.3f} (< 1)")

    import multiprocessing
    with multiprocessing.Pool(processes) as pool:
        runs = pool.starmap(converge, [(7, 8000.0, rule), (10, 20000.0, rule), (11, 30000.0, rule)])
    for run in runs:
        allowed = blocks_allowed(CONVERGE_BLOCKS, run["shift"], rule)
        apart = max(abs(a - b) for a, b in zip(runs[0]["converged"], run["converged"]))
        verdict(run["blocks"] <= allowed and run["spread"] <= BOUND and apart <= BOUND,
                f"shift {run['shift']}: converged taps {run['converged']}, {apart} from those at shift 7, reached "
                f"within {BOUND} after {run['blocks']} blocks (at most {allowed}), spread {run['spread']} over the "
                f"last quarter of {run['total']}")

    for held in (False, True):
        results = run_tracking(list(SETTINGS), rule, held, processes)
        report_tracking(results)
        schedule = "held levels" if held else "bench schedule"
        for r in results:
            bad = r["bad_frames"] + sum(x.get("bad_frames", 0) for x in r.get("returns", []))
            verdict(not r["late"] and bad == 0,
                    f"{schedule}, shift {r['shift']}, steps {r['delay']} us after the lock: taps back within "
                    f"{BOUND} within {blocks_allowed(RETURN_BLOCKS, r['shift'], rule)} blocks"
                    + (f" (late after {r['late']})" if r["late"] else "") + f", {bad} frames with wrong bits")

    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["derive", "converge", "tracking", "check", "vectors", "narrow", "events"])
    parser.add_argument("folder", nargs="?", help="vectors: output folder, one subfolder a scenario")
    parser.add_argument("--rule", default="1.2", choices=sorted(RULES))
    parser.add_argument("--settings", default=",".join(SETTINGS),
                        help="EQ_CTRL values by name (0x0011, 0x0029) or step shifts")
    parser.add_argument("--held", action="store_true", help="tracking: hold each level 100 blocks")
    parser.add_argument("--shift", type=int, default=7)
    parser.add_argument("--us", type=float, default=8000.0)
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--ppm", type=int, default=0, help="converge, tracking: bits sent this much fast")
    parser.add_argument("--kinds", default="fade,move", help="events: fade, move")
    parser.add_argument("--bitsync", default="1.0", choices=sorted(Bitsync.INTEGRAL_BITS),
                        help="the bit synchronizer's integrator of release 1.0 (and 1.1) or 1.2")
    args = parser.parse_args()
    Bitsync.release = args.bitsync

    if args.command == "derive":
        report_derive(derive(rule=args.rule))
    elif args.command == "converge":
        print(converge(args.shift, args.us, args.rule, args.ppm))
    elif args.command == "tracking":
        report_tracking(run_tracking(args.settings.split(","), args.rule, args.held, args.processes, args.ppm))
    elif args.command == "events":
        shifts = [SETTINGS.get(s, None) if s in SETTINGS else int(s) for s in args.settings.split(",")]
        report_events(run_events(shifts, args.kinds.split(","), args.rule, args.processes))
    elif args.command == "narrow":
        for cutoff in (0.7, 0.45):
            for rule in ("1.0", "1.2"):
                print(narrow(cutoff, rule, args.shift, args.us))
    elif args.command == "check":
        sys.exit(check(args.rule, args.processes))
    elif args.command == "vectors":
        if not args.folder:
            parser.error("vectors needs a folder")
        for name in args.scenarios.split(","):
            count = write_vectors(os.path.join(args.folder, name), name, args.rule)
            print(f"{name}: {count} blocks")


if __name__ == "__main__":
    main()
