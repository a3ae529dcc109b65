"""Pairing unit's offset search as the hardware computes it, for the 1.0 rule and the new rule, with lock trials.

Usage: python3 model/pairing.py SCENARIO [--rules 1.0,new,new_sum2] [--snr 7.9,23] [--skews -3..3]
                                [--trials 4] [--processes 6] [--seed 1]
SCENARIO is lock, settle, noise, carrier, fade, restart_fade, move1, move2, hold, quiet
or check (integer ripple against the exact one).
"""

import argparse
import multiprocessing
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import threshold  # noqa: E402

SAMPLE_RATE = 80e6
OFFSETS = range(-4, 5)
GAP = 15                 # pairs not measured while a window's result is worked out
SETTLE = 64              # pairs after a gain change in which a window may not start
FLUSH = 4                # pairs drained after a restart
THRESHOLD_DB = 7.9       # BER 1e-4 of the ideal detector, from threshold.py
FADE_DEPTH_DB = 10
FADE_US = 5000
EMPTY = (4095, 0)        # v, d of an empty ranking entry
PREROLL = 32             # lane samples made ahead of pair 0

# AGC as in the specification: 256-pair windows, 1 dB a code, code 32 at 300 LSB
AGC_WINDOW = 256
AGC_TARGET = 0x15F9
AGC_CODE = 32
AMPLITUDE = 300


# RULES

@dataclass(frozen=True)
class Rule:
    name: str
    taps: int                # I and Q each summed over this many adjacent samples before P
    lengths: tuple           # window lengths in pairs, shortest first
    margins: tuple           # second > best (1 + 2^-m) for each length; None keeps 1.0's factor of 4
    guard: tuple             # best ripple below numerator / 2^shift
    hold: bool               # locked offset held until a restart
    floor: int = None        # second-best ripple at least 2^-floor
    cycle: bool = False      # level 3 without a qualified pass goes back to level 0
    settle: int = GAP        # pairs before a window in which a gain change has it measured again
    check: bool = False      # locked offset and its neighbours measured by the pass rule, lock moved by one


LENGTHS = (256, 1024, 4096, 16384)
RULES = {
    "1.0": Rule("1.0", 1, (256,), None, (1, 4), False),
    "new": Rule("new", 1, LENGTHS, (1, 2, 3, 4), (3, 3), True),
    "new_sum2_draft": Rule("new_sum2_draft", 2, LENGTHS, (1, 2, 3, 4), (3, 3), True),
    "new_sum4": Rule("new_sum4", 4, LENGTHS, (1, 2, 3, 4), (3, 3), True),
    "new_sum2": Rule("new_sum2", 2, LENGTHS, (1, 2, 3, 4), (1, 2), True, 4, True, SETTLE, True),
    "new_sum2_g5": Rule("new_sum2_g5", 2, LENGTHS, (1, 2, 3, 4), (5, 4), True, 4, True, SETTLE),
}


def power_shift(rule):
    """Right shift of I^2 and Q^2: 12 bits for single samples, 13 (up to 4,096) for a sum of two."""
    return 6 + 2 * int(np.log2(rule.taps))


# RIPPLE OF ONE WINDOW

def ripple(sum_power, sum_square, length, legacy):
    """v, d with ripple = v / d, both 12 bits, from the window sums as the hardware scales them."""
    scale = 0
    while (sum_power >> scale) >= 1 << 12:
        scale += 1
    mean = sum_power >> scale
    square = mean * mean
    log_length = int(np.log2(length))
    if legacy:
        scaled = ((sum_square >> (2 * scale)) & ((1 << 24) - 1)) << log_length
    else:
        exponent = 2 * scale - log_length
        scaled = sum_square >> exponent if exponent >= 0 else sum_square << -exponent
    difference = scaled - square
    if difference < 0:
        v = 0
    elif difference >= 1 << 24:
        v = 4095
    else:
        v = difference >> 12
    return v, square >> 12


# SIGNAL, NOISE, AGC AND LANES

class Channel:
    """Lane samples made on demand, 256 at a time, with the AGC closing its loop between windows."""

    def __init__(self, rng, baseband, snr_db, skew, profile=None, code=AGC_CODE, moves=()):
        self.rng = rng
        self.baseband = baseband
        self.start = int(rng.integers(0, len(baseband) // 2))
        self.sigma = AMPLITUDE / np.sqrt(2 * 10 ** (snr_db / 10))
        self.skew = skew
        self.moves = moves   # (pair, skew) from which Q is late by a new skew
        self.profile = profile or (lambda block_start: 1.0)
        self.code = code
        self.i = np.zeros(1 << 16, dtype=np.int64)
        self.q = np.zeros(1 << 16, dtype=np.int64)
        self.made = 0
        self.changes = []

    def extend(self, upto):
        while self.made < upto:
            n = self.made
            if n + AGC_WINDOW > len(self.i):
                self.i = np.concatenate([self.i, np.zeros_like(self.i)])
                self.q = np.concatenate([self.q, np.zeros_like(self.q)])
            gain = 10 ** ((self.code - AGC_CODE) / 20)
            position = (self.start + n + np.arange(AGC_WINDOW)) % len(self.baseband)
            x = self.baseband[position] * AMPLITUDE * self.profile(n - PREROLL)
            x = x + self.rng.normal(0, self.sigma, AGC_WINDOW) + 1j * self.rng.normal(0, self.sigma, AGC_WINDOW)
            x = x * gain
            i = np.clip(np.round(x.real), -511, 511).astype(np.int64)
            q = np.clip(np.round(x.imag), -511, 511).astype(np.int64)
            self.i[n: n + AGC_WINDOW] = i
            self.q[n: n + AGC_WINDOW] = q
            self.made += AGC_WINDOW
            mean = np.mean((i * i + q * q) / 16)
            step = self.agc_step(mean / AGC_TARGET)
            code = min(63, max(0, self.code + step))
            if code != self.code:
                self.changes.append(n + AGC_WINDOW)
                self.code = code

    @staticmethod
    def agc_step(ratio):
        for limit, step in ((0.25, 6), (0.5, 3), (0.84, 1)):
            if ratio < limit:
                return step
        for limit, step in ((4.0, -6), (2.0, -3), (1.19, -1)):
            if ratio > limit:
                return step
        return 0

    def lanes(self, first, last, taps):
        """Lane I and lane Q (Q late by the skew) from pair first to last - 1, each summed over taps samples."""
        self.extend(PREROLL + last + 8)
        index = PREROLL + np.arange(first - taps + 1, last)
        i = self.i[index]
        skew = np.full(len(index), self.skew)
        for pair, moved in self.moves:
            skew[index >= PREROLL + pair] = moved
        q = self.q[index - skew]
        if taps > 1:
            kernel = np.ones(taps, dtype=np.int64)
            i = np.convolve(i, kernel, "valid")
            q = np.convolve(q, kernel, "valid")
        return i, q

    def gain_step_in(self, first, last):
        return any(first <= c - PREROLL < last for c in self.changes)


def window_sums(channel, rule, start, length, offset):
    """Sums of P and P^2 over the pairs of one window at an offset (positive delays I)."""
    delay_i = max(offset, 0)
    delay_q = max(-offset, 0)
    first = start - 4
    i, q = channel.lanes(first, start + length, rule.taps)
    shift = power_shift(rule)
    i = i[4 - delay_i: 4 - delay_i + length]
    q = q[4 - delay_q: 4 - delay_q + length]
    power = (i * i >> shift) + (q * q >> shift)
    return int(power.sum()), int((power * power).sum())


# SEARCH, LOCK, HOLD AND RESTART

class Unit:
    def __init__(self, rule):
        self.rule = rule
        self.legacy = rule.margins is None
        self.locked = False
        self.locked_offset = OFFSETS[0]   # offset of the issued pairs while locked
        self.offset = OFFSETS[0]          # offset of the measured pairs
        self.lowest = np.inf     # lowest best ripple of any pass
        self.restart()

    def restart(self):
        self.locked = False
        self.level = 0
        self.new_pass()
        self.previous_qualified = False
        self.previous_offset = OFFSETS[0]
        self.bad_windows = 0

    def checking(self):
        return self.locked and self.rule.check

    def first_offset(self):
        return max(self.locked_offset - 1, OFFSETS[0]) if self.checking() else OFFSETS[0]

    def last_offset(self):
        return min(self.locked_offset + 1, OFFSETS[-1]) if self.checking() else OFFSETS[-1]

    def issued(self):
        return self.locked_offset if self.locked else self.offset

    def new_pass(self):
        self.offset = self.first_offset()
        self.best = EMPTY + (OFFSETS[0],)
        self.second = EMPTY

    def length(self):
        return self.rule.lengths[self.level]

    def rank(self, v, d):
        best_v, best_d, _ = self.best
        if v * best_d < best_v * d:
            self.second = (best_v, best_d)
            self.best = (v, d, self.offset)
        elif v * self.second[1] < self.second[0] * d:
            self.second = (v, d)

    def pass_end(self):
        """Returns 'lock' when the search locks, 'move' when a check moves the lock, else None."""
        best_v, best_d, best_offset = self.best
        second_v, second_d = self.second
        held = best_v * second_d
        product = second_v * best_d
        if self.legacy:
            lower = held << 2 < product
        else:
            lower = held + (held >> self.rule.margins[self.level]) < product
        numerator, shift = self.rule.guard
        guarded = best_v << shift < numerator * best_d
        # an unmodulated carrier reads a tiny ripple at every offset, and one
        # step of v between them would pass any margin
        floored = self.rule.floor is None or second_v << self.rule.floor >= second_d
        qualified = lower and guarded and floored
        if best_d:
            self.lowest = min(self.lowest, best_v / best_d)
        lock = qualified and self.previous_qualified and self.previous_offset == best_offset
        self.previous_qualified = qualified
        self.previous_offset = best_offset
        outcome = None
        if lock and not self.locked:
            outcome = "lock"
        elif lock and best_offset != self.locked_offset:
            outcome = "move"
        if lock:
            self.locked = True
            self.locked_offset = best_offset
            self.bad_windows = 0
            if not self.rule.check:
                self.offset = best_offset
                return outcome
        if not self.legacy:
            if not guarded:
                self.level = 0
            elif not qualified and self.rule.cycle:
                self.level = (self.level + 1) % len(self.rule.lengths)
            elif not qualified:
                self.level = min(self.level + 1, len(self.rule.lengths) - 1)
        self.new_pass()
        return outcome

    def window(self, v, d, gain_stepped):
        """One measured window; returns 'lock', 'move', 'unlock' or None."""
        if self.locked and not self.rule.check:
            if gain_stepped or self.rule.hold:
                return None
            if v << 4 < d:
                self.bad_windows = 0
                return None
            if self.bad_windows == 3:
                self.locked = False
                self.previous_qualified = False
                self.new_pass()
                return "unlock"
            self.bad_windows += 1
            return None
        if gain_stepped:
            return None
        self.rank(v, d)
        if self.offset == self.last_offset():
            return self.pass_end()
        self.offset += 1
        return None


def run(channel, rule, stop, restarts=(), follow=False):
    """Runs the unit from pair 0 to stop; returns its events as (pair, kind, offset).

    A unit that holds its lock stops at the lock unless follow is set and it checks the lock.
    """
    unit = Unit(rule)
    events = [(0, "restart", None)]
    pending = sorted(restarts)
    time = FLUSH
    while time < stop:
        if unit.locked and rule.hold and not (rule.check and follow):
            if not pending:
                break
            time = pending.pop(0)
            unit.restart()
            events.append((time, "restart", None))
            time += FLUSH
            continue
        length = unit.length()
        end = time + length
        if pending and pending[0] < end and not unit.legacy:
            time = pending.pop(0)
            unit.restart()
            events.append((time, "restart", None))
            time += FLUSH
            continue
        sums = window_sums(channel, rule, time, length, unit.offset)
        v, d = ripple(*sums, length, unit.legacy)
        stepped = channel.gain_step_in(time - rule.settle, end + GAP)
        if stepped and not unit.locked:
            events.append((end, "remeasure", unit.offset))
        outcome = unit.window(v, d, stepped)
        if outcome:
            events.append((end, outcome, unit.issued()))
        time = end + GAP
        if pending and pending[0] <= time:
            restart = pending.pop(0)
            unit.restart()
            events.append((restart, "restart", None))
            time = max(time, restart + FLUSH)
    events.append((time, "lowest", unit.lowest))
    return events


# SCENARIOS

_BASEBAND = None


def baseband(seed):
    global _BASEBAND
    if _BASEBAND is None:
        rng = np.random.default_rng([seed, 99])
        _BASEBAND = threshold.modulate_fast(rng.integers(0, 2, 1 << 18))
    return _BASEBAND


def microseconds(pairs):
    return pairs / SAMPLE_RATE * 1e6


def pairs_of(us):
    return int(round(us * 1e-6 * SAMPLE_RATE))


def first_lock(events, after=0):
    for time, kind, offset in events:
        if time >= after and kind == "lock":
            return time, offset
    return None, None


def trial(task):
    scenario, rule_name, snr_db, skew, index, seed = task
    rule = RULES[rule_name]
    rng = np.random.default_rng([seed, index, skew + 8, int(snr_db * 10) + 1000, list(RULES).index(rule_name)])
    signal = baseband(seed)
    result = {"scenario": scenario, "rule": rule_name, "snr": snr_db, "skew": skew}
    limit = pairs_of(20000)

    if scenario in ("lock", "settle"):
        code = AGC_CODE - 12 if scenario == "settle" else AGC_CODE
        channel = Channel(rng, signal, snr_db, skew, code=code)
        events = run(channel, rule, limit)
        time, offset = first_lock(events)
        result.update(locked=time is not None, right=offset == skew,
                      us=None if time is None else microseconds(time),
                      remeasured=sum(1 for e in events if e[1] == "remeasure"))
        return result

    if scenario == "carrier":
        carrier = np.ones(len(signal), dtype=complex)
        channel = Channel(rng, carrier, snr_db, skew)
        events = run(channel, rule, limit)
        time, offset = first_lock(events)
        result.update(locked=time is not None, right=offset == skew, us=None if time is None else microseconds(time),
                      code=channel.code, lowest=events[-1][2])
        return result

    if scenario == "noise":
        channel = Channel(rng, signal, THRESHOLD_DB, skew, lambda n: 0.0)
        events = run(channel, rule, limit)
        time, offset = first_lock(events)
        result.update(locked=time is not None, right=False, us=None if time is None else microseconds(time),
                      code=channel.code, lowest=events[-1][2])
        return result

    # the rest lock first, then change the signal or the skew 100 us after the lock
    probe = Channel(np.random.default_rng([seed, index, skew + 8, 7]), signal, snr_db, skew)
    lock_time, _ = first_lock(run(probe, rule, limit))
    if lock_time is None:
        result.update(locked=False, right=False, us=None, held=False, moves=0, wrong_moves=0, move_us=None)
        return result

    if scenario in ("move1", "move2", "hold", "quiet"):
        change = lock_time + pairs_of(100)
        step = {"move1": 1, "move2": 2}.get(scenario, 0)
        target = skew - step if skew > 0 else skew + step
        moves = ((change, target),) if step else ()
        profile = (lambda n: 0.0 if n >= change else 1.0) if scenario == "quiet" else None
        channel = Channel(np.random.default_rng([seed, index, skew + 8, 7]), signal, snr_db, skew, profile,
                          moves=moves)
        stop = change + pairs_of(FADE_US)
        events = run(channel, rule, stop, follow=rule.check)
        locks = [e for e in events if e[1] == "lock"]
        moved = [e for e in events if e[1] == "move"]
        # a move before the change, or away from the new skew after it, is wrong
        wrong = 0
        last = locks[0][2] if locks else None
        for time, _, offset in moved:
            if time < change or abs(offset - target) >= abs(last - target):
                wrong += 1
            last = offset
        reached = [e for e in moved if e[0] >= change and e[2] == target]
        held = len(locks) == 1 and locks[0][2] == skew and (not step or last == target)
        result.update(locked=bool(locks), right=bool(locks) and locks[0][2] == skew,
                      us=microseconds(locks[0][0]) if locks else None, held=held, moves=len(moved),
                      wrong_moves=wrong, move_us=microseconds(reached[0][0] - change) if reached else None,
                      final=last)
        return result

    # fade: the signal drops to 10 dB below threshold for 5 ms
    fade_start = lock_time + pairs_of(100)
    fade_end = fade_start + pairs_of(FADE_US)
    depth = 10 ** ((THRESHOLD_DB - FADE_DEPTH_DB - snr_db) / 20)

    def profile(n):
        return depth if fade_start <= n < fade_end else 1.0

    channel = Channel(np.random.default_rng([seed, index, skew + 8, 7]), signal, snr_db, skew, profile)
    stop = fade_end + pairs_of(2000 if scenario == "fade" else 20000)
    restarts = (fade_start + pairs_of(1000),) if scenario == "restart_fade" else ()
    events = run(channel, rule, stop, restarts, follow=rule.check)
    locks = [e for e in events if e[1] == "lock"]
    moved = [e for e in events if e[1] == "move"]
    wrong = sum(1 for e in locks if e[2] != skew)
    if scenario == "fade":
        unlocks = [e for e in events if e[1] in ("unlock", "restart") and e[0] > 0]
        held = len(locks) == 1 and locks[0][2] == skew and not unlocks and not moved
        result.update(locked=bool(locks), right=wrong == 0, us=microseconds(locks[0][0]) if locks else None,
                      held=held, unlock_us=microseconds(unlocks[0][0] - fade_start) if unlocks else None,
                      moves=len(moved), wrong_moves=len(moved))
    else:
        during = [e for e in locks if restarts[0] <= e[0] < fade_end]
        after = [e for e in locks if e[0] >= fade_end]
        result.update(locked=bool(after), right=wrong == 0, locked_in_fade=len(during),
                      us=microseconds(after[0][0] - fade_end) if after else None, moves=len(moved),
                      wrong_moves=sum(1 for e in moved if e[2] != skew))
    return result


# RIPPLE CHECK
# The integer ripple must follow var(P) / mean(P)^2 of the same P within 2 LSB
# of v and 0.5%, at every window length.

def check_ripple(rules, seed):
    rng = np.random.default_rng([seed, 5])
    signal = baseband(seed)
    worst = 0.0
    for name in rules:
        rule = RULES[name]
        legacy = rule.margins is None
        for snr_db in (THRESHOLD_DB, 23.0, 40.0):
            channel = Channel(rng, signal, snr_db, 0)
            for length in rule.lengths:
                for offset in (0, 1, 3):
                    start = int(rng.integers(64, 4096))
                    sums = window_sums(channel, rule, start, length, offset)
                    v, d = ripple(*sums, length, legacy)
                    mean = sums[0] / length
                    exact = sums[1] / length / mean ** 2 - 1
                    error = abs(v / d - exact) / (2 / d + exact / 200)
                    worst = max(worst, error)
                    flag = "" if error <= 1 else "  FAIL"
                    print(f"{name:9s} {snr_db:5.1f} dB length {length:5d} offset {offset}: "
                          f"v/d {v:4d}/{d:4d} = {v / d:.5f}, exact {exact:.5f}{flag}")
    print(f"largest error {worst:.3f} of the allowance (2 LSB of v plus 0.5%)")
    return worst <= 1


# REPORT

def summary(rows, tail=False):
    locked = [r for r in rows if r["locked"]]
    wrong = sum(1 for r in locked if not r["right"])
    times = sorted(r["us"] for r in locked if r["right"])
    line = f"{len(locked):3d}/{len(rows):<3d} locked, {wrong} wrong"
    if times:
        line += (f", lock time min {times[0]:8.1f} median {times[len(times) // 2]:8.1f}"
                 f" max {times[-1]:8.1f} us")
    if times and tail:
        # a search that did not lock on the right offset counts as late
        late = sum(1 for r in rows if not (r["locked"] and r["right"]) or r["us"] > 500)
        p99, p999 = np.percentile(times, (99, 99.9), method="higher")
        line += f", 99% {p99:.1f} us, 99.9% {p999:.1f} us, later than 0.5 ms {late}/{len(rows)}"
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scenario", choices=("lock", "settle", "noise", "carrier", "fade", "restart_fade",
                                             "move1", "move2", "hold", "quiet", "check"))
    parser.add_argument("--rules", default="1.0,new,new_sum2")
    parser.add_argument("--snr", default=f"{THRESHOLD_DB},23")
    parser.add_argument("--skews", default="-3,-2,-1,0,1,2,3")
    parser.add_argument("--trials", type=int, default=4)
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rules = args.rules.split(",")
    if args.scenario == "check":
        if not check_ripple(rules, args.seed):
            raise SystemExit("integer ripple departs from the exact ripple")
        return
    snrs = [THRESHOLD_DB] if args.scenario == "noise" else [float(s) for s in args.snr.split(",")]
    skews = [int(s) for s in args.skews.split(",")]
    tasks = [(args.scenario, rule, snr, skew, n, args.seed)
             for rule in rules for snr in snrs for skew in skews for n in range(args.trials)]
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(trial, tasks, chunksize=1)

    print(f"scenario {args.scenario}, {args.trials} trials at each of skews {args.skews}, seed {args.seed}")
    for rule in rules:
        for snr in snrs:
            rows = [r for r in results if r["rule"] == rule and r["snr"] == snr]
            label = "noise" if args.scenario == "noise" else f"{snr:5.1f} dB"
            line = f"{rule:9s} {label:>8s}: {summary(rows, tail=True)}"
            if args.scenario in ("fade", "move1", "move2", "hold", "quiet"):
                line += f", held {sum(1 for r in rows if r['held'])}/{len(rows)}"
            if "moves" in rows[0]:
                line += (f", moves {sum(r['moves'] for r in rows)}, wrong moves {sum(r['wrong_moves'] for r in rows)}")
                times = sorted(r["move_us"] for r in rows if r.get("move_us") is not None)
                if times:
                    line += (f", new skew reached {len(times)}/{len(rows)} in {times[0]:.0f}, median "
                             f"{times[len(times) // 2]:.0f}, max {times[-1]:.0f} us")
                unlocks = [r["unlock_us"] for r in rows if r.get("unlock_us") is not None]
                if unlocks:
                    line += f", unlocked {min(unlocks):.0f} to {max(unlocks):.0f} us into the fade"
            if args.scenario == "restart_fade":
                line += f" (time from the fade's end), locks in the fade {sum(r.get('locked_in_fade', 0) for r in rows)}"
            if args.scenario in ("lock", "settle"):
                line += f", windows measured again {sum(r['remeasured'] for r in rows)}"
            if args.scenario in ("noise", "carrier"):
                line += (f", final gain codes {sorted(set(r['code'] for r in rows))},"
                         f" lowest best ripple of a pass {min(r['lowest'] for r in rows):.3f}")
            print(line)
            for skew in skews:
                print(f"    skew {skew:+d}: {summary([r for r in rows if r['skew'] == skew])}")


if __name__ == "__main__":
    main()
