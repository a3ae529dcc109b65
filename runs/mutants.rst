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

The whole sign-off run of the release 1.2 build at ``ea471c4`` (run record
*Release 1.2*) drew the default mutants on the release 1.2 bench, whose
twelve runs all pass. The draw moved with the changed RTL of the equalizer,
the bit synchronizer and the pairing unit.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
     - verdict
   * - default
     - release 1.2 bench, twelve runs
     - 23 of 30
     - 19 of 20
     - fail

Survivors, each a listed miss in ``signoff/pending``:

- ``tmrx_cordic.v:166``: bit 0 of the last iteration's angle constant
  (3 becomes 2), a small bias of the phase
- ``tmrx_equalizer.v:350``: bit 9 of the zero that an invalid gradient
  adds, and ``tmrx_equalizer.v:247``: bit 4 of the training error stuck at 1
- ``tmrx_equalizer.v:305`` (control): tap 3 never updated
- ``tmrx_bitsync.v:167``: bit 8 of the cubic Farrow coefficient stuck at 1
- ``tmrx_pd_fir.v:117``: bit 10 of the FIR's saturation value, reached only
  when the FIR output leaves its range
- ``tmrx_soft_reset.v:77``: the lane I soft reset's ``released`` stuck at 1,
  and ``tmrx_sync.v:14``: the stage 2 of its done synchronizer never reset

Every bench channel is clean enough that the detector decides every bit
right with these errors in the equalizer, the Farrow filter or the
discriminator, and no run overdrives the FIR or checks the lane soft reset
handshake's timing. Tests that would catch them: a channel with an echo that
only a training equalizer makes exact, a post-detection snapshot under FIR
overdrive checked for exact full-scale samples, and the lane soft reset's
handshake timed against the specification with ``rst_n`` in mid-handshake.
None was written in this release. The second draw was not run on release
1.2.
