Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the twelve bench runs must catch 26 and 14 of them. We ran the
default draw, which CI runs, and a second draw (``--seed 2``) to look for
weak spots.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - first passing bench
     - 27 of 30
     - 20 of 20
     - pass
   * - default
     - with the three added tests
     - 29 of 30
     - 20 of 20
     - pass
   * - seed 2
     - with the three added tests
     - 25 of 30
     - 20 of 20
     - fail

The default draw left three survivors. A lost reset on the second stage of
lane I's reset synchronizer is now caught in the ``resets`` run, which keeps
lane I's clock stopped after ``rst_n`` and expects ``STATUS[6]`` at 0. A
branch-metric bit stuck at 1 is caught in ``snapshot_load``, which sets the
trellis levels to +-2 so that every wrong bit costs exactly one metric step.
The lost reset on the core's lane I done synchronizer stays. Its first stage
is held at 0 while the core's reset synchronizer needs two edges to release
the read side, so the stale value never reaches a pin in function mode.

The second draw showed a counter bit of the lane I FIFO that a lane reset
did not clear; ``registers`` now counts an odd number of overflows and checks
``OVERFLOW_I`` across a lane I reset. Five survivors remain, each without an
effect at the pins in function mode:

- ``pair_valid`` never reset: reloaded from a pop that is 0 in reset, before
  any unit that reads it leaves reset.
- the two SRAM wrappers' read registers never reset: loaded every cycle, and
  read only under valid flags that are reset.
- the snapshot fetch guard stuck: repeats a read of the same address.
- the CORDIC's first clock gate always open: the stage reloads the same
  result.

The command's proof leaves these five undecided, so they count as
survivors. Its bounded check finds no output that differs in 6 frames from
a start of zeros and stops at its limit of 8 frames, which proves nothing
(*Release 1.3* below). The second draw therefore misses the overall bar at 25 of 30. We
list it as a weakness of the test set; no test at the pins can catch these
mutants, and the design and the draw stay as they are.

Release 1.1
-----------

Three runs of the ECO chip's bench fail (``signoff/pending``), and the
sign-off measures coverage and draws mutants only on a bench whose runs all
pass. ``make eco-function-passing`` therefore measures coverage and the
default draw, and ``make eco-mutants-seed2`` the second draw, on a copy of
the ECO chip's description without those three runs, with
``pair_fade_restart`` as a run of its own (ten runs), under a name of its
own so that the ECO chip's pending rows do not apply. The figures below
come from the first runs of both, made under the ECO chip's name, whose
only other failures were those pending rows finding nothing to cover.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - ten passing runs of the ECO chip
     - 28 of 30
     - 19 of 20
     - pass
   * - seed 2
     - ten passing runs of the ECO chip
     - 21 of 30
     - 19 of 20
     - fail

Coverage on the same ten runs was 99.8% of lines and 99.0% of branches.

Survivors in the new pairing unit, each caught by the unit testbench
against the model (``make pairing-bench-mutants``, with the changes in
``tests/cases/pairing_mutants``):

- default draw: the first offset of a checking pass after a lock at -4
  (``best_first``), which measures one window at -5 and moves nothing at the
  pins (``edge_23`` fails in the unit bench)
- seed 2: ``count[10]`` stuck at 1, which ends level-2 and level-3 windows
  after 3,072 pairs (5 scenarios fail); the margin added to every compare
  (26 scenarios fail); ``pair_valid`` never reset, as in 1.0

The chip bench does not catch them because its runs decide at level 0 or 1
and cannot see the ranking inside a pass. The seed-2 draw misses the overall
bar (26 of 30) by five, against one in release 1.0, and stays open. Its
other survivors lie outside the pairing unit: an AGC margin bit, the
snapshot fetch guard, a lane reset synchronizer stage never reset, an
equalizer SRAM read register never reset, a clock gate's test pin, an
equalizer gradient bit and the host receiver's soft reset launch.

Release 1.2
-----------

The draws were made by the sign-off on the twelve runs of the release 1.2
bench, with the RTL of release 1.2, which has not changed since ``ea471c4``.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - ``ea471c4``, before ``fir_overdrive`` and ``lane_hold``
     - 23 of 30
     - 19 of 20
     - fail
   * - default
     - d65fd14
     - 25 of 30
     - 19 of 20
     - fail
   * - seed 2
     - d65fd14
     - 21 of 30
     - 16 of 20
     - fail
   * - default
     - ``0abc862``, clean checkout
     - 27 of 30
     - 19 of 20
     - pass
   * - seed 2
     - ``0abc862``, clean checkout
     - 24 of 30
     - 18 of 20
     - fail

The default draw now passes both bars. Its survivors are three in the
equalizer and one synchronizer stage, all listed below. The second draw
catches three more of its thirty than before (micro-rotation 6's x bit, the
discriminator's previous angle and lane Q's domain reset synchronizer) and
two more in control logic (the centre tap's gate in a bypass and the
traceback window's step), and misses its overall bar by two. Its six
survivors are listed below with the reason that no test at the pins was
found for each.

Tests written for the survivors of the earlier draws, each seen to fail on the
mutant named:

- ``fir_overdrive`` sets every FIR coefficient to 2,047 and checks a
  post-detection snapshot sample by sample against the FIR of its own
  discriminator column. 392 of the 1,024 samples are clipped and must read
  exactly +32,767 or -32,768. It catches the saturation value's bit inverted
  (``tmrx_pd_fir.v``).
- ``lane_hold`` stops lane I's clock in the middle of its soft reset. The
  read side must stay held (``STATUS[6]``) until the lane's reset has ended.
  It catches the lane soft reset's answer taken before the release
  (``released`` stuck at 1 in ``tmrx_soft_reset.v``).
- Post-detection snapshots are now checked exactly. The specification states
  the CORDIC as an integer vectoring CORDIC (*Number formats*), the bench
  holds a reference written from that text, and every discriminator sample
  must equal the reference's step between its two driven pairs. ``make
  cordic-exhaustive`` shows the unit equal to the reference for all 2\ :sup:`20`
  input pairs, and its bad copy (micro-rotation 10's constant -3 read as -4)
  differs in 524,379. On the chip bench the same mutant fails
  ``fir_overdrive`` and ``snapshot_load`` ("discriminator -942, the CORDIC of
  the driven pairs gives -944").
- ``disc_reset`` stops both lanes, resets the datapath and then the chip, and
  starts a post-detection snapshot before the first pair arrives, at half
  amplitude. Sample 0 must be the first angle itself. It catches the
  discriminator's previous angle never reset ("discriminator -1424, the
  CORDIC of the driven pairs gives 3022") and bit 5 of x stuck at 1 in
  micro-rotation 6, which the usual amplitude never reaches.
- ``farrow_tone`` drives a tone at a quarter of the sample rate with FIR taps
  of equal weight, so the interpolator sees the constant 5,120 at every mu,
  and sets the trellis levels 40 above it. Every bit must be 0. A Farrow
  coefficient bit stuck at 1 gives 116 to 118 ones a frame.
- ``first_bank`` resets the datapath with the lock held. Two exact frames in
  a row must leave within 80 us, from the first survivor bank (63.9 us on
  release 1.2). With the traceback window's step lost they came after
  114.5 us.
- ``eq_bypass`` trains the taps on the customer's bits at 1.3 times the
  deviation (``tests/cases/wide_deviation.hex``), then holds a bypass of 1 ms
  with adaptation on. Every frame must stay exact. With the centre tap's gate
  ignoring the bypass, frame 124 had 94 wrong bits.
- ``lane_steps`` stops both lanes, writes lane Q's soft reset and steps lane
  Q one edge at a time. The read side must be held through the 22nd edge and
  released after the 23rd (interface note, *Soft resets*). With the first
  stage of lane Q's domain reset synchronizer kept through the reset it was
  released after 22.

Survivors for which no test at the pins was found, with what each changes:

- Equalizer, 512 added to the centre tap's gradient sum outside the symbol
  centres. It moves the tap by 1/16 LSB a block, and the leak holds it within
  about 32 LSB. In the model the taps stayed within 17 LSB of the real
  design's on every channel tried.
- Equalizer, training error bit 4 stuck at 1, and tap 3 never updated
  (control). The taps end 300 to 800 LSB from the real design's, or the
  other taps make up for the last one, and the bits stay exact.
- Equalizer, the training error's sign bit inverted (second draw). The taps
  move away from the errors until these sit near the drop threshold of 2,048,
  then hold, and the bits stay exact.
- The channels tried in the model for these four were two-ray echoes of 0.3
  and 0.5 at 1 and 2 samples and three phases, 4-pole low passes of 5 to
  10 MHz on the complex baseband, low passes and echoes on the instantaneous
  frequency, and a gain on the deviation. In each, the bits were exact at
  the identity taps anyway, or the trained taps did not make them exact, or
  the mutants reached exact bits too. The four taps are one sample apart and
  span 3/4 of a bit, so the equalizer mostly corrects gain, which the
  trellis tolerates.
- The core's synchronizer of lane I's reset answer, second stage never reset.
  The first stage is reset, so the second takes its 0 on the first core edge
  in the reset, while every clock must run for 1 us with ``rst_n`` low.
- The read registers of a survivor bank and an equalizer bank never reset.
  Each is reloaded from the macro on every edge, and its value is used only
  two cycles after a read, by flops that every reset clears.
- The snapshot's fetch guard. Without it the cycle after a fetch reads the
  same address again, and the macro and its read register hold that word
  anyway. Only one redundant read a word remains.
- ``pair_valid`` never reset. It is loaded on every core edge from a pop that
  is 0 in reset, and the pairing unit leaves reset two core edges after
  ``rst_n``. Only with the synchronizers bypassed (``test_mode`` 1) and the
  core clock stopped across the release could it show.
- The CORDIC's stage 1 clock gate held open. Stage 0 changes only on the edge
  that sets ``valid[0]``, so the open gate reloads stage 1 from unchanged
  inputs. It only costs power.
- Control, the host receiver's launch guard. ``active`` rises on the edge of
  ``launching`` and the domain reset follows at once, so the request that the
  mutant lets through has no width in a simulation without delays.
- Control, the pairing unit's confirmation of a lock it holds. It keeps the
  check at its first level for one more checking pass, about 29 us. A trial
  with the margin carrier ended at four points of its pass cycle and a
  one-sample move followed in 18 to 24 us with the mutant and 20 to 26 us
  without it, both inside the 40 us limit.

Three mutants of the release 1.1 pairing unit had survived the chip bench and
were caught only by the unit testbench. Applied to release 1.2's unit
(``tests/cases/pairing_mutants``) and run through the whole chip bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - chip bench of release 1.2
   * - ``count10_stuck``
     - caught by ``pair_margin``: no lock within 1,620 us at either skew
   * - ``margin_always``
     - caught by ``pair_margin``: locks after 61.6 and 61.8 us, before two
       level-2 passes can end (1,069.5 us)
   * - ``edge_first``
     - not caught. It adds one window of 256 pairs (3.4 us) to a checking
       pass after a lock or confirmation on -5 and moves no offset, lock or
       status bit, so the times to follow stay inside their limits either
       way. The unit testbench catches it.

``pair_margin`` drives a carrier whose ripple qualifies a pass at level 2
and at no lower level, so the search must lock on its second level-2 pass,
after 1,069.5 to 1,080 us by the specification's windows and gaps; release
1.2 locks after 1,073 us.

Release 1.3
-----------

Release 1.3 changes the equalizer, and the sign-off draws from the new RTL.
The bench gained the equalizer's channel runs (``eq_band``, ``eq_echo``,
``eq_narrow``, ``eq_band_reset``), which ride in two of the twelve runs,
since the sign-off allows no more.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - release 1.2's, on the trial build
     - 27 of 30
     - 19 of 20
     - pass
   * - seed 2
     - release 1.2's
     - 24 of 30
     - 18 of 20
     - fail
   * - default
     - with the channel runs (``7401bb7``)
     - 27 of 30
     - 20 of 20
     - pass
   * - seed 2
     - with the channel runs (``7401bb7``)
     - 25 of 30
     - 18 of 20
     - fail

The channel runs catch two equalizer mutants that had survived since release
1.2: tap 3 never updated (``eq_band`` with 38 of 56 frames exact in its
window, ``eq_echo`` with 44) and the training error's sign inverted (both
with none exact). Two stay, and the model explains why (run record
*Equalizer: channel set and the release 1.3 design*, *Mutants*):

- Bit 4 of the training error stuck at 1 adds 16 to about half of the errors.
  The taps settle up to 1,865 from the right ones, but on every channel run
  in the model the bits stay exact.
- 512 added to tap 2's gradient sum whenever no error is applied enters the
  update once a block, 1/16 of a tap LSB, and the leak holds the tap within
  about 32 LSB. The model's taps moved by at most 15, with no wrong bit.

The equalizer unit testbench compares every tap with the model, and ``make
equalizer-bench-mutants`` fails each of the two in all four scenarios
(``tests/cases/equalizer_mutants``), but the sign-off counts only the chip
bench. The second draw's other
survivors are release 1.2's (two SRAM read registers, the snapshot's fetch
guard, a CORDIC stage gate held open, ``pair_valid``, and in control the host
receiver's launch guard and the pairing unit's confirmation), for the reasons
given above, and it misses its overall bar by one.

A trial of the second draw with the sign-off's time-outs multiplied by four
(``patience = 4`` in a scratch copy of ``signoff/tmrx.toml``, ``--only
lock,design,mutants --seed 2``, 471 s) gave the same 25 of 30 and 18 of 20
with the same seven survivors and no mutant proved equivalent. The proof of
each survivor ends undecided, not out of time:

::

    No output failed in 6 frames.  Time =     0.08 sec
    Reached limit on the number of timeframes (8).

So more time does not decide them, and the configuration keeps the default
time-outs.

Release 1.4
-----------

Release 1.4 changes the trellis read-out, the snapshot unit and the output
framer, so both draws come from new RTL, and the bench carries the six
output port reset runs in its twelve entries.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - ``make signoff`` at ``f1d8c36``
     - 27 of 30
     - 20 of 20
     - pass
   * - seed 2
     - ``--only mutants --seed 2`` on the same sources
     - 26 of 30
     - 18 of 20
     - pass

The default draw's survivors are release 1.3's three: the equalizer's
gradient constant (512 added to tap 2's sum), bit 4 of its training error
stuck at 1, and the lane I done synchronizer's second stage never reset. The
second draw proved one mutant equivalent, which the bar does not count, and
left four overall survivors of the kinds above (one SRAM read register, the
snapshot's fetch guard, a CORDIC stage gate held open through its scan
enable, ``pair_valid``) and the same two in control. The RTL changed, so
the draw is not release 1.3's: it holds one SRAM read register where 1.3's
held two, and it meets the overall bar of 26 for that reason, not because a
test was added for a survivor.
