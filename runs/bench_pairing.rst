Pairing runs of release 1.1: bench results
==========================================

The five runs in ``tb/tmrx_tb_pairing.svh`` check the pairing unit of release
1.1 at the pins, from the specification's *Pairing* section (committed in
17439ce) and the interface note's *Pairing*: lock limit 1.5 ms from 7.9 dB,
71 us from 14 dB, hold until a restart, no lock on noise, a window with a gain
change measured again. They were written before the RTL and do not look
inside the chip. STATUS is read back to back (about 0.5 us a read), the offset
in use is proved right by a raw snapshot frame whose I and Q must be samples
that the lanes drove at one instant, noise included, and noise comes from the
bench's own ``gaussian()``. SNR is amplitude^2 / 2 sigma^2 at gain code 32
(300 LSB), so the AGC does not change it.

A lock time is given as the span between the request of the last read that
showed no lock and the answer of the first that showed lock, counted from the
rise of ``rst_n``, or from two host edges before the end of the ``COMMAND[2]``
write. A run fails when a read requested after the limit still shows no lock.

Runs were made with the bench of d9cbb6c (the sign-off and four-state runs
with db6d8a2, which differs only in a printed line) on the 1.0 unit (the ECO copy before
86ce297) and on the new unit of 86ce297, in Verilator 5.046 by hand
(``build/bench_pairing/vl.sh`` and ``run.sh``, the sign-off's compile options),
in the sign-off's bench through ``build/bench_pairing/scratch.toml`` (``signoff
run ... --only design,bench``), and in four states with ``make bench-fourstate
BENCH_DESIGN=eco/design.json``. Verilator and the four-state simulator gave the
same lock times, offsets and verdicts in every pairing run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``pair_threshold``
     - noise alone at the threshold's sigma (85.4 LSB) for 1 ms after
       ``rst_n``; then 7.9 dB at skews -3 to +3, each after ``rst_n``; then
       1.5 ms of bits at skew +3 (``+ber_us`` sets it)
     - no lock in the noise (every read); lock within 1.5 ms at each skew;
       raw snapshot pairs of one instant and offset within one of the skew;
       the bit error count is reported, not judged
   * - ``pair_strong``
     - 23 dB at skews -3, -1, 0, +2, +3; 11 dB at +1; 14 dB at -3; 30 dB at
       +3; no noise at -2; each after ``rst_n`` and again after
       ``COMMAND[2]``
     - lock within 71 us from 14 dB up and 1.5 ms at 11 dB; snapshot pairs
       of one instant after each lock
   * - ``pair_fade``
     - lock at 7.9 dB, skew +2 (``+fade_from_db`` sets the level); the signal
       drops to 10 dB below the threshold (-2.1 dB) for 5 ms with the noise
       unchanged, then returns
     - ``STATUS[0]`` and the offset unchanged in every read of the fade and of
       the 100 us after; two exact bit frames in a row within 0.9 ms of the
       fade's end (the bench's own bound, the specification gives none)
   * - ``pair_fade_restart``
     - lock at 7.9 dB, skew -2; the same fade; ``COMMAND[2]`` 0.5 ms into it
     - ``STATUS[0]`` 0 at the first read after the restart and in every read
       for the rest of the fade; lock within the limit of the returned level,
       counted from the signal's return; snapshot pairs of one instant; exact
       bit frames again
   * - ``pair_agc``
     - 7.9 dB at skew -3 (``+agc_snr_db`` sets it); for 1 ms after ``rst_n``
       the input level follows every gain update one code the other way, so
       ``agc_gain`` changes at the end of every 256-pair window while the ADC
       level stays steady; then the level holds
     - a gain change in every window (no gap over 1.05 windows, at least 90%
       of the windows); no lock in any read while following; lock within
       the limit from the AGC's last change; snapshot pairs of one instant

A window in which ``agc_gain`` changed cannot be seen at the pins, because the
window boundaries are inside the unit. ``pair_agc`` therefore makes every
window hold a change. Since the ADC level is steady, a unit that counted those
windows would see no extra ripple and lock, which the bad input below shows.

Twelve runs
-----------

The sign-off's design check allows twelve bench runs, and the ECO chip has
17 tests. The bench now takes a list of tests in one run
(``+test=host_reset,out_reset``) and runs them one after another. Before each
later test it stops every clock generator at the top of its cycle and starts
it again with the phases of time 0, sets the lane sample indices and the
three random generators back to their seeds, waits the 3.5 host cycles of a
fresh run before the test's first ``rst_n``, and sets every bench variable
that a test changes back to its first value: level, noise, signal table,
skew, lane phase, ppm and stops, host stretch, strictness, AGC and gain
following, fade and error-count state, cut windows, the bit and snapshot
checkers and the frame and gain counts. Each test has its own watchdog
(3 ms, and 25, 9, 10, 11 and 5 ms for the five pairing tests, which were
their ``+limit_us`` values; ``+limit_us`` still sets one limit for every test
of a run). A run passes only if every test passes. Its log names the test
in every ``BENCH ERROR`` line of a run with several tests, gives a ``TEST``
verdict for each (``not run`` after a watchdog) and names the failed tests
in ``BENCH FAIL``.

``eco/design.json`` (commit 0db1921) lists these runs. ``design.json`` of
release 1.0 keeps its twelve runs of one test each.

.. list-table::
   :header-rows: 1

   * - run
     - ECO chip, Verilator, alone (s)
     - four states (s)
     - result on the ECO chip (unit of 5bf9992)
   * - ``workload``
     - 0.3
     - 1
     - PASS
   * - ``registers``
     - 1.1
     - 4
     - PASS
   * - ``resets``
     - 0.8
     - 3
     - PASS
   * - ``host_reset,out_reset``
     - 0.8
     - 2
     - PASS
   * - ``snapshot_load``
     - 0.9
     - 3
     - PASS
   * - ``align_restart``
     - 1.4
     - 5
     - PASS
   * - ``lane_reset``
     - 0.9
     - 3
     - FAIL: ``bit frame 29 has 46 wrong bits``
   * - ``fifo_skew,noise_first``
     - 1.5
     - 5
     - PASS
   * - ``agc_reset``
     - 0.9
     - 3
     - PASS
   * - ``tracking``
     - 1.7
     - 5
     - FAIL: ``0 exact bit frames after 300.0 us, expected 6``
   * - ``pair_threshold,pair_strong,pair_agc``
     - 14.3
     - 47
     - PASS
   * - ``pair_fade,pair_fade_restart``
     - 22.4
     - 69
     - FAIL in ``pair_fade`` (``0 exact bit frames after 900.0 us, expected
       2``), ``pair_fade_restart`` passes

The Verilator times are of the sign-off's build (-O1), one run at a time, in
``build/bench12/serial.txt``. They add up to 47 s, the ``seconds`` now given
in ``eco/design.json``. That is over the 40 s that the sign-off asks for. The
fade runs hold two fades of 5 ms and the threshold run 1 ms of noise and
1.5 ms of bits, and these spans are what the tests check, so no run was
shortened. The sign-off's own figure, ``rtl_simulation_s`` 19.1 s, adds up
only the runs that passed (a failed run ends without Verilator's time line).

Checks made on the mechanism:

- ``signoff run signoff/tmrx_eco.toml --only design,bench`` (out
  ``build/bench12/signoff_eco``): design 14 of 14, bench 15 of 18 (the three
  failed runs above), ``bench_bit_rate_mbps`` 20.
- ``signoff run signoff/tmrx.toml --only design,bench`` (out
  ``build/bench12/signoff10``): design 14 of 14, bench 18 of 18.
- ``make bench-fourstate BENCH_DESIGN=eco/design.json``: the same three runs
  fail with the same lines and times as in Verilator, the nine others pass;
  on ``design.json`` 0 of 12 failed.
- A test that runs later in a run gives the same log, times counted from its
  start included, as its own run: ``out_reset``, ``noise_first``,
  ``pair_strong``, ``pair_agc`` and ``pair_fade_restart`` were compared line
  by line, on the 86ce297 unit. The frame and gain counts of the closing line can differ by the
  frame that the test's ``rst_n`` cut from the test before and by the gain
  change of that reset.
- Seen to fail: an unknown name in the list (``host_reset,nosuch,out_reset``:
  ``nosuch`` fails, the two others pass and the run fails), a watchdog in the
  first test (``workload,out_reset +limit_us=100``: ``BENCH FAIL: 1 errors
  (workload, not run: out_reset)``) and a clock restart set 10 ns ahead,
  shorter than a host cycle (``a clock generator reached its restart late``).

Results
-------

Verilator wall times are of one run alone (four at a time on the machine);
the sign-off's bench ran them with the twelve 1.0 runs.

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 unit
     - new unit
     - wall time, new unit: Verilator, sign-off, four states
   * - ``pair_threshold``
     - FAIL: no lock at any skew within 2.25 ms (7 errors); no lock in the
       noise (1,995 reads)
     - PASS
     - 9.3 s, 10.6 s, 25 s
   * - ``pair_strong``
     - FAIL: 11 dB no lock in 2.25 ms, 14 dB no lock at 71 us; 23 and 30 dB
       and no noise pass (61.6 to 65.1 us)
     - PASS
     - 5.0 s, 6.5 s, 19 s
   * - ``pair_fade``
     - FAIL at the first lock (7.9 dB)
     - FAIL: lock and offset held (9,955 reads in the fade, 199 after, none
       wrong), but no exact bit frame in 0.9 ms after the fade (88 frames
       matched nothing)
     - 13.2 s, about 13 s, 46 s
   * - ``pair_fade_restart``
     - FAIL at the first lock (7.9 dB)
     - PASS
     - 12.5 s, 14.3 s, 49 s
   * - ``pair_agc``
     - FAIL: no lock while following (as required), then no lock within
       2.25 ms at 7.9 dB
     - PASS
     - 2.9 s, 3.7 s, 13 s
   * - ``noise_first`` (1.0 run, unchanged)
     - PASS
     - PASS
     - 1.0 s

Lock times of the 86ce297 unit (upper bound of each span). With the lock
check of 5bf9992 the same runs lock within 61.2 to 62.6 us from 11 dB up and
68.0 to 304.0 us at 7.9 dB, on offsets within one of the skew, and the bit
error count of ``pair_threshold`` is again 4 in 30,208.

.. list-table::
   :header-rows: 1

   * - run, level
     - skew: offset, lock time
   * - ``pair_threshold``, 7.9 dB, ``rst_n``
     - -3: -2, 271.9 us; -2: -1, 271.7 us; -1: 0, 302.0 us; 0: 0, 302.4 us;
       +1: +1, 68.0 us; +2: +2, 299.0 us; +3: +3, 272.0 us
   * - ``pair_strong``, 23 dB, ``rst_n``
     - -3: -2, 61.7 us; -1: 0, 61.6 us; 0: +1, 63.9 us; +2: +3, 61.6 us;
       +3: +4, 61.7 us
   * - ``pair_strong``, 23 dB, ``COMMAND[2]``
     - 61.4 to 61.6 us at the same five skews and offsets
   * - ``pair_strong``, 11 dB, skew +1
     - +1; 295.5 us after ``rst_n``, 61.7 us after ``COMMAND[2]``
   * - ``pair_strong``, 14, 30 dB, no noise
     - 61.4 to 61.8 us
   * - ``pair_fade_restart``, 7.9 dB, skew -2
     - -1; 268.3 us after ``rst_n``, 71.4 us after the signal's return
   * - ``pair_agc``, 7.9 dB, skew -3
     - -2; 299.9 us after the AGC's last change

Every offset above paired I and Q of one instant in its snapshot. The 1.0
unit took 63.3 to 65.1 us at 23 dB, 30 dB and without noise in the same
runs.

Bit errors at 7.9 dB, skew +3, after lock (counted against the bit checker's
alignment, frames with more than 64 wrong bits counted as slips):

.. list-table::
   :header-rows: 1

   * - run
     - bits
     - wrong
     - BER
     - slips
   * - ``pair_threshold`` (1.5 ms)
     - 30,208
     - 4
     - 1.3e-4
     - 0
   * - ``pair_threshold +ber_us=20000`` (by hand, 38.6 s)
     - 399,872
     - 56
     - 1.40e-4 (about 1.06e-4 to 1.82e-4 at 95%)
     - 0

The model puts 1e-4 at 7.9 dB, and the specification says the chip's own
threshold lies somewhat above it. 1.4e-4 agrees with that. It is one seed and
one skew, and no run judges it.

Checks seen to fail
-------------------

- Lock at the threshold and the 1.5 ms limit: the 1.0 unit, every skew.
- The 71 us limit: the 1.0 unit at 14 dB.
- Hold through a fade: the 1.0 unit with ``+fade_from_db=23`` lost lock
  33 us into the fade (``in the fade: STATUS 0x0018, locked at offset 3
  before``, 9,876 of 9,938 reads wrong).
- No lock while the gain changes: a copy of each unit with its gain flag tied
  to 0 (scratch copies in ``build/bench_pairing/bad_gain*``, not committed).
  The 1.0 copy at 23 dB locked 65 us after ``rst_n`` while following, the
  new unit's copy at 7.9 dB locked at 296 us (``agc_gain changing every
  window: locked at offset -2, STATUS 0x001d``). Both units pass unmodified.
  The same polling task makes the no-lock checks of the noise and of the fade
  after a restart, which no bad input was made for.
- Pairs of one instant: the snapshot check is the 1.0 bench's. It failed on
  the new unit in the 1.0 run ``lane_reset`` (see below), where the offset
  is two samples off.

Causes of the three failing runs
--------------------------------

Each was probed in a scratch copy of the bench (``build/bench12/probe``, not
committed) that prints the lock, the offset, ``agc_gain``, the equalizer's
four taps and the bit synchronizer's integrator, and can force the offset by
``ALIGN_CTRL``, delay a step or fade, or wait longer for bits. Both units
were built with the sign-off's Verilator options: release 1.0's
``rtl/tmrx_iq_align.v`` and the ECO unit of 5bf9992 (the 86ce297 unit where
named).

tracking
~~~~~~~~

The cause is the equalizer's training, not the pairing unit. With
``EQ_CTRL`` 0x0011 (shift 4, 64 times the default step) the decision-directed
training can settle on a wrong set of taps, after which the tentative
decisions stay wrong and the taps do not come back. Whether it does depends
on when the level steps come in its acquisition. Release 1.0 passed by the
timing of its lock.

- Both units stay locked at +1 through every step of the run (a monitor of
  the lock and offset shows no change after the lock at 64.8 us in 1.0 and
  61.5 us on the ECO chip). The earlier note that 1.0 unlocked at the low
  levels was wrong. A snapshot after the lock paired I and Q of one instant
  at +1 in both.
- The taps part after the -2 dB step, before the -40 and +40 dB steps:

  .. list-table::
     :header-rows: 1

     * - time
       - 1.0 taps
       - ECO chip taps
     * - 120 us
       - 2053 -126 15125 -767
       - -26 490 17663 2540
     * - 130 us
       - -1688 -3496 12209 -2974
       - -5073 -6286 10397 -3557
     * - 210 us (+40 dB, gain 0)
       - -1915 -3742 12830 -1133
       - -8929 -8097 11482 -29
     * - 600 us
       - 68 1039 20003 6597 (bits exact)
       - -10053 -8476 10862 297 (no exact frame)

- Offset forced to +1 from the first write after ``rst_n`` (the steps 70 us
  after ``rst_n``): 1.0 and the ECO chip give the same taps at every probe,
  both settle on -5643 -6369 10044 -5239 by 40 us, before the first level
  step, and both fail the run. With the offset forced the pairing unit only
  passes the pairs, so the two chips differ in nothing else.
- Offset forced to +1 just after the lock: 1.0 passes (taps 5832 6499 22485
  5002), the ECO chip fails (-9135 -7951 11336 1451).
- The steps moved later after the lock, by 0 to 50 us: 1.0 fails at 2, 10,
  25 and 30 us (4 of 12), the ECO chip at 0, 2, 10, 20 and 30 us (5 of 12).

A fix belongs in the equalizer or in the bit synchronizer's training
output (for example, no training until the bit synchronizer has held its
timing for a while, or taps set back when the centre tap loses its lead),
which the ECO may not change. The run stays a listed miss on the ECO chip.
On 1.0 it passes at the listed timing only.

pair_fade
~~~~~~~~~

The cause is the bit synchronizer's integrator, not the pairing unit. In a
fade to -2.1 dB the loop sees noise for 5 ms and its integrator wanders.
It can end near its clamp of 1,048,575 (1/16 of the symbol rate), and from
there the loop takes longer than the bench's 0.9 ms to pull back, or does
not come back at all.

- ECO chip, as listed: lock at +3 at 304 us, lock and offset held in 9,955
  reads of the fade, integrator 951,235 at the fade's end, no exact bit frame
  within 6 ms after it (532 frames matched nothing).
- Offset forced to +3 from ``rst_n`` (a snapshot proved that +3 pairs I and
  Q of one instant at a skew of 2; +2 pairs I of n with Q of n - 1): 1.0 and
  the ECO chip run the same. The fade was moved by 0 to 40 us to give other
  noise:

  .. list-table::
     :header-rows: 1

     * - fade later by
       - ECO chip, its own lock: integrator, bits back after
       - either chip, offset forced: integrator, bits back after
     * - 0 us
       - 951,235, none in 3 ms
       - 71,399, 100 us
     * - 5 us
       - 414,947, 415 us
       - 872,875, 1,662 us
     * - 10 us
       - -54,925, 100 us
       - -260,675, 248 us
     * - 20 us
       - 138,602, 100 us
       - 835,344, none in 3 ms
     * - 40 us
       - -107,396, 100 us
       - -111,219, 100 us

  Release 1.0's bit synchronizer, fed pairs of one instant through the whole
  fade, misses the 0.9 ms at 2 of 5 timings. The ECO chip with its own lock
  misses it at 1 of 5. A fade of 1 ms with the offset forced gave 65,639 and
  100 us.

A fix belongs in the bit synchronizer: hold or bleed the integrator while
the timing error carries no signal, or clamp it near the largest clock
offset that the interface allows rather than 1/16. Neither is open to the
ECO. The 0.9 ms bound is the bench's own, and the specification gives none.

lane_reset
~~~~~~~~~~

With the lock check of 5bf9992 the unit now follows the skew: the lock moved
from +2 to +1 17.3 us after the skew moved and to 0 at 37.7 us, the test saw
the lock at 0 after 38 us, and the snapshot pairs I and Q of one instant.
What still fails is the 1.0 test's strict bit check across that move
(``bit frame 29 has 46 wrong bits`` at 422.4 us). After the skew moved the
bit checker aligned on two frames that the chip had sent from samples taken
before the move, and frame 29 holds bits from the 37.7 us of mispaired
samples. The specification says that the bits around a move can be wrong.

The check depends on timing in 1.0 as well. With the skew moved 0 to 40 us
later: 1.0 fails at 8 of 12 timings (from 8 us on), always with wrong bits
in one frame, and the ECO chip at 7 of 12. At one timing (2 us) the ECO unit
moved to +1 at 83.2 us and to 0 only at 161.3 us, so ``pairing not locked at
offset 0 150.0 us after the skew moved, STATUS 0x0003`` and the snapshot
pairs I of n with Q of n + 1. The other eleven timings moved in 17.5 to
24.6 us and 37.9 to 45.0 us. That slow move is a question for the lock
check. The specification gives no time for following a skew.

No change to the pairing unit can keep the bits exact while the pairs are
wrong, so the failure of the bit check stays a listed miss unless the test's
check is changed, which this task does not do.

Open and failed
---------------

1. The sign-off's design check allowed 12 runs and ``eco/design.json`` listed
   17. The tests are now grouped into twelve runs (see *Twelve runs*).
2. The bench's total is 47 s, over the sign-off's 40 s.
3. Three runs fail on the ECO chip. Their causes are below (*Causes of the
   three failing runs*). None lies in a fault of the pairing unit, and none
   is mended by a change to the pairing unit alone.
4. ``lane_reset``: with the lock check of 5bf9992 one timing in twelve
   followed the skew 161 us after it moved, past the test's 150 us (see the
   cause).

5. The interface note says a restart in a fade "locks once the signal is
   back" and the specification "within the times above". At 23 dB
   (``pair_fade_restart +fade_from_db=23``, by hand) the new unit locked
   70.2 to 71.2 us after the signal's return, at the 71 us limit, and 1.0
   87.8 to 88.8 us. The search is part way through a pass when the signal
   returns, so this limit has no margin. The listed run uses 7.9 dB.
6. Design review P6 names ``pair_fade_restart`` as cover. At 7.9 dB the
   fade keeps the best ripple above 1/4, so the search stays at level 0 and
   the level-3 cycle is not reached. Levels cannot be seen at the pins.
7. ``noise_first`` needs no new wait times: noise keeps the windows at 256
   pairs, so its 120 us of noise holds two full searches. ``pair_threshold``
   adds 1 ms of noise at the threshold's sigma.
8. Not checked: lock after a lane reset (only ``rst_n`` and ``COMMAND[2]``
   restarts are timed); forced offsets with ``STATUS[0]`` at 0; lane clock
   phases other than the bench's default 5.1 ns; more than one noise seed.

The twelve 1.0 runs pass on the 1.0 unit with the new bench in the sign-off's
bench (18 of 18 items, through ``build/bench_pairing/scratch10.toml``) and in
four states (``make bench-fourstate``, 0 failed).
