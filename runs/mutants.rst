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

The command's proof step timed out on these five, so they count as
survivors. The second draw therefore misses the overall bar at 25 of 30. We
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
bench (commit d65fd14) with the RTL of release 1.2 as integrated (every
run passes, coverage 99.8% of lines and 99.2% of branches in the same
configuration).

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - before ``fir_overdrive`` and ``lane_hold``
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

Both draws miss the overall bar. The first row is the clean-checkout run of
release 1.2; the two tests below were written for its survivors:

- ``fir_overdrive`` sets every FIR coefficient to 2,047, which drives the
  filter far past 16 bits, and checks a post-detection snapshot sample by
  sample against the FIR of its own discriminator column. 392 of the 1,024
  samples are clipped and must read exactly +32,767 or -32,768. It catches
  the saturation value's bit inverted (``tmrx_pd_fir.v``).
- ``lane_hold`` stops lane I's clock in the middle of its soft reset. The
  read side must stay held (``STATUS[6]``) until the lane's reset has ended,
  and the pairing must lock within one sample of the skew once the clock
  runs again. It catches the lane soft reset's answer taken before the
  release (``released`` stuck at 1 in ``tmrx_soft_reset.v``).

Survivors of the default draw, none of which a test at the pins was found
for:

- CORDIC, the angle of micro-rotation 10 off by one LSB (a constant bit):
  the angle moves by one LSB of 2\ :sup:`14`, far inside the bench's
  tolerance of 32 on the discriminator, and no bit changes.
- Equalizer, a constant of 512 added to the centre tap's gradient outside the
  symbol centres, and the head of the training queue with bit 4 stuck at 1:
  both bias the taps, which the leak and the limited step hold near the
  identity, and the default channel needs no equalization, so the bits stay
  exact. No bench run trains on a distorted channel (specification,
  *Equalizer*, *Known limits*).
- Bit synchronizer, a Farrow coefficient bit stuck at 1: the bit error count
  of ``pair_threshold`` at 7.9 dB is 3 in 30,208 bits with it and 4 without
  it, so it does not show as a worse error rate either.
- The core's synchronizer of lane I's reset answer, second stage never reset:
  its first stage is reset, and the read side leaves reset two edges after
  it, so the stale value never reaches a pin.
- Control: the equalizer's last tap never updated. It stays at the identity
  value 0, which the default channel needs.

Survivors of the second draw, of which only those seen in earlier draws were
looked at:

- without an effect at the pins, as described for the earlier releases above:
  the snapshot fetch guard, the lane Q domain reset synchronizer's first
  stage, the read registers of an equalizer bank and a survivor bank,
  ``pair_valid`` never reset, the CORDIC's first clock gate held open, and
  in control logic the host receiver's launch guard (a request that the soft
  reset clears in the same edge has no width in a simulation without
  delays)
- caught on release 1.1 and not on 1.2: the equalizer's gradient error bit 5
  inverted (caught there by ``tracking``, with an equalizer that had no leak
  and no step limit), the discriminator's previous angle never reset and the
  trellis traceback window's step, the last two not analysed further
- not analysed: the CORDIC's micro-rotation 6 with a bit stuck at 1, the
  equalizer's bypass not closing the centre tap's gate, and the pairing
  unit's confirmation of a lock that it already holds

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
