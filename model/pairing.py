"""Pairing unit's offset search as the hardware computes it, for the 1.0 rule and the new rules, with lock trials.

Usage: python3 model/pairing.py SCENARIO [--rules 1.0,new,new_sum2] [--snr 7.9,23] [--skews -3..3]
                                [--trials 4] [--processes 6] [--seed 1] [--common-noise]
                                [--hold-us 100] [--jitter-us 0] [--after-us 5000] [--bound-us T]
                                [--dip-db SNR] [--dip-us 2000] [--dip-gap-us 0]
SCENARIO is lock, settle, noise, carrier, fade, restart_fade, move1, move2, hold, quiet, outside
or check (integer ripple against the exact one). new_sum2 is the rule of release 1.1 and follow
the rule of release 1.2.
"""

import argparse
import math
import multiprocessing
import os
import sys
from dataclasses import dataclass, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import threshold  # noqa: E402

SAMPLE_RATE = 80e6
OFFSETS = range(-4, 5)
MAX_DELAY = 5            # deepest alignment buffer sample a window can read, besides the older one of a sum
GAP = 15                 # pairs not measured while a window's result is worked out
SETTLE = 64              # pairs after a gain change in which a window may not start
FLUSH = 4                # pairs drained after a restart
THRESHOLD_DB = 7.9       # BER 1e-4 of the ideal detector, from threshold.py
HOLD_US = 100            # lock held before a move, set by --hold-us
JITTER_US = 0            # a move comes up to this much later again, at random, set by --jitter-us
AFTER_US = 5000          # run after a move, set by --after-us
DIP_DB = None            # signal lowered to this SNR for DIP_US, ending DIP_GAP_US before a move (--dip-*)
DIP_US = 0
DIP_GAP_US = 0
COMMON_NOISE = False     # every rule draws the same noise, set by --common-noise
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
    span: int = 1            # offsets measured on each side of the locked one while checking
    reach: int = 4           # furthest offset that a checking pass measures and a move reaches
    follow: str = "search"   # levels of the checking passes, see Unit.next_level
    top: int = 3             # highest level of a checking pass; a raise beyond it goes back to level 0


LENGTHS = (256, 1024, 4096, 16384)
RULES = {
    "1.0": Rule("1.0", 1, (256,), None, (1, 4), False),
    "new": Rule("new", 1, LENGTHS, (1, 2, 3, 4), (3, 3), True),
    "new_sum2_draft": Rule("new_sum2_draft", 2, LENGTHS, (1, 2, 3, 4), (3, 3), True),
    "new_sum4": Rule("new_sum4", 4, LENGTHS, (1, 2, 3, 4), (3, 3), True),
    "new_sum2": Rule("new_sum2", 2, LENGTHS, (1, 2, 3, 4), (1, 2), True, 4, True, SETTLE, True),
    "new_sum2_g5": Rule("new_sum2_g5", 2, LENGTHS, (1, 2, 3, 4), (5, 4), True, 4, True, SETTLE),
}
# lock checks for skew following, each new_sum2's search
for name, span, reach, follow in (("span2", 2, 4, "search"), ("span2_patient", 2, 4, "patient_any"),
                                  ("span2_confirm", 2, 4, "confirm"), ("span1_follow", 1, 4, "follow_any"),
                                  ("span2_follow", 2, 4, "follow_any"), ("span1_follow_r5", 1, 5, "follow_any"),
                                  ("follow_open", 1, 5, "follow")):
    RULES[name] = replace(RULES["new_sum2"], name=name, span=span, reach=reach, follow=follow)
RULES["follow"] = replace(RULES["follow_open"], name="follow", top=1)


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
    first = start - MAX_DELAY
    i, q = channel.lanes(first, start + length, rule.taps)
    shift = power_shift(rule)
    i = i[MAX_DELAY - delay_i: MAX_DELAY - delay_i + length]
    q = q[MAX_DELAY - delay_q: MAX_DELAY - delay_q + length]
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
        self.passes = []         # level, qualified, best offset, checking and spread of every pass
        self.restart()

    def restart(self):
        self.locked = False
        self.level = 0
        self.new_pass()
        self.previous_qualified = False
        self.previous_offset = OFFSETS[0]
        self.bad_windows = 0
        self.strike = False      # a checking pass at this level did not qualify

    def checking(self):
        return self.locked and self.rule.check

    def first_offset(self):
        return max(self.locked_offset - self.rule.span, -self.rule.reach) if self.checking() else OFFSETS[0]

    def last_offset(self):
        return min(self.locked_offset + self.rule.span, self.rule.reach) if self.checking() else OFFSETS[-1]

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
        checking = self.checking()
        after_qualified = self.previous_qualified
        lock = qualified and self.previous_qualified and self.previous_offset == best_offset
        # margin of the best over the second, as the factor by which the second exceeds it
        spread = (product / held) if held else np.inf
        self.passes.append((self.level, qualified, best_offset, checking, spread))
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
            self.level = self.next_level(guarded, qualified, checking, after_qualified,
                                         best_offset == self.locked_offset)
        self.new_pass()
        return outcome

    def next_level(self, guarded, qualified, checking, after_qualified, on_lock):
        """Level of the next pass. While checking, "patient" raises it only after two passes in a row
        at one level that did not qualify (the first sets a strike), "patient_any" after two in a row
        at any level, and "confirm" goes back to level 0 after a qualified pass on the offset locked
        after it, the lock itself included. "follow" does patient and confirm, "follow_any" patient_any
        and confirm. A checking pass never goes above the rule's top level."""
        policy = self.rule.follow if checking else "search"
        strike, self.strike = self.strike, False
        if not guarded:
            return 0
        # the pass that makes the lock counts as its first confirmation
        if qualified and on_lock and self.locked and self.rule.follow in ("confirm", "follow", "follow_any"):
            return 0
        if qualified:
            return self.level
        if policy in ("patient", "follow") and not strike:
            self.strike = True
            return self.level
        if policy in ("patient_any", "follow_any") and after_qualified:
            return self.level
        if checking and self.level >= self.rule.top:
            return 0
        if self.rule.cycle:
            return (self.level + 1) % len(self.rule.lengths)
        return min(self.level + 1, len(self.rule.lengths) - 1)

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
        passes = len(unit.passes)
        outcome = unit.window(v, d, stepped)
        if len(unit.passes) > passes:
            events.append((end, "pass", unit.passes[-1]))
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
    # each rule draws its own noise, unless --common-noise gives every rule the same
    noise = 0 if COMMON_NOISE else list(RULES).index(rule_name)
    rng = np.random.default_rng([seed, index, skew + 8, int(snr_db * 10) + 1000, noise])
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

    if scenario in ("move1", "move2", "hold", "quiet", "outside"):
        # the change comes a hold time after the lock and a random part of a level-2 pass later
        delay = np.random.default_rng([seed, index, skew + 8, 11]).uniform(0, JITTER_US) if JITTER_US else 0
        change = lock_time + pairs_of(HOLD_US + delay)
        step = {"move1": 1, "move2": 2}.get(scenario, 0)
        target = skew - step if skew > 0 else skew + step
        moves = ((change, target),) if step else ()
        if scenario == "outside" and abs(skew) > OFFSETS[-1]:
            # design review P2: the right offset lies outside the search's range from the start
            change, target, moves = lock_time, skew, ()
        elif scenario == "outside":
            # the lock is made at +-4 and the right offset then moves one beyond
            target = skew + (1 if skew > 0 else -1)
            moves = ((change, target),)
        profile = (lambda n: 0.0 if n >= change else 1.0) if scenario == "quiet" else None
        if DIP_DB is not None and scenario != "quiet":
            dip = 10 ** ((DIP_DB - snr_db) / 20)
            dip_end = change - pairs_of(DIP_GAP_US)
            dip_start = dip_end - pairs_of(DIP_US)

            def profile(n):
                return dip if dip_start <= n < dip_end else 1.0
        channel = Channel(np.random.default_rng([seed, index, skew + 8, 7]), signal, snr_db, skew, profile,
                          moves=moves)
        stop = change + pairs_of(AFTER_US)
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
        after = [e for e in moved if e[0] >= change]
        right = target if scenario != "hold" else skew
        checks = [e[2] for e in events if e[1] == "pass" and e[2][3]]
        before = [e[2] for e in events if e[1] == "pass" and e[2][3] and e[0] < change]
        # qualified checking passes on another offset than the right one, before the change and once followed
        settled = reached[0][0] if reached else (change if right == skew else stop)
        wrong_passes = sum(1 for e in events if e[1] == "pass" and e[2][3] and e[2][1]
                           and ((e[0] < change and e[2][2] != skew) or (e[0] > settled and e[2][2] != right)))
        held = len(locks) == 1 and (locks[0][2] == skew or scenario == "outside") and last == right
        # the closest that a checking pass came to qualifying on a wrong offset, as its spread over the margin
        closest = max([e[2][4] / (1 + 2.0 ** -(e[2][0] + 1)) for e in events if e[1] == "pass" and e[2][3]
                       and ((e[0] < change and e[2][2] != skew) or (e[0] > settled and e[2][2] != right))],
                      default=0.0)
        # x = ln(right ripple / lowest other ripple) of each checking pass while the lock is right; a pass
        # qualifies on a wrong offset only when x exceeds ln(1 + margin)
        spreads = [[] for _ in rule.lengths]
        for time, kind, info in events:
            if kind == "pass" and info[3] and (time < change or time > settled) and np.isfinite(info[4]):
                on = skew if time < change else right
                spreads[info[0]].append(np.log(info[4]) * (1 if info[2] != on else -1))
        result.update(spreads=spreads)
        result.update(locked=bool(locks), right=bool(locks) and locks[0][2] == skew,
                      us=microseconds(locks[0][0]) if locks else None, held=held, moves=len(moved), closest=closest,
                      wrong_moves=wrong, move_us=microseconds(reached[0][0] - change) if reached else None,
                      first_us=microseconds(after[0][0] - change) if after else None,
                      final=last, level=before[-1][0] if before else None, checks=len(checks),
                      wrong_passes=wrong_passes,
                      check_levels=np.bincount([c[0] for c in checks], minlength=4) if checks else np.zeros(4))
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


def follow_summary(rows, bound_us):
    """Follow times after a move, levels of the checking passes and passes that named a wrong offset."""
    line = ""
    times = [r["move_us"] for r in rows if r["locked"]]
    reached = sorted(t for t in times if t is not None)
    if reached:
        p99 = np.percentile(reached, 99, method="higher")
        line += (f"followed {len(reached)}/{len(times)}: min {reached[0]:.1f}, median {reached[len(reached) // 2]:.1f},"
                 f" 99% {p99:.1f}, max {reached[-1]:.1f} us; ")
        first = sorted(r["first_us"] for r in rows if r.get("first_us") is not None)
        line += f"first move median {first[len(first) // 2]:.1f}, max {first[-1]:.1f} us; "
    if bound_us is not None:
        late = sum(1 for t in times if t is None or t > bound_us)
        line += f"not followed within {bound_us:.0f} us: {late}/{len(times)}; "
    levels = [r["level"] for r in rows if r.get("level") is not None]
    if levels:
        line += f"check level before the change {np.bincount(levels, minlength=4).tolist()}; "
    occupancy = sum(r["check_levels"] for r in rows)
    line += (f"checking passes {int(occupancy.sum())} by level {occupancy.astype(int).tolist()}, "
             f"qualified on a wrong offset {sum(r['wrong_passes'] for r in rows)}, closest "
             f"{max(r.get('closest', 0.0) for r in rows):.3f} of its margin")
    for level in range(4):
        x = np.concatenate([r["spreads"][level] for r in rows if "spreads" in r] + [np.zeros(0)])
        if len(x) < 100:
            continue
        need = np.log(1 + 2.0 ** -(level + 1))
        z = (need - x.mean()) / x.std()
        line += (f"\n    level {level}: {len(x)} passes on a right lock, x = ln(right / lowest other) mean "
                 f"{x.mean():.3f} sd {x.std():.3f} max {x.max():.3f}; a wrong pass needs x > {need:.3f}, "
                 f"{z:.1f} sd above the mean (normal tail {0.5 * math.erfc(z / math.sqrt(2)):.1e} a pass)")
    return line


def main():
    global HOLD_US, JITTER_US, AFTER_US, COMMON_NOISE, DIP_DB, DIP_US, DIP_GAP_US
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scenario", choices=("lock", "settle", "noise", "carrier", "fade", "restart_fade",
                                             "move1", "move2", "hold", "quiet", "outside", "check"))
    parser.add_argument("--rules", default="1.0,new,new_sum2")
    parser.add_argument("--snr", default=f"{THRESHOLD_DB},23")
    parser.add_argument("--skews", default="-3,-2,-1,0,1,2,3")
    parser.add_argument("--trials", type=int, default=4)
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-us", type=float, default=100, help="lock held before a move or a quiet")
    parser.add_argument("--jitter-us", type=float, default=0, help="random extra hold, up to this")
    parser.add_argument("--after-us", type=float, default=FADE_US, help="run after a move")
    parser.add_argument("--bound-us", type=float, help="count the moves not followed within this time")
    parser.add_argument("--common-noise", action="store_true", help="the same noise for every rule")
    parser.add_argument("--dip-db", type=float, help="SNR of a dip that ends where a move comes")
    parser.add_argument("--dip-us", type=float, default=2000, help="length of that dip")
    parser.add_argument("--dip-gap-us", type=float, default=0, help="signal back this long before the move")
    args = parser.parse_args()
    HOLD_US, JITTER_US, AFTER_US = args.hold_us, args.jitter_us, args.after_us
    COMMON_NOISE = args.common_noise
    DIP_DB, DIP_US, DIP_GAP_US = args.dip_db, args.dip_us, args.dip_gap_us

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
            if args.scenario in ("fade", "move1", "move2", "hold", "quiet", "outside"):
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
            if "check_levels" in rows[0]:
                print("    " + follow_summary(rows, args.bound_us))
            for skew in skews:
                print(f"    skew {skew:+d}: {summary([r for r in rows if r['skew'] == skew])}")


if __name__ == "__main__":
    main()
