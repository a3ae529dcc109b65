import argparse
import json
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channels  # noqa: E402
import equalizer  # noqa: E402

PROCESSES = 5
LEVELS = list(equalizer.DEFAULT_LEVELS)
BLOCK = equalizer.BLOCK
GATE = 2048

# SCREEN
FAILING = ("band:6.0@none", "band:6.0@14", "band:6.0@10.9", "echo:2:0.8:90@14", "echo:2:0.7:270@10.9",
           "echo:4:0.8:0@14", "echo:6:0.8:0@none", "echo:6:0.8:0@14")
GAINING = ("band:7.0@none", "band:7.0@14", "band:6.8@none", "band:6.8@14", "echo:8:0.5:180@none",
           "echo:8:0.5:180@14")
SCREEN = FAILING + GAINING


# TRELLIS
# The detector's recursion (L1 branch metrics, the smallest metric subtracted
# each symbol) with a register exchange, so that the pattern of symbol k is the
# best path's (b[k-1], b[k], b[k+1]) after symbol k + depth.

class Trellis:
    def __init__(self, depth=0):
        self.depth = depth
        self.mask = (1 << (depth + 3)) - 1
        self.metric = [0, 0, 0, 0]
        self.paths = [0, 0, 0, 0]
        self.count = 0

    def step(self, value):
        """Returns the smallest metric before it is subtracted, the margin of b[k] and the pattern depth symbols back."""
        metric, paths = self.metric, self.paths
        new_metric, new_paths, deltas = [0] * 4, [0] * 4, [0] * 4
        for target in range(4):
            current, following = target >> 1, target & 1
            costs = [metric[previous << 1 | current] + abs(value - LEVELS[previous << 2 | current << 1 | following])
                     for previous in (0, 1)]
            origin = current | (2 if costs[1] < costs[0] else 0)
            new_metric[target] = min(costs)
            new_paths[target] = ((paths[origin] << 1) | following) & self.mask
            deltas[target] = abs(costs[0] - costs[1])
        growth = min(new_metric)
        best = new_metric.index(growth)
        # the best state's two entering paths, which differ in b[k - 1]
        self.delta = deltas[best]
        self.metric = [m - growth for m in new_metric]
        self.paths = new_paths
        self.count += 1
        if self.depth == 0:
            margin = abs(min(new_metric[0], new_metric[1]) - min(new_metric[2], new_metric[3]))
        else:
            # survivors that still disagree on b[k + 1 - depth]; none gives no margin limit
            bit = (new_paths[best] >> self.depth) & 1
            margin = min((self.metric[s] for s in range(4) if (new_paths[s] >> self.depth) & 1 != bit),
                         default=1 << 30)
        pattern = (new_paths[best] >> self.depth) & 7 if self.count > self.depth + 2 else None
        return growth, margin, pattern


# SCORES
# A block's score is counted over its symbol centres: the growth of the best
# path metric, or the centres whose margin is below a limit.

def parse_score(text):
    """growth; mLIMIT[dDEPTH], centres whose bit margin depth symbols later is below the limit; aLIMIT, centres
    whose best state's two entering paths differ by less than the limit."""
    if text == "growth":
        return ("growth", 0, 0)
    if text.startswith("m"):
        limit, _, depth = text[1:].partition("d")
        return ("margin", int(limit), int(depth or 0))
    if text.startswith("a"):
        return ("entering", int(text[1:]), 0)
    raise SystemExit(f"never_worse: unknown score {text}")


class Scorer:
    def __init__(self, score):
        self.kind, self.limit, depth = score
        self.trellis = Trellis(depth)
        self.total = 0
        self.symbols = 0

    def add(self, value):
        growth, margin, _ = self.trellis.step(value)
        self.symbols += 1
        if self.kind == "growth":
            self.total += growth
        else:
            self.total += int((margin if self.kind == "margin" else self.trellis.delta) < self.limit)

    def take(self):
        result = (self.total, self.symbols)
        self.total = self.symbols = 0
        return result


def rate(pairs):
    total = sum(t for t, _ in pairs)
    symbols = sum(s for _, s in pairs)
    return total / symbols if symbols else 0.0


# RECEIVER PLUMBING

def centre_sample(last, index):
    """Sample since reset that a 5-bit centre index names, last being the newest sample fed."""
    return last - ((last - index) & 31)


def feed(bitsync, output, first):
    """One read pass into a synchronizer; returns its training events and the new centres (sample, value)."""
    events, centres = [], []
    seen = len(bitsync.symbols)
    for k in range(BLOCK + 24):
        valid = k < BLOCK
        event = bitsync.cycle(valid, int(output[k]) if valid else 0)
        if event:
            events.append((5 + k, event[0], event[1]))
        if len(bitsync.symbols) > seen:
            last = first + min(k, BLOCK) - 1
            for index, value in bitsync.symbols[seen:]:
                centres.append((centre_sample(last, index), value))
            seen = len(bitsync.symbols)
    return events, centres


def identity_output(eq, samples):
    """The identity path's outputs of the block just filtered (the line already holds it)."""
    first = len(eq.line) - len(samples) - eq.centre * eq.spacing
    return eq.line[first: first + len(samples)].copy()


def update(eq, gradient):
    """Block end as the chip's: the sums, the next block's leak, then the taps."""
    eq.gradient = [equalizer.wrap(g, 26) for g in gradient]
    eq.opening = [(eq.taps[t] - eq.identity[t]) << eq.leak for t in range(eq.count)]
    if eq.adapt and not eq.bypass:
        shift = eq.effective_shift() + 3
        for t in range(eq.count):
            eq.taps[t] = equalizer.saturate(eq.taps[t] - (eq.gradient[t] >> shift), 16)


def close_block(rx, symbols=None):
    symbols = rx.bitsync.symbols if symbols is None else symbols
    rx.symbol_times.extend([rx.now()] * (len(symbols) - len(rx.symbol_times)))
    rx.cycle += equalizer.CYCLES_PER_BLOCK
    rx.tap_history.append((rx.now(), list(rx.equalizer.taps)))


# DESIGN 1: TRAINING FROM THE TRELLIS'S DECISIONS
# The pattern of each centre comes from a detector depth symbols later. The
# input samples are kept as long as needed (an ideal line), and an error whose
# decision comes after its block's end goes into the next block's update.

# With depth "known" the patterns come from the sent bits, once the centres
# have been aligned with the bit table, and from a depth of 16 before.

ALIGN_SYMBOLS = 2048
ALIGN_FROM_US = 100.0


class LateDecision:
    def __init__(self, rx, depth, gate=GATE, clip=False):
        self.rx = rx
        self.known = depth == "known"
        self.trellis = Trellis(16 if self.known else depth)
        self.bits = equalizer.bit_table()
        self.decided = []            # (sample, bit) for the alignment
        self.alignment = None
        self.gate, self.clip = gate, clip
        self.waiting = []            # (sample, value) of centres not yet decided
        self.history = np.zeros(0, dtype=np.int64)
        self.history_first = 0

    def block(self, samples):
        rx, eq = self.rx, self.rx.equalizer
        first = eq.samples
        output = eq.filter(samples)
        self.keep(samples)
        _, centres = feed(rx.bitsync, output, first)
        self.train(centres)
        close_block(rx)

    def train(self, centres):
        eq = self.rx.equalizer
        gradient = list(eq.opening)
        matched = 0
        for sample, value in centres:
            self.waiting.append((sample, value))
            _, _, pattern = self.trellis.step(value)
            if len(self.waiting) <= self.trellis.depth:
                continue
            centre, centre_value = self.waiting.pop(0)
            if pattern is None:
                continue
            if self.known:
                pattern = self.sent_pattern(centre, pattern)
            error = equalizer.wrap(centre_value - LEVELS[pattern], 16)
            if not -self.gate <= error < self.gate:
                continue
            e = equalizer.saturate(error >> 6, 6) if self.clip else error >> 6
            for t in range(eq.count):
                n = centre - t * eq.spacing - self.history_first
                x = int(self.history[n]) if n >= 0 else 0
                gradient[t] += e * (x >> 4)
            matched += 1
        eq.samples += BLOCK
        eq.matched.append(matched)
        update(eq, gradient)

    def keep(self, samples):
        self.history = np.concatenate([self.history, np.asarray(samples, dtype=np.int64)])
        if len(self.history) > 4 * BLOCK:
            self.history_first += len(self.history) - 4 * BLOCK
            self.history = self.history[-4 * BLOCK:]

    def sent_pattern(self, centre, decided):
        if self.alignment is None:
            if centre >= ALIGN_FROM_US * equalizer.SAMPLE_RATE_MHZ:
                self.decided.append((centre, decided >> 1 & 1))
            if len(self.decided) >= ALIGN_SYMBOLS:
                self.align()
            return decided
        bit = (centre - self.alignment) // 4
        period = len(self.bits)
        return int(self.bits[(bit - 1) % period] << 2 | self.bits[bit % period] << 1 | self.bits[(bit + 1) % period])

    def align(self):
        """The sample offset whose bit table best matches the decided bits."""
        samples = np.array([c for c, _ in self.decided])
        decided = np.array([b for _, b in self.decided])
        period = 4 * len(self.bits)
        offsets = np.arange(period)
        best, self.alignment = -1, 0
        for first in range(0, period, 1024):
            chunk = offsets[first: first + 1024, None]
            index = ((samples[None, :] - chunk) // 4) % len(self.bits)
            matches = (self.bits[index] == decided[None, :]).sum(axis=1)
            if matches.max() > best:
                best, self.alignment = int(matches.max()), int(chunk[matches.argmax(), 0])
        self.match = best / len(decided)


# DESIGN 2: SELECTOR SCORED BY THE TRELLIS
# Both paths run all the time, each with its own synchronizer and a detector
# recursion for its score. The taps always train on the filtered path's own
# errors. The output takes the centres of the path chosen for the block, from
# half a bit after the last centre sent, so a switch drops or repeats none.

class Selector:
    def __init__(self, rx, score, window, training=None, framed=False, leaky=False, bias=0):
        self.rx = rx
        self.bias = bias
        self.window = window
        self.framed = framed
        self.leaky = {"filtered": 0, "identity": 0} if leaky else None
        self.trainer = None if training is None else LateDecision(rx, *training)
        self.shadow = equalizer.Bitsync()
        self.scorers = {"filtered": Scorer(score), "identity": Scorer(score)}
        self.history = {"filtered": [], "identity": []}
        self.chosen = "filtered"
        self.choices = []
        self.symbols = []
        self.last = -8
        self.previous = {"filtered": [], "identity": []}

    def block(self, samples):
        rx, eq = self.rx, self.rx.equalizer
        first = eq.samples
        start = rx.cycle
        filtered = eq.filter(samples)
        identity = identity_output(eq, samples)
        events, centres = feed(rx.bitsync, filtered, first)
        _, shadow_centres = feed(self.shadow, identity, first)
        paths = {"filtered": centres, "identity": shadow_centres}
        for path, found in paths.items():
            for _, value in found:
                self.scorers[path].add(value)
            self.history[path].append(self.scorers[path].take())
        # a path can send a block's last centre in the next pass, so the previous pass is looked at too
        for sample, value in self.previous[self.chosen] + paths[self.chosen]:
            if sample > self.last + 2:
                self.symbols.append((sample & 31, value))
                self.last = sample
        self.previous = paths
        self.choices.append(self.chosen == "identity")
        if self.trainer is None:
            eq.train([(start + c, i, e) for c, i, e in events], start)
        else:
            self.trainer.keep(samples)
            self.trainer.train(centres)
        # framed: one choice every window blocks, from two counters cleared after it;
        # leaky: two counters that lose 1/window of their count a block. They carry 6
        # fraction bits, since without them a count below the window never decays.
        if self.leaky is not None:
            for path, history in self.history.items():
                self.leaky[path] += (history[-1][0] << 6) - self.leaky[path] // self.window
            self.chosen = self.choose(self.leaky)
        elif not self.framed or len(self.choices) % self.window == 0:
            self.chosen = self.choose({path: rate(h[-self.window:]) for path, h in self.history.items()})
        close_block(rx, self.symbols)

    def choose(self, scores):
        """The filtered path must score below the identity's by the bias, so a tie keeps the identity."""
        if self.bias == 0:
            return "identity" if scores["identity"] < scores["filtered"] else "filtered"
        return "filtered" if 100 * scores["filtered"] < (100 - self.bias) * scores["identity"] else "identity"


# The time-shared form has one synchronizer and one detector. Every period
# blocks the path not in use is output for the probe blocks, and the output
# moves to it when its score over its last window blocks is the better one.
# The taps train only on blocks that are output through them.

class SharedProbe:
    def __init__(self, rx, score, period=64, probe=2, window=8):
        self.rx = rx
        self.scorer = Scorer(score)
        self.period, self.probe, self.window = period, probe, window
        self.history = {"filtered": [], "identity": []}
        self.mode = "filtered"
        self.count = 0
        self.choices = []

    def block(self, samples):
        rx, eq = self.rx, self.rx.equalizer
        self.count += 1
        other = "identity" if self.mode == "filtered" else "filtered"
        path = other if self.count % self.period >= self.period - self.probe else self.mode
        eq.bypass = path == "identity"
        start = rx.cycle
        output = eq.filter(samples)
        events, centres = feed(rx.bitsync, output, eq.samples)
        for _, value in centres:
            self.scorer.add(value)
        self.history[path].append(self.scorer.take())
        eq.train([(start + c, i, e) for c, i, e in events], start)
        eq.bypass = False
        self.choices.append(path == "identity")
        if path == other and self.count % self.period == self.period - 1:
            if rate(self.history[other][-self.window:]) < rate(self.history[self.mode][-self.window:]):
                self.mode = other
        close_block(rx)


# DESIGN 3: GUARD
# After reset the taps are held at the identity for the reference blocks and
# the score is taken. Then the taps train, and once past the judging start the
# score over the last window blocks is compared with the reference. Where it is
# worse by more than the margin, the taps go back to the identity and are held
# for the hold blocks, whose last reference blocks give a new reference, and
# training starts again.

class Guard:
    def __init__(self, rx, score, reference=16, window=16, judge=32, margin=0.0, hold=512):
        self.rx = rx
        self.scorer = Scorer(score)
        self.reference_blocks, self.window, self.judge = reference, window, judge
        self.margin, self.hold = margin, hold
        self.held = reference
        self.scores = []
        self.reference = None
        self.trained = 0
        self.trips = []
        self.choices = []

    def block(self, samples):
        rx, eq = self.rx, self.rx.equalizer
        eq.adapt = self.held == 0
        start = rx.cycle
        output = eq.filter(samples)
        events, centres = feed(rx.bitsync, output, eq.samples)
        for _, value in centres:
            self.scorer.add(value)
        self.scores.append(self.scorer.take())
        eq.train([(start + c, i, e) for c, i, e in events], start)
        self.choices.append(self.held > 0)
        if self.held > 0:
            self.held -= 1
            if self.held == 0:
                self.reference = rate(self.scores[-self.reference_blocks:])
                self.trained = 0
        else:
            self.trained += 1
            if self.trained >= self.judge:
                recent = rate(self.scores[-self.window:])
                if recent > self.reference * (1.0 + self.margin):
                    eq.taps = list(eq.identity)
                    eq.opening = [0] * eq.count
                    self.held = self.hold
                    self.trips.append(len(self.scores))
        close_block(rx)


# RUNS

def parse_design(text):
    fields = text.split(":")
    kind = fields[0]
    if kind in ("bypass", "1.3"):
        return {"kind": kind}
    if kind == "late":
        gate = int(fields[2]) if len(fields) > 2 and fields[2] else GATE
        depth = fields[1] if fields[1] == "known" else int(fields[1])
        return {"kind": kind, "depth": depth, "gate": gate, "clip": len(fields) > 3 and fields[3] == "c"}
    if kind == "select":
        training = tentative = None
        bias = 0
        for option in fields[3:]:
            # dDEPTH[c]: trained from the detector's decisions, c for every error kept and saturated;
            # tGATE[c]: from the tentative decisions with that gate; bPERCENT: the bias toward the identity
            value = int(option[1:].rstrip("c"))
            clipped = option.endswith("c")
            if option.startswith("d"):
                training = (value, 32768 if clipped else GATE, clipped)
            elif option.startswith("t"):
                tentative = {"gate": value, "clip": clipped}
            elif option.startswith("b"):
                bias = value
            else:
                raise SystemExit(f"never_worse: unknown selector option {option}")
        window = fields[2] if len(fields) > 2 else "1"
        return {"kind": kind, "score": parse_score(fields[1]), "window": int(window.rstrip("fe")),
                "framed": window.endswith("f"), "leaky": window.endswith("e"), "training": training,
                "tentative": tentative, "bias": bias}
    if kind == "tentative":
        return {"kind": kind, "gate": int(fields[1]), "clip": len(fields) > 2 and fields[2] == "c"}
    if kind == "shared":
        numbers = [int(v) for v in fields[2:]]
        options = dict(zip(("period", "probe", "window"), numbers))
        return {"kind": kind, "score": parse_score(fields[1]), "options": options}
    if kind == "guard":
        numbers = [float(v) for v in fields[2:]]
        names = ("reference", "window", "judge", "margin", "hold")
        options = {name: (int(v) if name != "margin" else v) for name, v in zip(names, numbers)}
        return {"kind": kind, "score": parse_score(fields[1]), "options": options}
    raise SystemExit(f"never_worse: unknown design {text}")


def parse_point(text):
    channel, snr = text.split("@")
    return channels.parse_channel(channel), None if snr == "none" else float(snr)


def point_name(channel, snr):
    return f"{channels.name(channel)}, {channels.snr_name(snr)}"


# the selector's spliced centres, read as frame_errors reads a receiver
class Output:
    def __init__(self, symbols, times):
        self.bitsync = type("Symbols", (), {"symbols": symbols})()
        self.symbol_times = times


def run(task):
    channel, snr, label, count_us, seed = task
    design = parse_design(label)
    duration = channels.TRAIN_US + count_us + 2 * channels.FRAME_US
    rule = None if design["kind"] == "bypass" else {"rule": "1.3"}
    rx = channels.receiver(channel, snr, rule, channels.record_length(duration), seed)
    unit = None
    if design["kind"] == "late":
        unit = LateDecision(rx, design["depth"], design["gate"], design["clip"])
    elif design["kind"] == "select":
        unit = Selector(rx, design["score"], design["window"], design["training"], design["framed"], design["leaky"],
                        design["bias"])
    elif design["kind"] == "shared":
        unit = SharedProbe(rx, design["score"], **design["options"])
    elif design["kind"] == "guard":
        unit = Guard(rx, design["score"], **design["options"])
    if design["kind"] == "tentative":
        rx.bitsync = channels.make_bitsync(design)
    if design["kind"] == "select" and design["tentative"]:
        rx.bitsync = channels.make_bitsync(design["tentative"])
    if unit is not None:
        rx.block = unit.block
    rx.run_us(duration)
    output = Output(unit.symbols, rx.symbol_times) if design["kind"] == "select" else rx
    frames = [(t, w) for t, w in equalizer.frame_errors(output, 100.0)
              if t + channels.FRAME_US <= channels.TRAIN_US + count_us]
    counted = [w for t, w in frames if t >= channels.TRAIN_US]
    result = {"channel": channel, "snr": snr, "design": label, "errors": int(sum(counted)),
              "bits": 256 * len(counted), "trained_us": channels.training_time(frames),
              "taps": [int(t) for t in rx.equalizer.taps]}
    if unit is not None and hasattr(unit, "choices"):
        blocks = [c for (t, _), c in zip(rx.tap_history, unit.choices) if t >= channels.TRAIN_US]
        result["identity_share"] = round(sum(blocks) / len(blocks), 4) if blocks else None
    if design["kind"] == "guard":
        result["trips"] = unit.trips
    if design["kind"] == "late" and unit.known:
        result["aligned"] = round(unit.match, 4) if unit.alignment is not None else None
    return result


# SCORE PROBE
# Bypass and release 1.3 with a detector recursion on their own centres: the
# growth of the best metric and the centres below each margin, a symbol, over
# the counted time, beside the wrong bits.

MARGINS = (256, 512, 1024, 2048, 4096)
DEPTHS = (0, 4, 16)


def probe(task):
    channel, snr, label, count_us, seed = task
    duration = channels.TRAIN_US + count_us + 2 * channels.FRAME_US
    rule = None if label == "bypass" else {"rule": "1.3"}
    rx = channels.receiver(channel, snr, rule, channels.record_length(duration), seed)
    rx.run_us(duration)
    trellises = {depth: Trellis(depth) for depth in DEPTHS}
    growth, margins, deltas = [], {depth: [] for depth in DEPTHS}, []
    times = rx.symbol_times
    for n, (_, value) in enumerate(rx.bitsync.symbols):
        steps = {depth: trellis.step(value) for depth, trellis in trellises.items()}
        if n < len(times) and times[n] >= channels.TRAIN_US:
            growth.append(steps[0][0])
            deltas.append(trellises[0].delta)
            for depth in DEPTHS:
                margins[depth].append(steps[depth][1])
    frames = [(t, w) for t, w in equalizer.frame_errors(rx, 100.0)
              if t + channels.FRAME_US <= channels.TRAIN_US + count_us]
    counted = [w for t, w in frames if t >= channels.TRAIN_US]
    return {"channel": channel, "snr": snr, "design": label, "errors": int(sum(counted)),
            "bits": 256 * len(counted), "growth": float(np.mean(growth)),
            "margins": {**{f"m{m}d{d}": float(np.mean(np.array(margins[d]) < m)) for d in DEPTHS for m in MARGINS},
                        **{f"a{m}": float(np.mean(np.array(deltas) < m)) for m in MARGINS}}}


def run_tasks(function, points, labels, count_us, processes, seed, save=None):
    tasks = [(c, s, label, count_us, seed) for c, s in points for label in labels]
    results = []
    out = open(save, "w") if save else None
    with multiprocessing.Pool(processes) as pool:
        for result in pool.imap(function, tasks):
            results.append(result)
            line = json.dumps(result)
            print(line, flush=True)
            if out:
                out.write(line + "\n")
                out.flush()
    if out:
        out.close()
    return results


def table(results, labels):
    rows = {}
    for r in results:
        rows.setdefault((tuple(r["channel"]), r["snr"]), {})[r["design"]] = r
    print()
    print("channel, SNR; " + "; ".join(labels) + "  (wrong bits; a star marks a count worse than the bypass's)")
    worse = {label: [] for label in labels}
    for (channel, snr), row in rows.items():
        cells = []
        for label in labels:
            r = row.get(label)
            if r is None:
                cells.append("-")
                continue
            cell = f"{r['errors']}"
            if "bypass" in row and label != "bypass" and not channels.no_worse(r["errors"], row["bypass"]["errors"]):
                cell += "*"
                worse[label].append(point_name(channel, snr))
            if r.get("identity_share") is not None:
                cell += f" ({r['identity_share']:.2f})"
            cells.append(cell)
        print(f"{point_name(channel, snr)}; " + "; ".join(cells))
    print()
    for label in labels:
        if label == "bypass":
            continue
        points = sum(1 for row in rows.values() if label in row and "bypass" in row)
        misses = worse[label]
        print(f"{label}: worse than the bypass on {len(misses)} of {points} points" +
              (": " + "; ".join(misses) if misses else ""))
    gain_report(rows, labels)


def gain_report(rows, labels):
    for label in labels:
        if label == "bypass":
            continue
        gains = []
        for (channel, snr), row in rows.items():
            if snr is not None or label not in row or "bypass" not in row or row["bypass"]["errors"] == 0:
                continue
            noisy = rows.get((channel, 14.0), {})
            if label in noisy and row[label]["errors"] == 0 and 10 * noisy[label]["errors"] <= noisy["bypass"]["errors"]:
                gains.append(channels.name(channel))
        print(f"{label}: gain target met on {', '.join(gains) or 'no channel'}")


def probe_table(results):
    rows = {}
    for r in results:
        rows.setdefault((tuple(r["channel"]), r["snr"]), {})[r["design"]] = r
    print()
    print("channel, SNR; wrong bits bypass / 1.3; metric growth a symbol bypass / 1.3; then for each score "
          "mLIMITdDEPTH the share of centres whose margin is below the limit, bypass / 1.3")
    for (channel, snr), row in rows.items():
        b, e = row["bypass"], row["1.3"]
        shares = ", ".join(f"{key} {b['margins'][key]:.4f}/{e['margins'][key]:.4f}" for key in b["margins"])
        print(f"{point_name(channel, snr)}; {b['errors']} / {e['errors']}; {b['growth']:.0f} / {e['growth']:.0f}; "
              + shares)


def main():
    parser = argparse.ArgumentParser(description="Equalizer designs aimed at the never-worse target, against the "
                                                 "bypass and release 1.3 on the channel set's noise.")
    parser.add_argument("command", choices=["grid", "report", "probe"])
    parser.add_argument("--points", help="channel@snr separated by commas (channel as channels.py takes it)")
    parser.add_argument("--screen", action="store_true", help="the failing and gain points")
    parser.add_argument("--groups", help="the channel set's groups, at every SNR, instead of --points")
    parser.add_argument("--designs", default="bypass,1.3",
                        help="bypass, 1.3, late:DEPTH[:GATE[:c]], select:SCORE[:WINDOW[f|e][:dDEPTH[c]|tGATE[c]][:bPERCENT]], tentative:GATE[:c], shared:SCORE[:PERIOD:PROBE:WINDOW], "
                             "guard:SCORE[:REFERENCE:WINDOW:JUDGE:MARGIN:HOLD]; SCORE is growth or mLIMIT")
    parser.add_argument("--us", type=float, default=channels.COUNT_US, help="counted time after the training")
    parser.add_argument("--seed", type=int, default=channels.SEED)
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--save", help="grid, probe: write the results as JSON lines")
    parser.add_argument("--load", help="report: results written by grid --save, one or more separated by commas")
    args = parser.parse_args()
    if args.processes > PROCESSES:
        parser.error(f"at most {PROCESSES} processes")

    if args.groups:
        points = [(c, s) for c in channels.channel_set(args.groups.split(",")) for s in channels.SNRS]
    else:
        texts = SCREEN if args.screen or not args.points else args.points.split(",")
        points = [parse_point(t) for t in texts]
    labels = args.designs.split(",")
    for label in labels:
        parse_design(label)

    if args.command == "probe":
        probe_table(run_tasks(probe, points, ["bypass", "1.3"], args.us, args.processes, args.seed, args.save))
    elif args.command == "grid":
        table(run_tasks(run, points, labels, args.us, args.processes, args.seed, args.save), labels)
    else:
        results = []
        for path in args.load.split(","):
            results += [json.loads(line) for line in open(path)]
        wanted = set(points) if (args.points or args.screen or args.groups) else None
        for r in results:
            r["channel"] = tuple(r["channel"])
        table([r for r in results if wanted is None or (r["channel"], r["snr"]) in wanted], labels)


if __name__ == "__main__":
    main()
