"""Vectors for the pairing unit's bench, and the check of its log against a rule of the model.

Usage: python3 model/pairing_vectors.py write DIR [--scenarios NAME,...]
       python3 model/pairing_vectors.py check DIR [--scenarios NAME,...] [--rule follow] [--margins 1,2,3,4] [--hasty]
The rule is follow for the unit of release 1.2 and new_sum2 for the unit of release 1.1.
"""

import argparse
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pairing  # noqa: E402

CORE_MHZ = 115
LANE_MHZ = 80
LANE_START = 20          # cycle of the first lane sample
LANE_HOLD = 12           # cycles of lane reset after rst_n and for a lane restart
GAIN_LATENCY = 40        # lane I samples from gain_changed to the gain step in the samples
SETTLE = 64              # pairs after gain_changed in which a window may not start


def cycles_of(us):
    return int(round(us * CORE_MHZ))


# SCENARIOS
# name: (SNR dB, skew, options)
# skew_move is (us, new skew) without a restart. A scenario with follows must end locked on the right
# offset, or on the furthest offset that the rule's check reaches where the right one lies beyond it.

SCENARIOS = {
    "lock_7.9_m3": (7.9, -3, {}),
    "lock_7.9_0": (7.9, 0, {}),
    "lock_7.9_p3": (7.9, 3, {}),
    "lock_23_m3": (23.0, -3, {}),
    "lock_23_0": (23.0, 0, {}),
    "lock_23_p3": (23.0, 3, {}),
    "noise": (pairing.THRESHOLD_DB, 0, {"profile": "off", "us": 4000, "locks": 0}),
    "gain_steps": (23.0, 1, {"code": pairing.AGC_CODE - 12}),
    "gain_steps_7.9": (7.9, -1, {"code": pairing.AGC_CODE - 12}),
    "restart_mid": (7.9, 2, {"restarts": (250.0,), "lane_restarts": (("q", 100.0),)}),
    "force": (23.0, -1, {"forces": ((30.0, 100.0, 2), (200.0, 230.0, -7)), "locks": 2}),
    "fade_23": (23.0, 3, {"fade": (100.0, 1600.0), "restarts": (600.0,), "us": 2600, "locks": 2}),
    "fade_7.9": (7.9, -2, {"fade": (800.0, 1800.0), "us": 2000, "locks": 0}),
    "carrier_30": (30.0, 2, {"carrier": True, "us": 2000, "locks": 0}),
    "overdrive": (30.0, 0, {"amplitude": 2000, "us": 800, "locks": 0}),
    "silence_first": (23.0, -2, {"profile": "late", "us": 1200}),
    "carrier_23": (23.0, -1, {"carrier": True, "us": 3000, "locks": 0}),
    "weak_6": (6.0, 2, {"us": 3000}),
    "weak_5": (5.0, -1, {"us": 6400, "locks": 0}),
    "move1_23": (23.0, 2, {"skew_move": (250.0, 1), "us": 700, "locks": 0, "follows": True}),
    "move2_23": (23.0, 2, {"skew_move": (250.0, 0), "us": 700, "locks": 0, "follows": True}),
    "move1_7.9": (7.9, -1, {"skew_move": (500.0, 0), "us": 1500, "locks": 0, "follows": True}),
    "move2_7.9": (7.9, -2, {"skew_move": (500.0, 0), "us": 1800, "locks": 0, "follows": True}),
    "edge_23": (23.0, -3, {"skew_move": (250.0, -4), "us": 1000, "locks": 0, "follows": True}),
    # the drain leaves lane I one sample behind here, so the right offset is +4
    "edge_hold_23": (23.0, 5, {"us": 1000, "locks": 0, "follows": True}),
    # design review P2: the skew moves the right offset to +5, outside the search's range
    "beyond_23": (23.0, 4, {"skew_move": (250.0, 5), "us": 1000, "locks": 0, "follows": True}),
    "hold_fade_7.9": (7.9, 1, {"fade": (450.0, 1500.0), "us": 1800, "locks": 0, "follows": True}),
    "hold_quiet_23": (23.0, -2, {"profile": "quiet", "us": 1500, "locks": 0, "follows": True}),
    "move1_14": (14.0, 2, {"skew_move": (250.0, 1), "us": 700, "locks": 0, "follows": True}),
    "move2_14": (14.0, -2, {"skew_move": (250.0, 0), "us": 700, "locks": 0, "follows": True}),
    "move1_14_up": (14.0, 0, {"skew_move": (300.0, 1), "us": 700, "locks": 0, "follows": True}),
    "move2_14_up": (14.0, 1, {"skew_move": (230.0, 3), "us": 700, "locks": 0, "follows": True}),
    "move2_7.9_late": (7.9, 1, {"skew_move": (1400.0, -1), "us": 2400, "locks": 0, "follows": True}),
    # design review P2 from the restart: the right offset lies beyond -4 before the search
    "outside_23": (23.0, -6, {"us": 1000, "locks": 0, "follows": True}),
    # the signal at 6.5 dB for 1 ms before a move, which fails checking passes below the guard
    "dip_7.9": (7.9, 1, {"dip": (500.0, 1500.0, 6.5), "skew_move": (1500.0, 0), "us": 2400, "locks": 0,
                         "follows": True}),
    # 5 ms at 6 dB, where checking passes at level 1 fail now and then, before a move
    "low_6": (7.9, -1, {"dip": (400.0, 5400.0, 6.0), "skew_move": (5400.0, 0), "us": 6200, "locks": 0,
                        "follows": True}),
}


class Scenario:
    def __init__(self, name):
        self.name = name
        self.snr, self.skew, options = SCENARIOS[name]
        self.options = options
        self.us = options.get("us", 3000)
        self.stop = LANE_START + cycles_of(self.us)
        self.locks = options.get("locks", 1)
        self.rng = np.random.default_rng([7, list(SCENARIOS).index(name)])
        self.phase_i = int(self.rng.integers(0, CORE_MHZ))
        self.phase_q = int(self.rng.integers(0, CORE_MHZ))

    def skews(self, samples):
        """Board skew of each lane sample: Q is late by it."""
        skew = np.full(samples, self.skew)
        if "skew_move" in self.options:
            us, moved = self.options["skew_move"]
            first = int(round((us - LANE_START / CORE_MHZ) * LANE_MHZ))
            skew[first:] = moved
        return skew

    def produced(self, cycle, phase):
        """Samples a lane has made by the end of a cycle, at 80 MS/s on a 115 MHz core."""
        if cycle < LANE_START:
            return 0
        return (phase + LANE_MHZ * (cycle - LANE_START + 1)) // CORE_MHZ

    def cycle_of_sample(self, index, phase):
        """First cycle at whose end lane sample index exists."""
        cycle = LANE_START + max(0, -(-((index + 1) * CORE_MHZ - phase) // LANE_MHZ) - 1)
        while self.produced(cycle, phase) <= index:
            cycle += 1
        while cycle > LANE_START and self.produced(cycle - 1, phase) > index:
            cycle -= 1
        return cycle

    def streams(self):
        samples = self.produced(self.stop, max(self.phase_i, self.phase_q)) + 16
        signal = pairing.baseband(1)
        if self.options.get("carrier"):
            signal = np.ones(len(signal), dtype=complex)
        first_us = LANE_START / CORE_MHZ

        def us_of(pair):
            return first_us + pair / LANE_MHZ

        profile = None
        kind = self.options.get("profile")
        if kind == "off":
            def profile(n):
                return 0.0
        elif kind == "late":
            def profile(n):
                return 0.0 if us_of(n) < 400.0 else 1.0
        elif kind == "quiet":
            def profile(n):
                return 0.0 if us_of(n) >= 200.0 else 1.0
        elif "fade" in self.options:
            start, end = self.options["fade"]
            depth = 10 ** ((pairing.THRESHOLD_DB - pairing.FADE_DEPTH_DB - self.snr) / 20)

            def profile(n):
                return depth if start <= us_of(n) < end else 1.0
        elif "dip" in self.options:
            start, end, dip_db = self.options["dip"]
            depth = 10 ** ((dip_db - self.snr) / 20)

            def profile(n):
                return depth if start <= us_of(n) < end else 1.0
        snr = 200.0 if kind == "late" else self.snr
        channel = pairing.Channel(self.rng, signal, snr, 0, profile, code=self.options.get("code", pairing.AGC_CODE))
        if "amplitude" in self.options:
            # the gain held, as with a manual code set too high
            channel.baseband = signal * self.options["amplitude"] / pairing.AMPLITUDE
            channel.agc_step = lambda ratio: 0
        channel.extend(pairing.PREROLL + samples + 8)
        lane_i = channel.i[pairing.PREROLL: pairing.PREROLL + samples].copy()
        index = np.arange(samples) + pairing.PREROLL - self.skews(samples)
        lane_q = channel.q[index].copy()
        if "amplitude" in self.options:
            # clipped samples at -512, the one code that the model's clip to +-511 never gives
            lane_i[lane_i == -511] = -512
            lane_q[lane_q == -511] = -512
        changes = [c - pairing.PREROLL for c in channel.changes]
        return lane_i, lane_q, changes

    def events(self, changes):
        events = []
        for change in changes:
            sample = change - GAIN_LATENCY
            if sample >= 0:
                events.append((self.cycle_of_sample(sample, self.phase_i), "gain", 0))
        for us in self.options.get("restarts", ()):
            events.append((LANE_START + cycles_of(us), "restart", 0))
        for lane, us in self.options.get("lane_restarts", ()):
            events.append((LANE_START + cycles_of(us), "hold_" + lane, LANE_HOLD))
        for start, end, offset in self.options.get("forces", ()):
            events.append((LANE_START + cycles_of(start), "force", 16 + (offset & 15)))
            events.append((LANE_START + cycles_of(end), "force", offset & 15))
        return sorted(e for e in events if e[0] < self.stop)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        lane_i, lane_q, changes = self.streams()
        with open(os.path.join(folder, "lanes.hex"), "w") as out:
            for i, q in zip(lane_i, lane_q):
                out.write(f"{((int(i) & 1023) << 10) | (int(q) & 1023):05x}\n")
        with open(os.path.join(folder, "setup.txt"), "w") as out:
            out.write(f"{len(lane_i)} {self.stop} {self.locks} {cycles_of(20)} {self.phase_i} {self.phase_q} "
                      f"{LANE_START} {LANE_HOLD}\n")
        with open(os.path.join(folder, "events.txt"), "w") as out:
            for cycle, kind, value in self.events(changes):
                out.write(f"{cycle} {kind} {value}\n")
        return len(lane_i)


# CHECK

class Recorded:
    """The pairs that the unit took, as window_sums reads a Channel's lanes."""

    def __init__(self, lane_i, lane_q, segments, pairs):
        self.i = np.zeros(pairs, dtype=np.int64)
        self.q = np.zeros(pairs, dtype=np.int64)
        bounds = [s[0] for s in segments[1:]] + [pairs]
        for (start, index_i, index_q), end in zip(segments, bounds):
            self.i[start:end] = lane_i[index_i: index_i + end - start]
            self.q[start:end] = lane_q[index_q: index_q + end - start]

    def lanes(self, first, last, taps):
        # the alignment buffers hold zeros from rst_n, before the first pair
        index = np.arange(first - taps + 1, last)
        valid = index >= 0
        i = np.where(valid, self.i[np.maximum(index, 0)], 0)
        q = np.where(valid, self.q[np.maximum(index, 0)], 0)
        kernel = np.ones(taps, dtype=np.int64)
        return np.convolve(i, kernel, "valid"), np.convolve(q, kernel, "valid")


def read_lanes(folder):
    words = np.array([int(line, 16) for line in open(os.path.join(folder, "lanes.hex"))], dtype=np.int64)
    lane_i = (words >> 10) & 1023
    lane_q = words & 1023
    return np.where(lane_i >= 512, lane_i - 1024, lane_i), np.where(lane_q >= 512, lane_q - 1024, lane_q)


def read_log(folder):
    records = []
    for line in open(os.path.join(folder, "unit.log")):
        fields = line.split()
        if not fields or len(fields[0]) != 1:
            continue
        # an unknown value reads as None, and fails wherever it is compared
        records.append((fields[0], [int(f) if f.isdigit() else None for f in fields[1:]]))
    return records


def signed4(value):
    return value - 16 if value >= 8 else value


class Mismatch(Exception):
    pass


class Unit(pairing.Unit):
    """The model's unit, keeping the ranking and the margin compare of each pass end."""

    hasty = False            # moves the lock after one qualified pass, to see the check fail

    def pass_end(self):
        best_v, best_d, best_offset = self.best
        if self.hasty and self.locked:
            self.previous_qualified, self.previous_offset = True, best_offset
        second_v, second_d = self.second
        held = best_v * second_d
        margin = self.rule.margins[self.level]
        self.ranking = (best_v, best_d, second_v, second_d, self.level,
                        held + (held >> margin) < second_v * best_d, self.locked)
        previous = (self.previous_qualified, self.previous_offset)
        outcome = super().pass_end()
        self.confirmed = self.previous_qualified and previous == (True, best_offset)
        return outcome


def right_offset(segments, pair, skews):
    """Offset that pairs I and Q of one instant, from the lane positions of the pairs around a pair."""
    start, index_i, index_q = [s for s in segments if s[0] <= pair][-1]
    sample = min(index_q + pair - start, len(skews) - 1)
    return index_i - index_q + int(skews[sample])


def check(folder, rule, scenario):
    """Replays the unit's windows through the model; returns a summary or raises Mismatch."""
    lane_i, lane_q = read_lanes(folder)
    skews = scenario.skews(len(lane_i))
    records = read_log(folder)
    if not records or records[-1][0] != "E":
        raise Mismatch("the log has no end record: the bench did not finish")
    end = records[-1][1]
    pairs = end[1]
    segments = [r[1] for r in records if r[0] == "S"]
    if not segments or segments[0][0] != 0:
        raise Mismatch("no pair segment starts at pair 0")
    recorded = Recorded(lane_i, lane_q, segments, pairs)
    gains = [r[1] for r in records if r[0] == "G"]
    restarts = [r[1][0] for r in records if r[0] == "R"]

    unit = Unit(rule)
    window = None
    previous_decide = -1
    compared = measured_again = aborted = passes = checks = 0
    levels = []
    changes = {"L": [], "M": []}   # model locks and moves: window end, offset, pair of the unit's record
    pending = None
    for kind, fields in records:
        if kind == "W":
            cycle, pair, level, offset, issued = fields
            if window is not None:
                raise Mismatch(f"cycle {cycle}: window started before the last one was decided")
            if level != unit.level or signed4(offset) != unit.offset:
                raise Mismatch(f"cycle {cycle}: window at level {level} offset {signed4(offset)}, "
                               f"model at level {unit.level} offset {unit.offset}")
            if issued is None or signed4(issued) != unit.issued():
                raise Mismatch(f"cycle {cycle}: pairs issued at offset {issued and signed4(issued)}, "
                               f"model {unit.issued()}")
            window = (cycle, pair)
        elif kind == "D":
            cycle, pair, request, stepped, v, d = fields
            if request:
                if not any(previous_decide < c <= cycle for c in restarts):
                    raise Mismatch(f"cycle {cycle}: window abandoned with no restart")
                unit.restart()
                window = None
                aborted += 1
                previous_decide = cycle
                continue
            if window is None:
                raise Mismatch(f"cycle {cycle}: decision without a window")
            start_cycle, start = window
            length = unit.length()
            if pair - start < length:
                raise Mismatch(f"cycle {cycle}: window of {pair - start} pairs, model length {length}")
            sums = pairing.window_sums(recorded, rule, start, length, unit.offset)
            model_v, model_d = pairing.ripple(*sums, length, False)
            flagged = any(g_cycle < cycle and (g_cycle >= start_cycle or start - g_pairs < SETTLE)
                          for g_cycle, g_pairs in gains)
            if v is None or d is None or stepped is None:
                raise Mismatch(f"cycle {cycle}: unknown ripple or gain flag in the log")
            if (v, d) != (model_v, model_d):
                raise Mismatch(f"cycle {cycle}: window at pair {start}, level {unit.level}, offset {unit.offset}: "
                               f"unit v/d {v}/{d}, model {model_v}/{model_d}")
            if bool(stepped) != flagged:
                raise Mismatch(f"cycle {cycle}: window at pair {start} gain flag {stepped}, model {int(flagged)}")
            compared += 1
            measured_again += flagged
            levels.append(unit.level)
            pass_ending = unit.offset == unit.last_offset() and not flagged
            checking = unit.locked
            outcome = unit.window(v, d, flagged)
            if pass_ending:
                passes += 1
                checks += checking
                pending = (outcome, unit.previous_qualified, unit.previous_offset, unit.confirmed, start + length,
                           unit.ranking)
            window = None
            previous_decide = cycle
        elif kind == "P":
            cycle, qualified, lock, best_offset = fields[:4]
            if pending is None:
                raise Mismatch(f"cycle {cycle}: pass end that the model did not reach")
            outcome, model_qualified, model_offset, model_lock, window_end, ranking = pending
            if None in fields[4:11] or tuple(fields[4:9]) + tuple(bool(f) for f in fields[9:11]) != ranking:
                raise Mismatch(f"cycle {cycle}: best, second, level, margin compare and locked {fields[4:11]}, "
                               f"model {ranking}")
            if (bool(lock), bool(qualified), signed4(best_offset)) != (model_lock, model_qualified, model_offset):
                raise Mismatch(f"cycle {cycle}: pass qualified {qualified} lock {lock} best {signed4(best_offset)}, "
                               f"model {int(model_qualified)} {int(model_lock)} {model_offset}")
            if outcome == "lock":
                changes["L"].append([window_end, unit.locked_offset, None])
            elif outcome == "move":
                changes["M"].append([window_end, unit.locked_offset, None])
            pending = None
        elif kind in "LM":
            cycle, pair, offset = fields
            made = changes[kind]
            if not made or made[-1][2] is not None or offset is None or signed4(offset) != made[-1][1]:
                raise Mismatch(f"cycle {cycle}: {'locked rose' if kind == 'L' else 'lock moved'} on offset "
                               f"{offset and signed4(offset)} with no model {'lock' if kind == 'L' else 'move'} there")
            made[-1][2] = pair
    if pending is not None:
        raise Mismatch("the model ended a pass that the unit did not")
    locked, offset = end[2], signed4(end[3])
    if bool(locked) != unit.locked or (locked and offset != unit.locked_offset):
        raise Mismatch(f"at the end the unit is locked {locked} on {offset}, the model {int(unit.locked)} "
                       f"on {unit.locked_offset}")
    for kind, made in changes.items():
        for window_end, model_offset, pair in made:
            if pair is None or not 0 <= pair - window_end <= 64:
                raise Mismatch(f"{'lock' if kind == 'L' else 'move'} at pair {pair}, the model's window ended at "
                               f"pair {window_end}")
    for made in changes.values():
        for change in made:
            change.append(right_offset(segments, change[0], skews))
    right = right_offset(segments, pairs - 1, skews)
    reached = max(-rule.reach, min(rule.reach, right))
    if scenario.options.get("follows") and not (locked and offset == reached):
        raise Mismatch(f"the unit and the model end locked {locked} on {offset}, the right offset is {right:+d}"
                       + (f", and the check reaches {reached:+d}" if reached != right else ""))
    return dict(windows=compared, again=measured_again, aborted=aborted, passes=passes, checks=checks,
                levels="".join(str(level) for level in levels), locks=changes["L"], moves=changes["M"],
                pairs=pairs, gains=len(gains))


def compress(levels):
    runs = []
    for level in levels:
        if runs and runs[-1][0] == level:
            runs[-1][1] += 1
        else:
            runs.append([level, 1])
    return " ".join(f"{level}x{count}" for level, count in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("write", "check", "list"))
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--rule", default="follow", help="rule of the model that the unit must match")
    parser.add_argument("--margins", help="margin shifts of the check's rule, to see the check fail")
    parser.add_argument("--hasty", action="store_true", help="check against a model that moves after one pass")
    args = parser.parse_args()
    names = args.scenarios.replace(",", " ").split()
    if args.action == "list":
        print(" ".join(names))
        return
    if args.action == "write":
        for name in names:
            samples = Scenario(name).write(os.path.join(args.folder, name))
            print(f"{name}: {samples} samples a lane")
        return
    rule = pairing.RULES[args.rule]
    Unit.hasty = args.hasty
    if args.margins:
        rule = replace(rule, margins=tuple(int(m) for m in args.margins.split(",")))
    failed = 0
    for name in names:
        try:
            result = check(os.path.join(args.folder, name), rule, Scenario(name))
        except (Mismatch, OSError) as error:
            print(f"PAIRING FAIL {name}: {error}")
            failed += 1
            continue
        locks = ", ".join(f"offset {offset:+d} ({'right' if offset == right else f'WRONG, right {right:+d}'})"
                          f" at pair {pair}, window end {end}"
                          for end, offset, pair, right in result["locks"]) or "none"
        # a move of a skew that moved by two passes the offset one sample off
        moves = ", ".join(f"offset {offset:+d} (right {right:+d}) at pair {pair}, window end {end}"
                          for end, offset, pair, right in result["moves"]) or "none"
        print(f"PAIRING PASS {name}: {result['windows']} windows and {result['passes']} passes equal "
              f"({result['checks']} checking), {result['again']} measured again, {result['aborted']} abandoned, "
              f"{result['gains']} gain changes, {result['pairs']} pairs; locks {locks}; moves {moves}; "
              f"levels {compress(result['levels'])}")
    print(f"PAIRING {'FAIL' if failed else 'PASS'}: {len(names) - failed} of {len(names)} scenarios equal to the model")
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
