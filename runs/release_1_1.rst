Release 1.1: clean checkout, both chips
=======================================

Both chips were built and judged from one clean checkout of commit
``ecb75d4`` (a clone with an empty ``HOME``, 8 layout threads)::

    make signoff LAYOUT_THREADS=8
    make eco-signoff-all LAYOUT_THREADS=8
    signoff run signoff/tmrx_eco.toml --release --out build/eco/signoff_release

Release 1.1 is the ECO in place on release 1.0's routed database, not a
rebuild from the floorplan: the unit's region took the new cells, and the
tree took its flops with 14 new leaves.

The commits after ``ecb75d4`` change documents, run records, the landing
checks, the unit testbench's scenarios and make targets that measure or
check (``eco-function-passing``, ``eco-mutants-seed2``,
``pairing-bench-mutants``, ``eco-views``), and none of the design, the chip
bench, the flow or the sign-off configurations.

Release 1.0
-----------

``make signoff`` rebuilt release 1.0 from the RTL and ended with exit 0 in
2,055 s. Its final DEF and netlist are byte for byte those of the release
1.0 build (commit ``5f7a701``), and its GDS equals that build's in content
(``strmcmp``, the timestamps aside)::

    SIGNOFF PASS tmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed: scan shift through both chains (2,375 and 2,374
cycles), outputs known after reset in the RTL, synthesized and final
netlists, and the twelve bench runs in four states. The 1.0 bench now runs
through the multi-test mechanism of the bench, with one test a run, and all
18 items passed. Its figures are those of ``runs/release_1_0.rst``: setup
+0.835 ns at slow, hold +0.066 ns at fast, 44.19 mW, 0 DRC markers.

Release 1.1, whole run and own checks
-------------------------------------

``make eco-signoff-all`` built the ECO chip from release 1.0's final
database and ended with exit 2 in 1,686 s, because the four-state bench
failed, as the sign-off's bench did, on the three runs listed in
``signoff/pending``::

    OPEN  bench        15 of 18 items passed, 54 s
    OPEN  coverage     1 of 2 items passed, 56 s
    OPEN  mutants      0 of 1 items passed, 59 s
    PASS  frozen       7 of 7 items passed, 130 s
            note: placement: frozen.except allows 2766 changes
            note: clock_tree: frozen.except allows 168 changes
    OPEN  gatesim      18 of 24 items passed, 237 s
    PASS  lvs          24 of 24 items passed, 537 s
    PASS  drc          3 of 3 items passed, 1244 s
    SIGNOFF OPEN tmrx_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - except list against the run (161 cells of 1.0 removed, 14 new clock leaves)
     - pass
   * - scan shift through both chains of the final netlist
     - pass
   * - outputs known after reset (RTL, synthesized and final netlists)
     - pass, three times
   * - bench in four states
     - FAIL: lane_reset, tracking and pair_fade,pair_fade_restart, as in the
       sign-off's bench; 9 of 12 runs passed
   * - clock and skew reports with OCV
     - pass (table below)
   * - router's checker on the final DEF
     - pass
   * - pinout of the final DEF against ``doc/pinout.rst``
     - pass, unchanged
   * - equivalence of the final netlist with the ECO chip's synthesized netlist
     - pass

The open items are the three bench runs and the three checks that the
sign-off makes only on a passing bench. Their causes lie outside the
pairing unit (design review R20 to R22, ``runs/bench_pairing.rst``).
Coverage and the default mutant draw on the ten runs that pass
(``make eco-function-passing``) met their bars: 99.8% of lines, 99.0% of
branches, 28 of 30 and 19 of 20 mutants (``runs/mutants.rst``).

Frozen figures against release 1.0's final DEF:

.. list-table::
   :header-rows: 1

   * - cells added
     - cells removed
     - cells resized
     - cells moved
     - nets rerouted
   * - 2,129
     - 1,082
     - 1,532
     - 1,684
     - 4,762

The sign-off counts a new unit cell that has an old unit cell's name as
resized or moved. Every change lies in the pairing unit, the 161 cells of
1.0 that served it alone, the 14 new clock leaves and the fill, all named
in the configuration's ``except`` list with their reasons.

Slack per mode and corner, in ns, release 1.0 against 1.1:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, slow
     - +0.835
     - +0.379
     - +0.272
     - +0.268
   * - func, typ
     - +0.973
     - +0.973
     - +0.147
     - +0.145
   * - func, fast
     - +1.067
     - +1.067
     - +0.066
     - +0.065
   * - shift, slow
     - +8.582
     - +8.578
     - +0.272
     - +0.268
   * - shift, typ
     - +12.843
     - +12.841
     - +0.147
     - +0.145
   * - shift, fast
     - +15.078
     - +15.077
     - +0.066
     - +0.065

The setup slack at slow falls by 0.46 ns. Its worst path now runs from the
lane I FIFO's read pointer into the new unit's sum of two samples.

Clock and skew reports with OCV on the ECO chip's final database, in ns:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - 1.0
     - 1.1
   * - core_clk skew, slow / fast (0.6)
     - 0.480 / 0.220
     - 0.509 / 0.223
   * - core_clk insertion, slow / fast (3.5)
     - 1.87 / 0.89
     - 1.897 / 0.889
   * - lane I data-to-clock skew, slow / fast (0.5)
     - 0.317 / 0.283
     - 0.318 / 0.284
   * - lane Q data-to-clock skew, slow / fast (0.5)
     - 0.319 / 0.276
     - 0.315 / 0.275
   * - output skew at the pins, slow / fast (1.2)
     - 0.771 / 0.548
     - 0.771 / 0.548
   * - lane clock insertion and skew, slow (3.5, 0.5)
     - I 1.06, 0.148; Q 1.07, 0.146
     - I 1.060, 0.148; Q 1.079, 0.151

Other figures of the whole run: 41,383 synthesized cells, 45,465 placed,
55.1% utilization, 1,708 mm of signal wire, 0 router violations, 44.78 mW
on the workload, static drop 0.39%, 0 DRC markers. The sign-off's own
``clock_skew_ns`` reads 0.759 ns, the lane I clock's arrival at a scan
lockup latch, as in release 1.0 (``runs/hand_off_findings.rst``).

Release run
-----------

``signoff run signoff/tmrx_eco.toml --release`` on the same build ended
SIGNOFF FAIL in 517 s, because at a release nothing may stay open::

    FAIL  bench        15 of 18 items passed, 45 s
    ERROR coverage     1 of 2 items passed, 45 s
    ERROR mutants      0 of 1 items passed, 57 s
    FAIL  gatesim      18 of 24 items passed, 199 s
    PASS  drc          3 of 3 items passed, 515 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tmrx_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Every other check passed, the record check included. The four failures are
the three bench runs of ``signoff/pending`` and the checks that need a
passing bench. Release 1.1 is therefore not signed off; what stops it is
listed in ``signoff/pending`` and in the design review (R20 to R22).

``signoff run signoff/tmrx_eco.toml --only mutants --seed 2`` on the same
checkout drew no mutants, for the same reason (``OPEN mutants 0 of 1``,
37 s).

Not run
-------

- The second mutant draw was not made by the sign-off on the ECO chip,
  which does not draw mutants while runs fail. ``make eco-mutants-seed2``
  measured it on the ten passing runs (21 of 30, bar 26).
- The ECO chip's views were not made in the clean checkout. ``make
  eco-views``, added afterwards, made them in 14 s from the ECO build of the
  working checkout, whose final DEF equals the clean checkout's byte for
  byte: setup +0.271, +0.788 and +0.907 ns and hold +0.277, +0.148 and
  +0.068 ns at slow, typical and fast.
