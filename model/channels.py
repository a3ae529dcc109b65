import argparse
import functools
import json
import math
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import equalizer  # noqa: E402
import pcmfm  # noqa: E402
import reference_receiver  # noqa: E402
import wide_deviation  # noqa: E402

# the chip's bit synchronizer, integrator at +-2^14
equalizer.Bitsync.release = "1.2"

# RUN
SHIFT = 10                   # EQ_CTRL 0x0029 after rst_n
TRAIN_US = 1000.0            # bits are counted from here
COUNT_US = 5200.0            # 406 frames of 256 bits after the training
FRAME_US = 256 / 20.0
SEED = 1
PROCESSES = 10
SNRS = (None, 14.0, 10.9)    # amplitude^2 / 2 sigma^2 at the ADC input, threshold 7.9 dB

# CHANNEL SET
BANDS_MHZ = (12.0, 10.0, 9.0, 8.4, 7.8, 7.4, 7.0, 6.8, 6.6, 6.3, 6.0)
ECHO_DELAYS = (2, 4, 6, 8)   # samples, half a bit to two bits
ECHO_AMPLITUDES = (0.3, 0.5, 0.7, 0.8)
ECHO_PHASES = (0, 90, 180, 270)
COMBINED = (("echo_band", 4, 0.5, 180, 8.4), ("echo_band", 8, 0.5, 180, 8.4),
            ("echo_band", 8, 0.3, 90, 7.4), ("echo_band", 2, 0.5, 0, 7.4))
DEVIATION = ("deviation", wide_deviation.DEVIATION)

# DESIGNS
# A candidate is written taps:spacing:centre[:gate[:c[:leak]]], the gate in FIR units,
# c for errors saturated to 6 bits inside it. Candidates take release 1.2's step range.
DESIGNS = {"bypass": None, "1.2": {"rule": "1.2"}, "1.3": {"rule": "1.3"}}


def channel_set(groups):
    chosen = []
    if "band" in groups:
        chosen += [("band", f) for f in BANDS_MHZ]
    if "echo" in groups:
        chosen += [("echo", d, a, p) for d in ECHO_DELAYS for a in ECHO_AMPLITUDES for p in ECHO_PHASES]
    if "combined" in groups:
        chosen += list(COMBINED)
    if "deviation" in groups:
        chosen.append(DEVIATION)
    return chosen


def name(channel):
    kind = channel[0]
    if kind == "band":
        return f"band {channel[1]:g} MHz"
    if kind == "echo":
        return f"echo {channel[1]} x {channel[2]:g} at {channel[3]}"
    if kind == "echo_band":
        return f"echo {channel[1]} x {channel[2]:g} at {channel[3]}, band {channel[4]:g} MHz"
    if kind == "clean":
        return "no channel"
    return f"deviation x {channel[1]:g}"


# CHANNELS
# Every channel acts on the periodic table, so its output repeats with the table.

def butterworth(count, cutoff_mhz, poles=4):
    """4-pole Butterworth low pass on the complex baseband, the analog prototype on the FFT grid of count samples.

    The -3 dB point is cutoff_mhz on either side of the carrier, so the IF bandwidth is twice it."""
    s = 1j * np.fft.fftfreq(count, d=1.0 / equalizer.SAMPLE_RATE_MHZ) / cutoff_mhz
    response = np.ones(count, dtype=complex)
    for k in range(poles):
        pole = np.exp(1j * np.pi * (2 * k + poles + 1) / (2 * poles))
        response *= -pole / (s - pole)
    return response


def band(iq, cutoff_mhz):
    return np.fft.ifft(np.fft.fft(iq) * butterworth(len(iq), cutoff_mhz))


def echo(iq, delay, amplitude, phase_deg):
    return iq + amplitude * np.exp(1j * np.deg2rad(phase_deg)) * np.roll(iq, delay)


@functools.lru_cache(maxsize=None)
def table(channel):
    """I and Q words of the channel's table at unit RMS power, as pcmfm_signal.hex holds them."""
    scale = equalizer.FILE_AMPLITUDE
    if channel[0] == "deviation":
        if channel[1] != wide_deviation.DEVIATION:
            raise SystemExit(f"channels: only the deviation of wide_deviation.py ({wide_deviation.DEVIATION}) is modelled")
        return wide_deviation.table()
    i, q = equalizer.signal_table("pcmfm_signal.hex")
    iq = (i + 1j * q) / scale
    kind = channel[0]
    if kind == "band":
        iq = band(iq, channel[1])
    elif kind == "echo":
        iq = echo(iq, *channel[1:4])
    elif kind == "echo_band":
        iq = band(echo(iq, *channel[1:4]), channel[4])
    iq /= np.sqrt(np.mean(np.abs(iq) ** 2))
    return np.round(iq.real * scale).astype(np.int64), np.round(iq.imag * scale).astype(np.int64)


# RANDOM BITS
# A period of random bits long enough that no bit repeats within a run, so
# the figures do not rest on the 4,096-bit table alone.

RANDOM_BITS = 131072


def random_bits(seed):
    """Random bits with as many ones as zeros, so that the carrier phase closes over the period."""
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, RANDOM_BITS)
    excess = int(bits.sum()) - RANDOM_BITS // 2
    flip = rng.choice(np.flatnonzero(bits == (1 if excess > 0 else 0)), abs(excess), replace=False)
    bits[flip] ^= 1
    return bits


@functools.lru_cache(maxsize=2)
def random_signal(seed, ppm):
    """Unit-amplitude baseband of the seed's bits, sent ppm fast against the ADC, a whole number of samples a period."""
    bits = random_bits(seed)
    steps = RANDOM_BITS * pcmfm.OVERSAMPLE
    nrz = np.repeat(2.0 * np.tile(bits, 3) - 1.0, pcmfm.OVERSAMPLE)
    shaped = pcmfm.premod_filter(nrz, pcmfm.BIT_RATE * pcmfm.OVERSAMPLE)
    phase = np.cumsum(np.pi * pcmfm.MOD_INDEX / pcmfm.OVERSAMPLE * shaped)
    samples = int(round(RANDOM_BITS * pcmfm.SAMPLES_PER_BIT / (1.0 + ppm * 1e-6)))
    times = steps + np.arange(samples) * steps / samples
    return bits, np.exp(1j * np.interp(times, np.arange(len(phase)), phase))


def random_table(channel, seed, ppm):
    bits, iq = random_signal(seed, ppm)
    kind = channel[0]
    if kind == "band":
        iq = band(iq, channel[1])
    elif kind == "echo":
        iq = echo(iq, *channel[1:4])
    elif kind == "echo_band":
        iq = band(echo(iq, *channel[1:4]), channel[4])
    elif kind != "clean":
        raise SystemExit(f"channels: no random-bit table for {name(channel)}")
    iq = iq / np.sqrt(np.mean(np.abs(iq) ** 2))
    scale = equalizer.FILE_AMPLITUDE
    return bits, np.round(iq.real * scale).astype(np.int64), np.round(iq.imag * scale).astype(np.int64)


def random_frame_errors(rx, bits, start_us, frame=256, key=48):
    """Wrong bits in each frame of detected bits from start_us, at the frame's best offset in the period.

    The offsets tried are the previous frame's moved on by a frame, within 4
    bits, and every place where one of the frame's 48-bit pieces occurs. A
    frame with neither is tried at every offset."""
    doubled = np.concatenate([bits, bits[:frame + 8]])
    weights = np.uint64(1) << np.arange(key, dtype=np.uint64)
    wrapped = np.concatenate([bits, bits[:key - 1]]).astype(np.uint64)
    index = {}
    for position, value in enumerate((np.lib.stride_tricks.sliding_window_view(wrapped, key) * weights).sum(axis=1)):
        index.setdefault(int(value), []).append(position)
    values = np.array([v for _, v in rx.bitsync.symbols])
    decided = reference_receiver.viterbi(values)
    times = rx.symbol_times[1:]
    first = int(np.searchsorted(times, start_us))
    result = []
    previous = None
    for k in range(first, len(decided) - frame, frame):
        word = decided[k: k + frame]
        candidates = set()
        if previous is not None:
            candidates.update((previous + frame + d) % len(bits) for d in range(-4, 5))
        for piece in range(0, frame - key + 1, key):
            value = int((word[piece: piece + key].astype(np.uint64) * weights).sum())
            candidates.update((p - piece) % len(bits) for p in index.get(value, ()))
        if candidates:
            best = min(candidates, key=lambda p: int((doubled[p: p + frame] != word).sum()))
        else:
            windows = np.lib.stride_tricks.sliding_window_view(doubled, frame)[:len(bits)]
            best = int((windows != word).sum(axis=1).argmin())
        result.append((times[k], int((doubled[best: best + frame] != word).sum())))
        previous = best
    return result


def random_run(task):
    channel, snr_db, design, seed, ppm, count_us = task
    duration = TRAIN_US + count_us + 2 * FRAME_US
    bits, table_i, table_q = random_table(channel, seed, ppm)
    rx = equalizer.Receiver(SHIFT, correct_offset=0)
    rx.table_i, rx.table_q = table_i, table_q
    rx.period = len(table_i)
    if duration * equalizer.SAMPLE_RATE_MHZ > rx.period:
        raise SystemExit("channels: the run is longer than the random-bit period")
    rx.equalizer = make_equalizer(DESIGNS[design])
    rx.bitsync = make_bitsync(DESIGNS[design])
    if snr_db is not None:
        rx.sigma = 1.0
        rx.rng = RecordedNoise(rx, noise_record(snr_db, cutoff(channel), record_length(duration), seed))
    rx.run_us(duration)
    frames = [(t, w) for t, w in random_frame_errors(rx, bits, 100.0) if t + FRAME_US <= TRAIN_US + count_us]
    wrong = [(round(t, 1), w) for t, w in frames if w and t >= TRAIN_US]
    return {"channel": channel, "snr": snr_db, "design": design, "seed": seed, "ppm": ppm,
            "errors": sum(w for _, w in wrong), "bits": 256 * sum(1 for t, _ in frames if t >= TRAIN_US),
            "wrong_frames": wrong, "trained_us": training_time(frames)}


def run_random(channels, snrs, labels, seeds, ppm, count_us, processes):
    """Every run of one bit seed goes to one process, which modulates the seed's bits once."""
    per_seed = [(c, snr, label) for c in channels for snr in snrs for label in labels]
    tasks = [(c, snr, label, s, ppm, count_us) for s in seeds for c, snr, label in per_seed]
    with multiprocessing.Pool(processes) as pool:
        results = []
        for result in pool.imap(random_run, tasks, chunksize=len(per_seed)):
            results.append(result)
            wrong = result["wrong_frames"]
            print(f"{name(result['channel'])}; {snr_name(result['snr'])}; {result['design']}; bit seed "
                  f"{result['seed']}: {result['errors']} wrong bits from 1 ms in {len(wrong)} frames"
                  + (f", frames from {wrong[0][0]} to {wrong[-1][0]} us" if wrong else ""), flush=True)
    return results


def random_report(results):
    """Per channel, SNR and design: the runs with wrong bits, and where they lie."""
    print()
    print("channel; SNR; design; runs; runs with wrong bits from 1 ms; wrong bits from 1 ms, all runs "
          "(most in a run); runs with wrong bits from 2 ms; start of the latest wrong frame (us)")
    groups = {}
    for r in results:
        groups.setdefault((tuple(r["channel"]), r["snr"], r["design"]), []).append(r)
    for (channel, snr, design), runs in groups.items():
        wrong = [r for r in runs if r["errors"]]
        late = [r for r in runs if any(t >= 2000.0 for t, _ in r["wrong_frames"])]
        latest = max((t for r in runs for t, _ in r["wrong_frames"]), default=None)
        print(f"{name(channel)}; {snr_name(snr)}; {design}; {len(runs)}; {len(wrong)}; "
              f"{sum(r['errors'] for r in runs)} ({max(r['errors'] for r in runs)}); {len(late)}; "
              f"{latest if latest is not None else '-'}")


# NOISE
# Thermal noise enters ahead of the IF filter, so it is filtered with the
# signal. An echo lies in the path ahead of the receiver and leaves the noise
# white.

def cutoff(channel):
    if channel[0] == "band":
        return channel[1]
    if channel[0] == "echo_band":
        return channel[4]
    return None


@functools.lru_cache(maxsize=4)
def noise_record(snr_db, cutoff_mhz, pairs, seed):
    sigma = equalizer.TARGET_AMPLITUDE / math.sqrt(2.0 * 10.0 ** (snr_db / 10.0))
    rng = np.random.default_rng(seed)
    noise = sigma * (rng.standard_normal(pairs) + 1j * rng.standard_normal(pairs))
    if cutoff_mhz is not None:
        noise = np.fft.ifft(np.fft.fft(noise) * butterworth(pairs, cutoff_mhz))
    return noise.real.copy(), noise.imag.copy()


class RecordedNoise:
    """Stands in for the receiver's generator: it adds sigma times two draws a window, I then Q.

    The draws are taken from the record at the receiver's pair index, so
    every design sees the same noise on the same pairs."""

    def __init__(self, receiver, record):
        self.receiver = receiver
        self.record = record
        self.part = 0

    def standard_normal(self, count):
        values = self.record[self.part]
        first = self.receiver.pairs % len(values)
        self.part ^= 1
        return np.take(values, np.arange(first, first + count), mode="wrap")


# EQUALIZER DESIGNS

def make_equalizer(design, shift=SHIFT):
    if design is None:
        return equalizer.Equalizer(shift=shift, bypass=True)
    if "rule" in design:
        return equalizer.Equalizer(shift=shift, rule=design["rule"])
    unit = equalizer.Equalizer(shift=shift, taps=design["taps"], spacing=design["spacing"], centre=design["centre"])
    unit.leak = design["leak"]
    return unit


class GatedBitsync(equalizer.Bitsync):
    """Release 1.2's bit synchronizer with the training error gated at gate and, with clip, saturated to 6 bits.

    The error is formed from the registers before the cycle, as the RTL forms
    it, and replaces the one that the release 1.2 gate wrote."""

    gate = 2048
    clip = False

    def cycle(self, valid, data):
        r = self.r
        centre_event = r["interp_valid"] and r["interp_centre"]
        if centre_event:
            pattern = ((0 if r["centre_sign_before"] else 4) | (0 if r["centre_last"] < 0 else 2)
                       | (0 if r["interp"] < 0 else 1))
            level_error = equalizer.wrap(r["centre_last"] - self.levels[pattern], 16)
        out = super().cycle(valid, data)
        if centre_event:
            self.r["train_valid"] = -self.gate <= level_error < self.gate
            error = level_error >> 6
            self.r["train_error"] = (equalizer.saturate(error, 6) if self.clip else error) & 63
        return out


def make_bitsync(design):
    if not design or "gate" not in design or (design["gate"] == 2048 and not design["clip"]):
        return equalizer.Bitsync()
    bitsync = GatedBitsync()
    bitsync.gate, bitsync.clip = design["gate"], design["clip"]
    return bitsync


def receiver(channel, snr_db, design, pairs, seed=SEED, equalizer_class=None):
    rx = equalizer.Receiver(SHIFT, correct_offset=0)
    rx.table_i, rx.table_q = table(channel)
    rx.period = len(rx.table_i)
    rx.equalizer = make_equalizer(design) if equalizer_class is None else equalizer_class()
    rx.bitsync = make_bitsync(design)
    if snr_db is not None:
        rx.sigma = 1.0
        rx.rng = RecordedNoise(rx, noise_record(snr_db, cutoff(channel), pairs, seed))
    return rx


def record_length(duration_us):
    return 1 << int(math.ceil(math.log2(duration_us * equalizer.SAMPLE_RATE_MHZ + 2 * equalizer.AGC_WINDOW)))


def run(task):
    channel, snr_db, label, design, count_us, seed = task
    duration = TRAIN_US + count_us + 2 * FRAME_US
    rx = receiver(channel, snr_db, design, record_length(duration), seed)
    rx.run_us(duration)
    frames = [(t, w) for t, w in equalizer.frame_errors(rx, 100.0) if t + FRAME_US <= TRAIN_US + count_us]
    counted = [w for t, w in frames if t >= TRAIN_US]
    trained = training_time(frames)
    half = len(counted) // 2
    return {"channel": channel, "snr": snr_db, "design": label, "errors": int(sum(counted)),
            "bits": 256 * len(counted), "early": int(sum(counted[:half])), "late": int(sum(counted[half:])),
            "trained_us": trained, "taps": [int(t) for t in rx.equalizer.taps]}


def training_time(frames):
    """End of the last wrong frame, or None when the last frame of the run is wrong."""
    wrong = [n for n, (_, w) in enumerate(frames) if w]
    if not wrong:
        return round(frames[0][0], 1)
    if wrong[-1] == len(frames) - 1:
        return None
    return round(frames[wrong[-1]][0] + FRAME_US, 1)


def upper_ber(errors, bits):
    """95% upper bound of the bit error rate, Poisson errors."""
    if errors == 0:
        return 3.0 / bits
    return (errors + 1.96 * math.sqrt(errors) + 2.0) / bits


def no_worse(errors, bypass):
    """The equalizer's count lies within the 95% bound of the difference of two Poisson counts."""
    return errors <= bypass + 1.96 * math.sqrt(errors + bypass)


def run_grid(channels, snrs, labels, count_us, processes, seed=SEED):
    tasks = [(c, s, label, DESIGNS[label], count_us, seed) for c in channels for s in snrs for label in labels]
    with multiprocessing.Pool(processes) as pool:
        results = []
        for result in pool.imap(run, tasks):
            results.append(result)
            print(json.dumps(result), flush=True)
    return results


def snr_name(snr):
    return "none" if snr is None else f"{snr:g} dB"


def report(results, labels):
    rows = {}
    for r in results:
        rows.setdefault((tuple(r["channel"]), r["snr"]), {})[r["design"]] = r
    bits = min(r["bits"] for r in results)
    print()
    print(f"at least {bits} bits counted a point; no error bounds the bit error rate below {upper_ber(0, bits):.2g} (95%)")
    print("channel; SNR; " + "; ".join(labels) + "  (wrong bits; at no noise with none, the training time in us)")
    for (channel, snr), row in rows.items():
        cells = []
        for label in labels:
            r = row.get(label)
            if r is None:
                cells.append("-")
                continue
            cell = f"{r['errors']}"
            if snr is None and r["errors"] == 0:
                cell += f" ({r['trained_us']:g})"
            cells.append(cell)
        print(f"{name(channel)}; {snr_name(snr)}; " + "; ".join(cells))
    print()
    for label in labels:
        if label == "bypass":
            continue
        worse, gains, misses = [], [], []
        for (channel, snr), row in rows.items():
            if label not in row or "bypass" not in row:
                continue
            if not no_worse(row[label]["errors"], row["bypass"]["errors"]):
                worse.append(f"{name(channel)} at {snr_name(snr)} ({row[label]['errors']} against "
                             f"{row['bypass']['errors']})")
        for (channel, snr), row in rows.items():
            if snr is not None or label not in row or row["bypass"]["errors"] == 0:
                continue
            noisy = rows.get((channel, 14.0), {})
            exact = row[label]["errors"] == 0
            tenfold = label in noisy and 10 * noisy[label]["errors"] <= noisy["bypass"]["errors"]
            (gains if exact and tenfold else misses).append(name(channel))
        points = sum(1 for row in rows.values() if label in row and "bypass" in row)
        print(f"{label}: never worse {'met' if not worse else 'MISSED on ' + str(len(worse))} of {points} points"
              + ("" if not worse else ": " + "; ".join(worse)))
        print(f"{label}: gain met on {len(gains)} of {len(gains) + len(misses)} channels where the bypass "
              f"has wrong bits: {', '.join(gains) or 'none'}; missed on {', '.join(misses) or 'none'}")


# MUTANTS
# Faults that the chip bench did not see, in a copy of the update.

MUTANTS = ("sign", "bit4", "last", "centre512")


class MutantEqualizer(equalizer.Equalizer):
    mutant = None

    def train(self, events, pass_start):
        first = self.samples
        self.samples += equalizer.BLOCK
        self.queue.extend(events)
        gradient = list(self.opening)
        matched = 0
        for k in range(equalizer.BLOCK):
            cycle = pass_start + 2 + k
            count = first + k
            if self.queue and self.queue[0][0] < cycle:
                _, index, error = self.queue[0]
                age = (count - index) & 31
                if age >= equalizer.TRAIN_DELAY:
                    self.queue.pop(0)
                if age == equalizer.TRAIN_DELAY:
                    if self.mutant == "bit4":
                        error |= 0x10
                    e = equalizer.wrap(error, 6)
                    if self.mutant == "sign":
                        e = -e
                    for t in range(self.count):
                        gradient[t] += e * (self.sample(count - equalizer.TRAIN_DELAY - t * self.spacing) >> 4)
                    matched += 1
        if self.mutant == "centre512":
            gradient[self.centre] += 512
        self.matched.append(matched)
        self.gradient = [equalizer.wrap(g, 26) for g in gradient]
        if self.leak is not None:
            self.opening = [(self.taps[t] - self.identity[t]) << self.leak for t in range(self.count)]
        if self.adapt and not self.bypass:
            shift = self.effective_shift() + 3
            last = self.count - 1 if self.mutant == "last" else self.count
            for t in range(last):
                self.taps[t] = equalizer.saturate(self.taps[t] - (self.gradient[t] >> shift), 16)
        return matched


def mutant_run(task):
    channel, mutant, count_us = task
    duration = TRAIN_US + count_us + 2 * FRAME_US
    rx = receiver(channel, None, DESIGNS["1.3"], record_length(duration))
    if mutant is not None:
        rx.equalizer = MutantEqualizer(shift=SHIFT, rule="1.3")
        rx.equalizer.mutant = mutant
    rx.run_us(duration)
    frames = [(t, w) for t, w in equalizer.frame_errors(rx, 100.0) if t + FRAME_US <= TRAIN_US + count_us]
    counted = [w for t, w in frames if t >= TRAIN_US]
    return {"channel": channel, "mutant": mutant, "errors": int(sum(counted)), "bits": 256 * len(counted),
            "wrong_frames": sum(1 for w in counted if w), "trained_us": training_time(frames),
            "taps": [int(t) for t in rx.equalizer.taps]}


def run_mutants(channels, count_us, processes):
    tasks = [(c, m, count_us) for c in channels for m in (None,) + MUTANTS]
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(mutant_run, tasks)
    for r in results:
        print(f"{name(r['channel'])}; {r['mutant'] or 'rule 1.3'}: {r['errors']} wrong bits of {r['bits']} in "
              f"{r['wrong_frames']} frames, exact from {r['trained_us']} us; taps {r['taps']}")
    return results


def parse_design(text):
    if text in DESIGNS:
        return text
    fields = text.split(":") + [""] * 3
    taps, spacing, centre = (int(v) for v in fields[:3])
    DESIGNS[text] = {"taps": taps, "spacing": spacing, "centre": centre, "gate": int(fields[3] or 2048),
                     "clip": fields[4] == "c", "leak": int(fields[5] or 4)}
    return text


def parse_channel(text):
    kind, *values = text.split(":")
    values = [float(v) if "." in v else int(v) for v in values]
    return (kind, *values)


def main():
    parser = argparse.ArgumentParser(description="The equalizer's channel set: bit errors per design, channel and SNR.")
    parser.add_argument("command", choices=["grid", "report", "mutants", "list", "random"])
    parser.add_argument("--groups", default="band,echo,combined,deviation")
    parser.add_argument("--channels", help="kind:value:... separated by commas, instead of --groups")
    parser.add_argument("--designs", default="bypass,1.2,1.3",
                        help="bypass, 1.2, 1.3 or taps:spacing:centre[:gate]")
    parser.add_argument("--snr", default="none,14,10.9")
    parser.add_argument("--us", type=float, default=COUNT_US, help="counted time after the training")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--bit-seeds", default="1-81", help="random: the bit seeds, first-last")
    parser.add_argument("--ppm", type=float, default=0.0, help="random: the bits sent this fast against the ADC")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--save", help="grid: write the results as JSON lines")
    parser.add_argument("--load", help="report, random: results written by grid --save or random --save")
    args = parser.parse_args()
    if args.processes > PROCESSES:
        parser.error(f"at most {PROCESSES} processes")

    channels = ([parse_channel(c) for c in args.channels.split(",")] if args.channels
                else channel_set(args.groups.split(",")))
    if args.command == "list":
        for channel in channels:
            print(name(channel))
        return
    labels = [parse_design(d) for d in args.designs.split(",")]
    snrs = [None if s == "none" else float(s) for s in args.snr.split(",")]
    if args.command == "report":
        results = [json.loads(line) for line in open(args.load)]
        for r in results:
            r["channel"] = tuple(r["channel"])
        wanted = set(channels)
        report([r for r in results if r["channel"] in wanted and r["snr"] in snrs], labels)
    if args.command == "random":
        first, _, last = args.bit_seeds.partition("-")
        seeds = range(int(first), int(last or first) + 1)
        if args.load:
            results = [json.loads(line) for line in open(args.load)]
        else:
            results = run_random(channels, snrs, labels, seeds, args.ppm, args.us, args.processes)
        if args.save:
            with open(args.save, "w") as out:
                out.writelines(json.dumps(r) + "\n" for r in results)
        random_report(results)
    if args.command == "mutants":
        run_mutants(channels, args.us, args.processes)
    if args.command == "grid":
        results = run_grid(channels, snrs, labels, args.us, args.processes, args.seed)
        if args.save:
            with open(args.save, "w") as out:
                out.writelines(json.dumps(r) + "\n" for r in results)
        report(results, labels)


if __name__ == "__main__":
    main()
