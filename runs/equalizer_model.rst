Equalizer: model, unit and chip runs for release 1.2
====================================================

These runs found the cause of the equalizer's wrong taps at a fast step
(design review R20), set the targets of the specification's *Equalizer*
section, and check the unit and the chip against them. The model runs were
made on ``model/equalizer.py`` as committed with this record, with 3
processes. Figures are from the model unless a section says otherwise.

The model computes the equalizer block by block as the RTL does: the outputs,
the errors matched in the delay line, the 26-bit sums and the tap update. The
bit synchronizer's training path runs cycle by cycle as its RTL, and the
pairs come from the bench's own signal table (``pcmfm_fast.hex``) through the
AGC rule, the CORDIC, the discriminator and the FIR in their RTL arithmetic.
Before the lock the pairs follow the search's offsets in turn, and the lock
comes 62 us after reset, as in the chip bench. Two things were checked
against the RTL of release 1.0:

- The unit testbench (``tb/tmrx_equalizer_tb.sv``, Verilator 5.046) ran the
  four scenarios of ``python3 model/equalizer.py vectors DIR --rule 1.0``
  against ``rtl/tmrx_equalizer.v`` of release 1.0. Every output and every tap
  set matched: 57, 58, 100 and 90 blocks, 155,331 outputs, 302 tap sets and
  five resets. With the new rule's vectors the same RTL failed at the first
  update (tap 0 is -300, the model gives -37), as it must.
- The CORDIC, discriminator and FIR of the model matched the RTL on 60,000
  noisy pairs at amplitudes 12, 300 and 2,000 (clipped), in a scratch
  testbench that is not committed.

The AGC's gain reaches the pairs 10 pairs after a change in the model. That
latency was assumed, not measured on the chip.

Cause
-----

At ``EQ_CTRL`` = 0x0011 the shift is 4. ``python3 model/equalizer.py
derive`` gives the correlation of the four line samples at the symbol
centres, at the AGC's target level:

.. code-block:: text

   FIR output at the held level: mean square 2.423e+07 over the line, 2.956e+07 at the sample nearest a centre (FIR units squared)
   eigenvalues of the 4-tap correlation: 8.573e+07, 1.025e+07, 9.362e+05, 7435 (largest 0.88 of the trace, 9.692e+07)
   matched errors a block: 128.0 on average, 171 at most

.. list-table::
   :header-rows: 1

   * - shift
     - gain a block of the largest mode, 128 errors
     - bound, trace and 171 errors
   * - 4
     - 5.110
     - 7.718
   * - 5
     - 2.555
     - 3.859
   * - 6
     - 1.278
     - 1.929
   * - 7
     - 0.639
     - 0.965
   * - 10
     - 0.080
     - 0.121
   * - 11
     - 0.040
     - 0.060

At shift 4 the largest mode's gain is 5.1, above the limit of 2. The taps
swing until the signal lies far from every level, every error is then 2,048
or more and is not returned, and the taps stop on a wrong set. Release 1.0's
rule in the model (``tracking --rule 1.0``, the bench's schedule) ends with
all 23 or 24 frames wrong at 4 of the 12 step timings (0, 2, 10 and 50 us
after the lock), on taps such as -5,399, -6,979, 9,880, -3,542 and -4,656,
-6,178, 10,298, -3,115, the chip's own failing taps being near -5,600,
-6,400, 10,000, -5,200. The chip failed at 4 of 12 timings too, but at other
ones (2, 10, 25 and 30 us), since the model's lock and AGC timing are not the
chip's.

A second weakness lies under it at every shift. The two weakest modes hold 1%
of the trace, the decisions barely pull on them, and the bit synchronizer
follows any delay that the taps take on. With release 1.0's rule at shift 7
and no level step (``converge --rule 1.0 --shift 7 --us 21000``), the last
tap overtakes the centre tap after 8.3 ms (block 1,291: 1,157, -5,659,
10,234, 10,238), and at 21 ms the taps are 4,263, -8,422, 889, 19,056. The
drift was still 7,659 on the centre tap over the last half of the run.

Fix
---

The new rule limits the shift to 7 to 11 and opens every tap's sum with 16
times the tap's distance from the identity. The low end is the smallest
shift whose bound is below 1. The top is the largest shift at which the leak
alone moves a tap as far from the identity as the converged taps lie (1,163):
a sum moves a tap from 2\ :sup:`shift + 3` on, so 2\ :sup:`shift - 1` must
stay within 1,163.

``converge --shift S --us T`` from reset at the target level:

.. list-table::
   :header-rows: 1

   * - shift
     - run
     - taps at the end (mean of the last quarter)
     - blocks to stay within 128
     - distance from the taps at shift 7
   * - 7
     - 8 ms
     - -670, -634, 16,225, 1,163
     - 110
     - 0
   * - 10
     - 20 ms
     - -650, -617, 16,223, 1,158
     - 814
     - 20
   * - 11
     - 30 ms
     - -590, -690, 16,250, 1,182
     - 1,655
     - 80
   * - 12
     - 80 ms
     - -535, -674, 16,169, 1,265
     - 4,065
     - 135
   * - 13
     - 70 ms
     - -305, -279, 16,353, 691 (still moving)
     - 
     - 472
   * - 14
     - 140 ms
     - 5, 5, 16,400, 300
     - 
     - 863
   * - 15
     - 80 ms
     - 5, 5, 16,399, 287
     - 
     - 876

The runs at 12 to 15 were made before the top was limited, with the shift as
written.

``narrow`` trains 3 ms at shift 7 on the FIR designed for 0.45 times the bit
rate instead of 0.7, a channel with intersymbol interference. The 0.1% point
of the symbol values' size is 2,766 with the leak (taps -3,321, 467, 18,896,
1,792) and 3,846 without it (taps -12,430, 9,177, 29,311, -9,335, still
drifting). On the default FIR the two rules give 5,177 and 5,130. The leak
therefore costs part of the correction on a distorted channel.

Targets
-------

``python3 model/equalizer.py check`` (3 min 15 s) runs the derivation, the
convergence at shifts 7, 10 and 11, and the tracking run at ``EQ_CTRL`` =
0x0011 and 0x0029 with the level steps 0, 2, 5, 10, 15, 20, 25, 30, 35, 40,
45 and 50 us after the lock, in the bench's own schedule and with each level
held 100 blocks after the AGC settles. A level's converged taps come from a
run held at that level from reset. It ended ``54 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - schedule
     - setting
     - largest distance after a step
     - blocks back within 128 (limit)
     - frames with wrong bits
   * - held levels
     - 0x0011 (shift 7)
     - 708 (+40 dB)
     - 31 (48)
     - 0, from the later of the return and the AGC's settling
   * - held levels
     - 0x0029 (shift 10)
     - 145 (+40 dB)
     - 8 (384)
     - 0
   * - bench's schedule
     - 0x0011
     - 
     - 22 after the last step (48)
     - 0 of 23 or 24 after the last step, at every timing
   * - bench's schedule
     - 0x0029
     - 
     - 4 after the last step (384)
     - 0

``tracking --settings 6,7,8,11,12,15`` (bench's schedule): shift 6 gives the
same taps as 7 at every timing, and 12 and 15 the same as 11, since they act
as 7 and 11. Every frame was exact after the last step at every shift and
timing.

``check --rule 1.0`` ends ``25 passed, 29 failed`` and exits 1: the range
checks, the convergence and every tracking case at shift 4 fail, as they
must.

Runs added after the review
---------------------------

The review of the change asked for the limits at more shifts, off the
nominal bit rate, with the release 1.2 bit synchronizer, and through a fade
and a skew move. Every figure below is within the specification's limits.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``tracking --held --settings 8,11``
     - shift 8: worst return 35 blocks (limit 96), largest distance 468;
       shift 11: 0 blocks, 74; every frame exact
   * - ``converge --shift 8 --us 12000``, ``--shift 9 --us 16000``
     - 237 blocks (limit 256) and 430 (512); taps within 6 and 10 of those at
       shift 7
   * - ``converge --shift 7 --us 8000 --ppm 977`` and ``--ppm -977``
     - -675, -643, 16,220, 1,171 and -666, -645, 16,224, 1,185, within 22 of
       the nominal taps, in 109 and 114 blocks
   * - ``tracking --held --ppm 977`` and ``--ppm -977``
     - worst return 24 and 28 blocks at 0x0011, 0 at 0x0029; every frame
       exact
   * - ``check --bitsync 1.2`` (3 min 49 s)
     - ``54 passed, 0 failed``

``--ppm`` resamples the bench's bits to 16,368 and 16,400 samples a period,
977 ppm fast and slow. ``--bitsync 1.2`` limits the bit synchronizer's
integrator to +-2\ :sup:`14`, as release 1.2 does.

``events --settings 7,10`` puts the receiver at 7.9 dB and, 1.5 ms after
reset plus 0, 5, 10, 20 or 40 us, either fades the signal to -2.1 dB for 5 ms
or moves the skew by two samples, with the pairs two samples off for 150 us
and one off for 150 us more. Each run is compared with the same run, noise
included, without the event.

.. list-table::
   :header-rows: 1

   * - event, rule, bit synchronizer
     - largest tap distance, shift 7 / 10
     - blocks back within 128, shift 7 / 10
     - first exact frame after the event's end
   * - fade, 1.2, 1.2
     - 2,580 / 1,623
     - 81 to 91 / not within 1.2 ms
     - 8 to 18 us at both shifts
   * - fade, 1.0, 1.2
     - 8,160 / 2,736
     - not within 1.2 ms at either
     - 8 to 18 us at both shifts
   * - fade, 1.2, 1.0
     - 2,418 / 1,606
     - 108 to 158 (one never) / never
     - never at 1 of 5 timings at shift 7 and 3 of 5 at 10, 8 to 285 us
       otherwise
   * - move, 1.2, 1.2
     - 964 / 206
     - 44 to 58 / 3 to 9
     - 3 to 17 us at both shifts
   * - move, 1.0, 1.2
     - 1,066 / 219
     - never / 5 to 13
     - 3 to 17 us at both shifts

With the release 1.2 bit synchronizer 4 to 7 of the 94 frames after a fade or
a move had wrong bits, against 4 to 6 in the runs without it. The runs with
release 1.0's bit synchronizer fail through its integrator, as in design
review R21, whichever equalizer rule is used.

Unit testbench
--------------

``make equalizer-bench`` (four states) and ``make equalizer-bench-verilator``
run the four scenarios of ``python3 model/equalizer.py vectors`` on the RTL of
this release: every output and every tap set matched, 305 blocks, 155,331
outputs, 302 tap sets and 5 resets, in both simulators. ``make
equalizer-bench-bad`` runs release 1.0's rule against the same RTL, and every
scenario failed, as it must (17,152 to 49,011 mismatches). ``make
equalizer-bench-mutants`` runs the four mutants of
``tests/cases/equalizer_mutants``: each is caught (no leak and half the leak
in all 4 scenarios, shift 6 allowed in 3, shift 12 allowed in 1).

Synthesis (``make synth``, 4 threads), unit ``u_core.u_equalizer``:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
   * - release 1.0 and 1.1
     - 8,787
     - 866
     - 117,295.9
   * - release 1.2
     - 8,949
     - 871
     - 119,212.1

The five registers are the update shift. The synthesis's estimate of the
chip's clock margin read 0.10 ns before and 0.18 ns after. Its own path
report puts the equalizer's worst sum path, the update into a tap's sum, at
-1.41 ns before and -1.17 ns after, and the filter output, which did not
change, at -1.49 ns after. That report reads below the layout's slack, which
was +0.835 ns for release 1.0.

Chip bench
----------

A scratch copy of the chip bench (not committed) takes ``EQ_CTRL`` and a
delay of the level steps after the lock as plusargs, logs the taps at every
update and can keep the levels flat. It was built with the sign-off's
Verilator options and run on the release 1.1 chip (release 1.0's
equalizer), on the chip with this equalizer and release 1.0's bit
synchronizer, and on the chip with this equalizer and the release 1.2 bit
synchronizer (integrator +-2\ :sup:`14`), all with the pairing unit of
release 1.1. The return counts the blocks after the last step (0 dB) until
the taps stay within 128 of those of the same run with flat levels.

.. list-table::
   :header-rows: 1

   * - chip
     - 0x0011, steps 0 to 50 us after the lock
     - 0x0029
   * - release 1.1
     - 5 of 12 pass (fail at 0, 2, 5, 10, 20, 30 and 45 us)
     - 12 of 12 pass
   * - this equalizer, release 1.0 bit synchronizer
     - 12 of 12 pass; back after 17 to 23 blocks
     - 12 of 12 pass; back after 0 to 6 blocks
   * - this equalizer, release 1.2 bit synchronizer
     - 12 of 12 pass; back after 17 to 23 blocks
     - 12 of 12 pass; back after 0 to 5 blocks

At 0x0011 the chip's taps ended near -670, -590, 16,250, 1,050, within 123 of
the model's converged taps, with the last tap still rising at the run's end.

The sign-off's bench (``signoff run ... --only design,bench``) on scratch
copies of the design description with this equalizer:

.. list-table::
   :header-rows: 1

   * - runs, pairing unit, bit synchronizer
     - result
     - failing runs
   * - release 1.1's twelve, 1.1, 1.0 (release 1.1 as built)
     - 15 of 18
     - tracking, lane_reset, pair_fade
   * - release 1.1's twelve, 1.1, 1.0
     - 16 of 18
     - lane_reset, pair_fade
   * - release 1.1's twelve, 1.1, 1.2
     - 16 of 18
     - registers, lane_reset
   * - release 1.0's twelve, 1.0, 1.0
     - 16 of 18
     - noise_first, lane_reset
   * - release 1.0's twelve, 1.0, 1.2
     - 17 of 18
     - registers

None of these failures lies in the equalizer:

- ``noise_first`` with release 1.0's bit synchronizer: the taps stay within
  350 of the identity, but the integrator winds up to its clamp of 1,048,575
  in the 120 us of noise and does not pull in (design review R21). With the
  noise lengthened by 0 to 55 us, release 1.0's equalizer fails 1 of 12 runs
  and this one 2 of 12, at other lengths.
- ``lane_reset``: the strict bit check across the skew move (design review
  R22). With the move 0 to 45 us later, both equalizers fail 10 of 12 runs,
  with either bit synchronizer.
- ``registers``, and ``noise_first`` at one of 12 noise lengths, with the
  release 1.2 bit synchronizer: bit frame 15 has 161 to 171 wrong bits at
  218 us, with release 1.0's equalizer as well (158 to 169).

Not checked
-----------

- The tracking run has no noise, as in the chip bench. Only the fade and skew
  move runs are at the detector's threshold.
- Only the default FIR and levels were used for the range, apart from the
  narrowed FIR above.
- The model's lock time and AGC latency are assumed, so its step timings
  are not the chip's.
