Bench runs at every event timing
================================

Release 1.2's bench runs each test whose verdict hung on the timing of an
event at every timing that the release 1.1 probes used (design review, R20
to R22). A test name may carry a timing in microseconds, ``tracking@25``,
which moves the test's event that much later than in the test without it:

- ``tracking``: the level steps after the pairing's lock, at 0, 2, 5, 10, 15,
  20, 25, 30, 35, 40, 45 and 50 us
- ``lane_reset``: the skew move without a restart, at 0, 2, 4, 6, 8, 10, 15,
  20, 25, 30, 35 and 40 us
- ``pair_fade`` and ``pair_fade_restart``: the fade, at 0, 5, 10, 20 and
  40 us

On release 1.0's RTL the bench gives the probes' verdicts for ``tracking``
(fails at 2, 10, 25 and 30 us) and, with release 1.1's check of every bit
across the move, for ``lane_reset`` (fails from 8 us on). Release 1.1 failed
``tracking`` at 0, 2, 5, 10, 20, 30 and 45 us, where the probe record gives 5
of 12, so its set of timings was not the same as ours.

Checks changed
--------------

Every check of release 1.1's bench stays, with three changes that follow the
specification of release 1.2:

- ``pair_fade``: two exact bit frames in a row, of bits sent after the
  signal's return, must have left the port within 0.3 ms of the return
  (specification, *Bit synchronizer loop*, *Fades*). Exact frames of bits
  sent in the fade do not count. The bench's older check, two exact frames in
  a row within 0.9 ms of the first 100 us after the fade, stays.
- ``lane_reset``: the check of every bit across the skew move is replaced by
  the specification's (*Pairing*, *Skew following*). From the first lane
  sample at the new skew STATUS is read back to back. ``STATUS[0]`` must stay
  1, the offset may only step toward the new one and must reach it within
  60 us, and a snapshot must then pair I and Q of one instant. Every bit sent
  before the span or after it must be exact, the span running from four bit
  periods before the move to 80 us after it. The bits after the span may be
  shifted by any number of bits, the same for all. The snapshot of the test
  ends before the timed move, so that no snapshot frame holds the reads up.
- ``registers``: the bits are checked only where the specification makes
  them exact. The test's writes of coefficients, levels and settings, its
  forced offsets and stopped lanes make wrong bits on purpose, so the bit
  check is off from the first of those writes and on again after the closing
  ``rst_n``, where two exact frames in a row must come within 250 us. With
  release 1.2's bit synchronizer the run had failed on frames made wrong by
  the writes. On 1.0 and 1.1 it had passed because no bits were aligned then.

New tests: ``move_strong`` and ``move_threshold`` move the skew by one and
then two samples at 14 and 7.9 dB against the limits of *Skew following*
(the second threshold move as a datapath reset ends), ``pair_margin`` locks
on a carrier that qualifies only at level 2, ``pair_edge`` moves the lock
beyond the search to -5 and +5, ``eq_resets`` takes the equalizer's limited
step through each reset alone, and ``fir_overdrive`` and ``lane_hold`` check
the FIR's saturation and a lane's read side held through its reset.

Runs
----

The twelve runs of ``design.json`` on release 1.2's RTL, in the sign-off's
bench (``--only lock,design,bench``, commit ``0abc862``), all passing (18 of
18 items), with Verilator's wall time of each run at four runs at a time:

.. list-table::
   :header-rows: 1

   * - run
     - wall time (s)
   * - ``workload``
     - 0.3
   * - ``registers,resets,host_reset,out_reset,pair_margin,fir_overdrive,lane_hold,lane_steps``
     - 8.0
   * - ``snapshot_load,align_restart,fifo_skew,noise_first,agc_reset,move_threshold,eq_resets,disc_reset``
     - 7.8
   * - ``lane_reset`` at its twelve timings, ``move_strong``
     - 13.6
   * - ``tracking`` at 0 to 20 us
     - 7.3
   * - ``tracking`` at 25 to 50 us, ``eq_bypass``, ``first_bank``, ``farrow_tone``
     - 11.3
   * - ``pair_threshold,pair_strong,pair_agc,pair_edge``
     - 15.8
   * - ``pair_fade`` at 0 and 5 us
     - 18.4
   * - ``pair_fade`` at 10 and 20 us
     - 18.5
   * - ``pair_fade@40,pair_fade_restart``
     - 19.3
   * - ``pair_fade_restart`` at 5 and 10 us
     - 20.8
   * - ``pair_fade_restart`` at 20 and 40 us
     - 20.7

The sign-off gives 162 s for the runs in all, against the 40 s that it
suggests and the 47 s of release 1.1's bench. The five runs with ten fades
of 5 ms at 7.9 dB take 98 s of it. Each fade is what its test checks, so
none was shortened. At commit d65fd14, before the tests of the last mutant
survivors, the bench took 151 s, with coverage of 99.8% of lines (1,252 of
1,255) and 99.2% of branches (589 of 594) in the same run, and the
four-state bench (``make bench-fourstate``) passed all twelve runs in 561 s.

Verdicts at each timing
-----------------------

``make bench-timings`` runs the four tests at every timing that
``design.json`` gives them, each alone in the four-state simulator, with the
bench of commit d65fd14 on the RTL of release 1.0 (its own description),
release 1.1 (the ECO chip's description) and release 1.2 (commit 09403ee),
and writes the table in ``build/bench_timings``. It ran in 20 minutes with
one run at a time. In the clean checkout of ``0abc862``, with that commit's
bench, it ran in 8 minutes and gave the same verdict at every timing on each
release (1.0: 26 of 34 fail, 1.1: 12, 1.2: 0).

.. list-table::
   :header-rows: 1

   * - test
     - timing (us)
     - 1.0
     - 1.1
     - 1.2
   * - ``lane_reset``
     - 0
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 2
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 4
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 6
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 8
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 10
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 15
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 20
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 25
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 30
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 35
     - FAIL
     - PASS
     - PASS
   * - ``lane_reset``
     - 40
     - FAIL
     - PASS
     - PASS
   * - ``tracking``
     - 0
     - PASS
     - FAIL
     - PASS
   * - ``tracking``
     - 2
     - FAIL
     - FAIL
     - PASS
   * - ``tracking``
     - 5
     - PASS
     - FAIL
     - PASS
   * - ``tracking``
     - 10
     - FAIL
     - FAIL
     - PASS
   * - ``tracking``
     - 15
     - PASS
     - PASS
     - PASS
   * - ``tracking``
     - 20
     - PASS
     - FAIL
     - PASS
   * - ``tracking``
     - 25
     - FAIL
     - PASS
     - PASS
   * - ``tracking``
     - 30
     - FAIL
     - FAIL
     - PASS
   * - ``tracking``
     - 35
     - PASS
     - PASS
     - PASS
   * - ``tracking``
     - 40
     - PASS
     - PASS
     - PASS
   * - ``tracking``
     - 45
     - PASS
     - FAIL
     - PASS
   * - ``tracking``
     - 50
     - PASS
     - PASS
     - PASS
   * - ``pair_fade``
     - 0
     - FAIL
     - FAIL
     - PASS
   * - ``pair_fade``
     - 5
     - FAIL
     - FAIL
     - PASS
   * - ``pair_fade``
     - 10
     - FAIL
     - PASS
     - PASS
   * - ``pair_fade``
     - 20
     - FAIL
     - PASS
     - PASS
   * - ``pair_fade``
     - 40
     - FAIL
     - PASS
     - PASS
   * - ``pair_fade_restart``
     - 0
     - FAIL
     - PASS
     - PASS
   * - ``pair_fade_restart``
     - 5
     - FAIL
     - PASS
     - PASS
   * - ``pair_fade_restart``
     - 10
     - FAIL
     - FAIL
     - PASS
   * - ``pair_fade_restart``
     - 20
     - FAIL
     - FAIL
     - PASS
   * - ``pair_fade_restart``
     - 40
     - FAIL
     - FAIL
     - PASS

Release 1.2 passes at every timing. The failures of the older releases:

- Release 1.0 fails every ``lane_reset``: its unit starts a new search when
  the skew moves, so ``STATUS[0]`` drops (0x0018) where the specification
  now asks that the lock stay on. It fails every fade test at the first lock
  at 7.9 dB (design review R13), and ``tracking`` at 2, 10, 25 and 30 us
  (no exact frame within 300 us after the steps, R20).
- Release 1.1 fails ``tracking`` at 0, 2, 5, 10, 20, 30 and 45 us (at 5 us a
  frame with 2 wrong bits after the steps, elsewhere no exact frame, R20),
  ``pair_fade`` at 0 and 5 us (no two exact frames within 0.3 ms of the
  return, R21) and ``pair_fade_restart`` at 10, 20 and 40 us (no exact frame
  within 250 us of the lock after the fade, the same wind-up). Its lock
  follows every skew move of ``lane_reset`` within 60 us in these runs,
  with every bit outside the span exact.

Checks seen to fail
-------------------

- The 0.3 ms after a fade: release 1.1's bit synchronizer at 0 and 5 us (no
  two exact frames within 0.3 ms; the second came after 415 us at 5 us).
- The skew move: release 1.1's unit at 2 us (the lock on the new offset after
  more than 60 us) and, with the span opening at the move, at 4 us (a wrong
  bit first sent 30 ns before the move). Release 1.2's unit failed the same
  way at 2 us until the span opened four bit periods earlier, as the
  specification now says.
- ``pair_margin``: the pairing mutants with the margin in every compare and
  with ``count[10]`` stuck at 1 (mutant record, *Release 1.2*).
- ``pair_edge``: release 1.1's unit, which stays one sample off.
- ``eq_resets``: a copy of the equalizer whose lower step limit is 1.
- ``fir_overdrive`` and ``lane_hold``: the mutants they were written for.
- ``bench-timings`` fails on a run with no verdict (a 1 s time-out) and on a
  failing run of the last release.

Release 1.3
-----------

``make bench-timings`` in the clean checkout of ``b9f121d`` ran the 34
timed runs on releases 1.0, 1.1 and 1.3, whose equalizer changed. Release
1.3 passed every timing, and the older releases gave their earlier
verdicts:

::

    bench-timings: 1.0: 26 of 34 runs fail
    bench-timings: 1.1: 12 of 34 runs fail
    bench-timings: 1.3: 0 of 34 runs fail

Open
----

- The bench takes 151 s (212 s in the release run of release 1.3, beside
  other runs), over the 40 s that the sign-off suggests, and the gate-level
  and mutant checks repeat it.
- After a lane Q reset at a board skew of +5 (the right offset beyond the
  search) the search did not lock within 2.25 ms in a run by hand. The
  specification gives no lock time beyond skews of -3 to +3, and
  ``pair_edge`` does not make that reset.
- Not checked: lock times after a lane reset, lane clock phases other than the
  bench's default, and more than one noise seed.
