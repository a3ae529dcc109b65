Bench timing table
==================

The tests whose verdict hung on the timing of an event were rerun at every
timing of the probes that found design review R20 to R22 (run record *Pairing
bench*, *Causes of the three failing runs*): tracking with the level steps
moved 0 to 50 us after the lock, lane_reset with the skew move moved 0 to
40 us, and pair_fade and pair_fade_restart with the fade moved 0 to 40 us.
``make bench-timings`` runs each timing alone in the four-state simulator
with the release 1.2 bench on the RTL of each release (``release_1_0/``,
``eco/`` and ``rtl/``) and writes the table below into
``build/bench_timings/``. It fails when a run gives no verdict or a
release 1.2 run fails. The table was made at commit ``ea471c4``, the commit
of the release run, in 7 minutes at four runs at a time.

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

Release 1.2 passes every timing, and so does the sign-off's bench, in which
the same timings are runs of several tests each. The other two releases fail
for these reasons:

- Release 1.0, lane_reset (12 of 12): ``the lock dropped while following``.
  The 1.2 bench reads ``STATUS`` every 0.5 us while the lock follows a move,
  and release 1.0's search drops the lock between passes. The 1.0 bench
  checked the lock only at the end, and its bit check failed at 8 of 12
  timings.
- Release 1.0, tracking (4 of 12): no exact frame after the level steps, the
  equalizer on wrong taps (R20).
- Release 1.0, pair_fade and pair_fade_restart (10 of 10): no lock at the
  threshold of 7.9 dB within 1.5 ms. Release 1.0's pairing unit locks only
  above about 20 dB (R13), so its bit synchronizer is not reached. With the
  offset forced, the probes had it miss 0.9 ms at 2 of 5 fade timings.
- Release 1.1, tracking (7 of 12): no exact frame, or wrong bits, after the
  level steps (R20).
- Release 1.1, pair_fade (2 of 5): no two exact frames within 0.3 ms of the
  signal's return (R21). pair_fade_restart (3 of 5): no exact frames after
  the restart in the fade.
- Release 1.1 passes lane_reset at every timing under the release 1.2 check,
  which allows the wrong bits that the specification allows around a move;
  the 1.1 specification gave no bound for following a move.
