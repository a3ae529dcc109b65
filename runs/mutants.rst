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
