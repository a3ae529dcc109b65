Bit synchronizer loop model
===========================

These runs set the bit synchronizer's targets of release 1.2 (specification,
*Clock tolerance*, *Fades* and *Resets* under *Bit synchronizer loop*) and
chose the rule for design review R21. The model runs were made on
``model/bitsync.py`` at commit ``bd18dd3`` with 3 processes, before the RTL
changed. The unit bench, the chip bench and synthesis, further below, ran on
the RTL of ``ef69e98`` and the release 1.0 RTL before it.

The model
---------

The loop is the unit's own arithmetic: the Farrow branches and products with
their widths and truncations, mu and the strobe index from the NCO, the held
centre and midpoint, the Gardner error, the training error with its 2,048
bound, the proportional and integral terms with their saturation and the
step limit. A step computed at a centre reaches the NCO in the sample of the
8th core cycle after the centre's strobe, which the sample cycles decide, so
bursts and gaps act as in the RTL. The unit bench compares the model with
the RTL output for output and cycle for cycle (*Unit bench* below).

The input is the chain's post-detection signal: random bits through the
transmitter of ``model/pcmfm.py`` (taken at the ADC's instants, so a bit
rate offset is a real resampling), the threshold model's noise at the
threshold's sigma (85.4 LSB a component at gain code 32), the AGC closing
its loop every 256 pairs with the specification's steps, a 14-bit angle, the
discriminator and the default FIR with its rounding. A fade lowers the
signal to 10 dB below the threshold (-2.1 dB) with the noise unchanged. The
equalizer keeps its reset taps and passes the FIR output through in bursts
of 512 samples every 736 cycles, and the pairs are taken as of one instant.
Symbols are detected by the reference Viterbi with the reset levels.

A fade trial runs 1.5 ms at 7.9 dB (or the level given), the fade, then
2 ms. The detected bits are cut into frames of 256 as the chip does, and a
frame is exact when it matches the sent bits at an alignment within 8 bits of
its timing. The time to bits is from the signal's return to the last bit of
the second of two exact frames in a row that start after it, in sample time
at the unit's input. "Never" is not within the 2 ms. The timing of a fade
moves it by 0 to 40 us against the same noise, as the chip probes of R21
did.

Targets
-------

``python3 model/bitsync.py check`` (31 s): 20 fades of 5 ms to -2.1 dB, at
5 timings with seeds 1 and 2 and at +-1,000 ppm with seed 1, each to return
within 150 us, then 3 ms at 7.9 dB at 0 and +-1,000 ppm with a BER of at most
3e-4 and no slip.

::

    1.2: 20 fades, bits back over 150 us or never in 0, median 31.1 us, worst 42.7 us, integrator peak 16,384 of 16,384
    bit rate off by up to 1000 ppm at 7.9 dB, 3 ms, BER at most 0.0003, no slip
      -1000 ppm: 2 errors in 53760 bits (3.7e-05), 0 slips, integrator mean -560 ppm, at its limit 6.7% of centres: pass
         +0 ppm: 3 errors in 53760 bits (5.6e-05), 0 slips, integrator mean +9 ppm, at its limit 4.2% of centres: pass
      +1000 ppm: 10 errors in 53760 bits (1.9e-04), 0 slips, integrator mean +583 ppm, at its limit 6.6% of centres: pass
    bitsync model check (1.2): PASS

The same check on release 1.0's loop, ``--rule 1.0``, must fail and does
(exit 1): 8 of the 20 fades miss 150 us, 4 of them do not return within
2 ms and one takes 1.4 ms, and the integrator ends the fade at up to
1,029,155 of its 1,048,575.

::

    1.0: 20 fades, bits back over 150 us or never in 8, median 58.7 us, worst never, integrator peak 1,048,576 of 1,048,576
    bitsync model check (1.0): FAIL, 8 targets missed

Choice of rule
--------------

``python3 model/bitsync.py fade --rules 1.0,limit13,1.2,limit15,limit16,limit17,hold --seeds 1,2,3,4``
(5 ms to -2.1 dB from 7.9 dB, 0 ppm, 5 timings and 4 seeds, 20 fades a rule,
about 5 minutes). ``limit``\ *n* saturates the integrator at 2\ :sup:`n`,
``1.2`` at 2\ :sup:`14`. ``hold`` keeps release 1.0's limit and holds the
integrator for 64 symbols after 64 in which fewer than 40 training errors lay
within 2,048 (at 7.9 dB the fewest in a window was 48, at -2.1 dB the most
was 38).

.. list-table::
   :header-rows: 1

   * - rule
     - integrator limit
     - bits back, median
     - worst
     - over 150 us or never
   * - 1.0
     - 1,048,576 (12.5%)
     - 60.3 us
     - never (2), 1,098.6 us
     - 8 of 20
   * - limit13
     - 8,192 (977 ppm)
     - 32.4 us
     - 45.1 us
     - 0
   * - 1.2
     - 16,384 (1,953 ppm)
     - 31.5 us
     - 44.8 us
     - 0
   * - limit15
     - 32,768 (3,906 ppm)
     - 30.5 us
     - 47.3 us
     - 0
   * - limit16
     - 65,536 (7,812 ppm)
     - 31.5 us
     - 45.5 us
     - 0
   * - limit17
     - 131,072 (1.6%)
     - 33.5 us
     - 46.3 us
     - 0
   * - hold
     - 1,048,576, held without signal
     - 43.6 us
     - 371.1 us
     - 1 of 20

Release 1.0's fades that missed ended with the integrator at 492,294 to
945,707 in magnitude (5.9 to 11.3% of the bit rate). The two that never
returned ended at 940,829 and -840,692. Those that ended below 300,000 in
magnitude returned within 116 us. Any limit from 2\ :sup:`13` to
2\ :sup:`17` gave the bits back in the first or second frame. The hold held
the integrator at values that it had reached early in the fade, up to
720,536. We chose the limit of
2\ :sup:`14`: it needs no detector and no new state, it is the smallest
power of two above the tolerance of 1,000 ppm with room for the integrator's
noise, and 2\ :sup:`13` would sit below the tolerance.

Release 1.2's limit over fades
------------------------------

All with ``--rules 1.2``; the time to bits over every one of these 135 fades
was 25.7 to 44.8 us, median 31.4 us.

.. list-table::
   :header-rows: 1

   * - run
     - command options
     - fades
     - bits back
   * - timings and seeds of the rule table
     - ``--seeds 1,2,3,4``
     - 20
     - 26.0 to 44.8 us
   * - more noise seeds
     - ``--seeds 5,6,7,8,9,10,11,12``
     - 40
     - 26.4 to 38.9 us
   * - fades of 0.1, 1 and 5 ms, 3, 5 and 10 dB below the threshold
     - ``--depth 3,5,10 --fade-us 100,1000,5000``
     - 45
     - 26.4 to 38.3 us
   * - from 23 dB (release 1.0: 5 of 10 never)
     - ``--snr 23 --seeds 1,2``
     - 10
     - 26.2 to 36.0 us
   * - bit rate at -1,000 and +1,000 ppm
     - ``--ppm=-1000,1000 --seeds 1,2``
     - 20
     - 25.7 to 42.7 us

After a fade of 5 ms at -2.1 dB the integrator stood at one of its limits in
most trials, as expected of a random walk over about 100,000 symbols. With
the bit rate at +1,000 ppm and the integrator at -16,384 (-1,953 ppm) the
loop still returned within 27.1 us.

Clock tolerance
---------------

``python3 model/bitsync.py tolerance --rules 1.0,1.2 --ppm=-10000,-7000,-5000,-3000,-1000,0,1000,3000,5000,7000,10000 --seeds 1,2``
(3 ms at 7.9 dB each, counted from 300 us; about 210 frames a run). Errors
and slips are summed over both seeds; the integrator figures are seed 1's.

.. list-table::
   :header-rows: 1

   * - offset
     - 1.0: errors, slips
     - 1.2: errors, slips
     - 1.2 integrator mean, at its limit
   * - -10,000 ppm
     - 11, 0
     - 5,918, 160
     - -1,485 ppm, 43%
   * - -7,000 ppm
     - 21, 1
     - 38, 1
     - -1,671 ppm, 40%
   * - -5,000 ppm
     - 23, 1
     - 15, 0
     - -1,566 ppm, 32%
   * - -3,000 ppm
     - 13, 0
     - 13, 0
     - -1,266 ppm, 19%
   * - -1,000 ppm
     - 13, 0
     - 13, 0
     - -560 ppm, 7%
   * - 0
     - 11, 0
     - 11, 0
     - +9 ppm, 4%
   * - +1,000 ppm
     - 14, 0
     - 14, 0
     - +583 ppm, 7%
   * - +3,000 ppm
     - 10, 0
     - 10, 0
     - +1,282 ppm, 20%
   * - +5,000 ppm
     - 38, 1
     - 18, 0
     - +1,560 ppm, 32%
   * - +7,000 ppm
     - 65, 1
     - 62, 1
     - +1,670 ppm, 40%
   * - +10,000 ppm
     - 25, 1
     - 5,539, 157
     - +1,498 ppm, 42%

Within +-3,000 ppm both limits gave the same errors on the same noise. The
new limit tracks +-5,000 ppm without a slip and fails at +-10,000 ppm, where
the proportional term can no longer carry the rest. Release 1.0's integrator
read 1,180 to 1,340 ppm rms at every offset, the noise that the new limit
cuts. The tolerance of +-1,000 ppm therefore has a margin of five.

What the model leaves out
-------------------------

- The equalizer's adaptation. Its taps stay at their reset values, while in
  the chip they adapt through the fade on the training errors that pass the
  2,048 bound.
- The CORDIC's own error (the angle is exact, then rounded to 14 bits) and
  the chip's trellis, whose traceback depth is finite.
- The pairing unit, taken as locked on pairs of one instant.
- Only a single seed a point for the 23 dB runs and the depth sweep.

Unit bench
----------

``tb/tmrx_bitsync_tb.sv`` runs the scenarios that ``model/bitsync.py
vectors`` writes and logs every symbol, every training error and every load
of the loop filter (integrator and proportional term) with its cycle. ``model/bitsync.py
compare`` then checks each against the model. The scenarios:

.. list-table::
   :header-rows: 1

   * - scenario
     - input
     - samples
   * - acquire
     - 7.9 dB from reset, equalizer bursts
     - 80,000
   * - fade
     - 7.9 dB, a 5 ms fade to -2.1 dB, 1 ms after it
     - 520,000
   * - offset
     - 7.9 dB at +1,000 ppm, shifts 4 and 8
     - 80,000
   * - extremes
     - full-scale samples, shifts 0 and 0, random gaps, so the interpolant,
       the proportional term, the integrator and the step saturate
     - 20,000
   * - gaps
     - 12 dB at -3,000 ppm, shifts 6 and 9, random gaps of 0 to 12 cycles and
       some of 300
     - 40,000
   * - resets
     - 7.9 dB with 6 resets in mid-traffic (1 to 18 cycles, 0 to 2 idle cycles
       ahead), each followed by a sample in the first cycle after it
     - 48,000
   * - levels
     - 12 dB with random trellis levels, integral shift 12
     - 24,000
   * - loop
     - 20 dB at +5% (which the loop cannot follow), no gaps; the register
       count below
     - 16,000

On the RTL of ``ef69e98``, in the four-state simulator (``make
bitsync-bench``, 21 s) and in Verilator (``make bitsync-bench-verilator``),
every scenario matched the model (release 1.2's rule) in every output and
cycle::

    BITSYNC PASS fade: 129984 symbols, 66574 training errors and 129984 loop filter loads as the model, integrator -16384 to 16383
    BITSYNC PASS extremes: 4852 symbols, 672 training errors and 4852 loop filter loads as the model, integrator -16384 to 16383
    BITSYNC PASS resets: 12002 symbols, 11378 training errors and 11999 loop filter loads as the model, integrator -16384 to 16383

The release 1.0 RTL, before the change, matched the model's 1.0 rule in all 8
scenarios in both simulators the same way (integrator -1,048,576 to 1,048,575
in the fade and extremes scenarios). Seen to fail: ``make
bitsync-bench-bad`` compares the logs of the new RTL with the 1.0 rule, and
all 8 scenarios differ at the first load where the integrator passes 16,383
(fade: output 85, 16,383 against 19,672). ``make bitsync-model-bad`` runs the
model check on the 1.0 rule, which fails (8 targets missed).

Loop register count
~~~~~~~~~~~~~~~~~~~

In the loop scenario 16 copies of the unit run on the same samples, and each
moves the interpolant of one symbol centre by 8,192 (at cycles 2,000 + 400 k
or later, where the midpoint is at least 64, the proportional term and the
step are well inside their limits, and five samples at the present step leave
the NCO phase where ``mu`` shows it). The first cycle in which the copy's
``mu`` differs, counted from the moved interpolant, gives the registers from
``interp`` to ``mu``. A change can only show late, so the count is the least
of the 16, and a copy whose ``mu`` never changes within 64 cycles fails the
run::

    BITSYNC LOOP registers from interp to mu: 7 (trials: 7 7 7 8 7 7 7 7 7 7 7 8 8 7 7 8)

``make bitsync-loop-bad`` applies ``tests/cases/bitsync_loop_register.sed``,
which delays the timing error and its valid by one register ahead of the
loop filter, and must fail on the count::

    BITSYNC LOOP registers from interp to mu: 8 (trials: 9 9 8 8 8 9 9 9 9 9 9 8 8 8 8 8)
    BITSYNC FAIL cycle 16031: 8 registers from interp to mu, over 7
    bitsync-loop-bad: the register count failed, as it must

The count runs in every ``bitsync-bench`` target. It is not in the landing
checks yet, which need a step for these targets.

Chip bench
----------

Scratch copies of the bench's description under ``build/chip/`` (not
committed) take release 1.1's pairing unit and the rest of ``rtl/``, with the
bench of ``tb/``, and run through ``signoff run ... --only design,bench``. A
probe copy of the bench adds three plusargs to pair_fade (the fade moved
later by a time, a longer wait for bits, and prints of the integrator and the
equalizer's taps) and records when the second exact frame arrives; the
bench's own line cannot show less than its 100 us status watch. Release 1.0's
loop is the unit at ``edf980a``, identical to ``release_1_0/rtl``.

pair_fade, two exact bit frames in a row after the signal's return (the
bench's own line in brackets):

.. list-table::
   :header-rows: 1

   * - fade later by
     - 7.9 dB, release 1.0 loop: integrator at the end, bits back
     - 7.9 dB, release 1.2 loop
     - 23 dB, release 1.0 loop
     - 23 dB, release 1.2 loop
   * - 0 us
     - 951,235, none in 3 ms
     - -5,890, 39.6 us (100.0)
     - 1,037,679, none in 3 ms
     - -16,384, 75.5 us (100.0)
   * - 5 us
     - 414,947, (415.4)
     - 9,952, 84.6 us (100.0)
     - 189,828, (103.7)
     - -7,861, 71.2 us (100.4)
   * - 10 us
     - -54,925, (100.3)
     - -7,659, 79.4 us (100.0)
     - 790,879, none in 3 ms
     - 5,826, 66.4 us (100.4)
   * - 20 us
     - 138,602, (100.3)
     - -11,924, 69.9 us (100.1)
     - 327,185, (100.0)
     - 3,275, 57.0 us (100.4)
   * - 40 us
     - -107,396, (100.4)
     - -13,634, 50.5 us (102.4)
     - 516,674, (134.8)
     - 16,383, 87.0 us (100.0)

The release 1.0 column at 7.9 dB repeats the probe figures of design review
R21 exactly. With the new loop every timing gave the bits back within 87 us,
against the specification's 0.3 ms. The equalizer adapts through the fade:
in the 23 dB runs its centre tap fell from 16,389 to 14,600 to 14,658 by the
fade's end and was back at 15,072 to 15,300 at the second exact frame (at
7.9 dB, 14,489 to 14,552 at the end).

Every run of the release 1.1 description (``eco/design.json``'s twelve) with
the new loop, in the sign-off's bench (``build/chip/so_all``) and in four
states (``make bench-fourstate BENCH_DESIGN=build/chip/design_all.json``):

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 (ECO chip)
     - with the release 1.2 loop
   * - workload, resets, host_reset,out_reset, snapshot_load, align_restart,
       fifo_skew,noise_first, agc_reset, pair_threshold,pair_strong,pair_agc
     - PASS
     - PASS
   * - pair_fade,pair_fade_restart
     - FAIL in pair_fade (R21)
     - PASS; pair_fade's bits back within its 100 us watch
   * - tracking
     - FAIL (R20)
     - FAIL, the same line: ``0 exact bit frames after 300.0 us, expected 6``
   * - lane_reset
     - FAIL (R22), ``bit frame 29 has 46 wrong bits``
     - FAIL (R22), ``bit frame 25 has 18 wrong bits``
   * - registers
     - PASS, 0 bits checked
     - FAIL: ``bit frame 15 has 158 wrong bits``, ``bit frame 35 has 4 wrong
       bits``

The registers run changes the FIR coefficients, the levels, the equalizer
and loop settings, the gain and the pairing offset, and later stops a lane,
all while the bench's bit check is strict. It passed on releases 1.0 and 1.1
only because the bench never aligned on their bits: the probe printed the
1.0 loop's integrator at 838,112 to 1,040,106 from 100 to 540 us, wound up
while the pairing unit searched, and the run checked 0 bits. With the new
loop the bits align at 166 us and the run's own disturbances break two
frames. The probe copy with the bit check loose from the run's first writes
to its end passed with 5,120 bits checked. Which step broke frame 35 was not
traced. The run belongs to the bench, which this change does not edit; it
stays a listed miss until the bench loosens its check around those steps.

pair_fade_restart locked 277.6 to 278.6 us after the signal's return with the
new loop, against 70.1 to 71.1 us with release 1.0's loop in the same bench,
both inside the 1.5 ms limit. The pairing unit is the same. The fade began
0.35 us earlier in the bench's time (364.11 against 364.45 us), so the
restart met the search at another point of a pass. Our reading, not traced,
is that the bench's status reads are answered through the output port that
the bit frames share, so the loop's frames move the bench's steps.

Synthesis
---------

``make synth SYNTH_THREADS=3`` in this worktree (``build/synth/units.txt``,
release 1.0's pairing unit in ``rtl/``), before and after the change. Three
threads, not the flow's four, to keep within this run's share of the
machine.

.. list-table::
   :header-rows: 1

   * - ``u_core.u_bitsync``
     - cells
     - logic
     - registers
     - buffers
     - area (um2)
   * - release 1.0 loop (``edf980a``)
     - 6,582
     - 5,910
     - 581
     - 91
     - 86,307.0
   * - release 1.2 loop (``ef69e98``)
     - 6,584
     - 5,919
     - 575
     - 90
     - 85,921.9

The integrator lost 6 flops and the saturation compares over wider fields,
so the cell count is the same within 2. The whole chip went from 40,266 to
40,220 cells, and the synthesis estimate of the clock's margin from 0.10 to
0.14 ns; its latest path moved from the Farrow branches to the Farrow
products (``mu`` to ``f1_term1``), both outside the loop filter.

Not run
-------

- The landing checks do not run the unit bench or the register count yet
  (``scripts/check.sh`` needs a step).
- No layout, timing or gate-level run of the new unit.
- The chip bench with release 1.2's equalizer, which changes for R20 and can
  change what the fade does to the taps.
