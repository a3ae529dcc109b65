Release 1.0: closure and release runs
=====================================

Release 1.0 is the chip built by ``make signoff`` from a clean checkout at
commit 5f7a701, with the netlist of RTL freeze (40,248 cells, 4,749 flops,
``EQ_TAPS`` = 4) and the outline held from it (core 1,348.32 x 1,349.46 um,
die 2,030 x 2,030 um). The same checkout then ran the sign-off command's
release bars. Both ended SIGNOFF PASS, and every one of the project's own
checks passed on that build.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - wall time
     - verdict
   * - closure build and sign-off
     - ``make signoff`` (synthesis to GDS, the whole sign-off in both modes
       at three corners, then the own checks)
     - 46 min (about 7 min to GDS, 37 min of sign-off)
     - SIGNOFF PASS, own checks passed
   * - release bars
     - ``signoff run signoff/tmrx.toml --release`` on the same build
     - 14.5 min (873 s)
     - SIGNOFF PASS, 30 passed; the kit's extra DRC rules are left out at a release of this size
   * - hand-off views and bad inputs
     - ``make views``, ``make pinout``, and the targets that must fail on a
       bad input (see below)
     - about 5 min in all
     - every view built; every bad input failed, as it must

The whole run in ``make signoff`` reported lock as not applicable, because
that checkout had no copy of the locked limits beside it to compare with; its
``signoff/tmrx.limits.toml`` is the locked file. The release run was made
with the locked limits in place, and its lock check passed.

Verdict of the whole run::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         11 of 11 items passed, 44 s
    PASS  bench        18 of 18 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  crossings    10 of 10 items passed, 87 s
    PASS  macros       15 of 15 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  constrained  19 of 19 items passed, 187 s
    PASS  clocks       28 of 28 items passed, 187 s
    PASS  sdc          25 of 25 items passed, 187 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 200 s
    PASS  gatesim      24 of 24 items passed, 218 s
    PASS  power        6 of 6 items passed, 273 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  routing      6 of 6 items passed, 493 s
    PASS  rtl          7 of 7 items passed, 535 s
    PASS  lvs          24 of 24 items passed, 908 s
    PASS  drc          3 of 3 items passed, 2181 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Verdict of the release run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         11 of 11 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  bench        18 of 18 items passed, 61 s
    PASS  crossings    10 of 10 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  corners      12 of 12 items passed, 117 s
    PASS  slack        42 of 42 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  macros       15 of 15 items passed, 125 s
    PASS  clocks       28 of 28 items passed, 194 s
    PASS  constrained  19 of 19 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  sdc          25 of 25 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 250 s
    PASS  power        6 of 6 items passed, 267 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  routing      6 of 6 items passed, 453 s
    PASS  rtl          7 of 7 items passed, 489 s
    PASS  lvs          24 of 24 items passed, 814 s
    PASS  drc          3 of 3 items passed, 870 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals check holds the die to the outline goal (4,120,900 um2 against at
most 4,121,000). Frozen, rebuilt, levels and faults have nothing to judge in
this configuration: nothing is frozen, no committed view is compared, there
is no hardened block and no planted fault is listed.

Slack per mode and corner
-------------------------

From the whole run. TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow_1p08V_125C
     - +0.835
     - +0.272
   * - func
     - typ_1p20V_25C
     - +0.973
     - +0.147
   * - func
     - fast_1p32V_m40C
     - +1.067
     - +0.066
   * - shift
     - slow_1p08V_125C
     - +8.582
     - +0.272
   * - shift
     - typ_1p20V_25C
     - +12.843
     - +0.147
   * - shift
     - fast_1p32V_m40C
     - +15.078
     - +0.066

Skews and clocks
----------------

The full reports are in the run record *Skew reports of release 1.0*. The
worst figures, with the constraints' derates in the adverse direction and on
nominal delays:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow, OCV
     - slow, nominal
     - fast, OCV
     - fast, nominal
   * - lane I skew at the capture flops
     - 0.5 ns
     - 0.317
     - 0.210
     - 0.283
     - 0.227
   * - lane Q skew at the capture flops
     - 0.5 ns
     - 0.319
     - 0.211
     - 0.276
     - 0.218
   * - output skew at the pins
     - 1.2 ns
     - 0.771
     - 0.307
     - 0.548
     - 0.365
   * - ``core_clk`` insertion, pad included
     - 3.5 ns
     - 1.865
     - 1.776
     - 0.886
     - 0.844
   * - ``core_clk`` skew
     - 0.6 ns
     - 0.480
     - 0.316
     - 0.220
     - 0.141
   * - ``adc_i_clk`` insertion, skew
     - 3.5, 0.5 ns
     - 1.060, 0.148
     - 1.010, 0.047
     - 0.507, 0.077
     - 0.482, 0.029
   * - ``adc_q_clk`` insertion, skew
     - 3.5, 0.5 ns
     - 1.071, 0.146
     - 1.020, 0.044
     - 0.506, 0.063
     - 0.481, 0.014

The clock skew with OCV takes the latest late arrival less the earliest early
one, with no credit for the path that the pins share, so it overstates the
skew that the timer sees.

The sign-off's own ``clock_skew_ns`` of this build is 0.759 ns. It is not
``core_clk``'s skew. It is the widest spread of nominal clock arrivals over
the register and latch clock pins of one clock, without SRAM pins, and it
falls on ``adc_i_clk``, from a lane FIFO entry at 0.910 ns to the scan lockup
latch ``scan_lockup_2`` at 1.669 ns. That latch sits in the core beside the
next domain's first scan flop and is reached by a long branch of the lane
clock. Without the three lockup latches the sign-off's arrivals spread
0.110 ns on ``core_clk`` and 0.047 ns on ``adc_i_clk``. The clocks check does
not judge this figure against a bar. The 0.6 ns limit of the specification
is held against the clock report's figure, which covers the edge-triggered
register and SRAM clock pins with OCV (0.480 ns). The lockup latches count
only on the shift paths through them, which the slack check times in shift
mode. Taken into a lane clock's tree they would spread it 0.74 to 0.76 ns
against the 0.5 ns limit, and the specification does not say whether they
belong to it (run record *Hand-off findings on release 1.0*).

The reports take the board's 0.5 ns edge at each input pad, as the
constraints state it and as the sign-off reads it: the sign-off's own
extraction has no parasitics on the 52 nets between a bond pad and its pad
cell. The flow's extraction gives each of those joins about 1.6 pF behind
60 ohms of cuts where the bond pad abuts the pad's own metal. Taken at face
value, that join stretches the edge to 0.9 ns at the pad and its fall by
0.22 ns, and the lanes would read 0.539 ns (I) and 0.541 ns (Q) at slow and
0.516 and 0.509 ns at fast with OCV, over the limit (the same reports on the
release build with the board's edge left out). We take the join's
resistance for an artifact of the extraction's overlap connection, not a
property of the die, and list the dependence as a weakness of the measure.

Fill density
------------

From the fill's own measure in the release build, which the run record
*Fill density against the kit's rules* compares with the kit's density check
(within 0.05 points).

.. list-table::
   :header-rows: 1

   * - layer
     - whole die
     - 800 um windows
     - rule (die; windows)
     - target (die)
   * - Activ
     - 36.9%
     - 29.8 to 47.4%
     - 35 to 55; 25 to 65
     - 36.5 to 50
   * - GatPoly
     - 16.2%
     -
     - at least 15
     - at least 16
   * - Metal1
     - 43.0%
     - 42.2 to 56.7%
     - 35 to 60; 25 to 75
     - 40 to 55
   * - Metal2
     - 41.2%
     - 31.2 to 48.3%
     - 35 to 60; 25 to 75
     - 40 to 55
   * - Metal3
     - 48.1%
     - 33.5 to 57.6%
     - 35 to 60; 25 to 75
     - 40 to 55
   * - Metal4
     - 50.9%
     - 39.8 to 59.8%
     - 35 to 60; 25 to 75
     - 40 to 55
   * - Metal5
     - 52.4%
     - 42.0 to 68.7%
     - 35 to 60; 25 to 75
     - 40 to 55
   * - TopMetal1
     - 45.6%
     -
     - 25 to 70
     - 30 to 65
   * - TopMetal2
     - 40.1%
     -
     - 25 to 70
     - 30 to 65

Findings R15 to R19, before and after
-------------------------------------

The findings are in the design review (*Findings on the signed-off layout*).

- R15, lane skew with OCV. The old reports read route_05 on nominal delays
  with a tenth of the cut resistances. Read as the sign-off would (the
  technology's cut resistances, the board's edge at the pad) and with the
  derates in the adverse direction, route_05 was over the limit at slow. The
  cause was the input pad's fall, about 0.7 ns behind its rise at slow, which
  the delay cells in front of the capture flops added to. Each capture flop
  now has a NAND and NOR pair (or AND gates), with the unused inputs tied,
  chosen for the least worst skew with OCV; two buffers between each lane
  clock pad and its tree make room for them. A first try with every gate
  input on the data net read 0.445 ns after routing, since the timer then
  takes the fastest input's arc for early arrivals and the slowest for late
  ones.
- R16, density: Activ and GatPoly now have a target band above their
  minimum, and the fill fails when a layer ends outside its band.
- R17, release bars: run, see above.
- R18, provenance: the README names commit 5f7a701 and these runs.
- R19, SPEF: made as before from the flow's rules, scaled per corner as the
  sign-off does (its run notes that the rules are nominal only and that it
  makes its maximum and minimum the same way), now with the technology's cut
  resistances, in one session a corner, and described in the integration
  notes.

.. list-table::
   :header-rows: 1

   * - figure
     - route_05, old report
     - route_05, read with OCV
     - release 1.0
   * - lane I / Q skew, slow, OCV
     - not read
     - 0.508 / 0.514 ns
     - 0.317 / 0.319 ns
   * - lane I / Q skew, slow, nominal
     - 0.441 / 0.448 ns
     - 0.457 / 0.463 ns
     - 0.210 / 0.211 ns
   * - lane I / Q skew, fast, OCV
     - not read
     - 0.345 / 0.336 ns
     - 0.283 / 0.276 ns
   * - lane clock insertion, slow, nominal
     - 0.70 ns
     - 0.76 / 0.78 ns
     - 1.01 / 1.02 ns
   * - output skew, slow, OCV
     - not read
     - 0.764 ns
     - 0.771 ns
   * - Activ, GatPoly density (kit's check)
     - 35.25%, 15.87%
     -
     - 36.9%, 16.2% (fill's measure)
   * - setup, hold slack (sign-off)
     - +0.708, +0.063 ns
     -
     - +0.835, +0.066 ns
   * - release bars
     - not run
     -
     - SIGNOFF PASS

The route_05 columns come from its layout and the old and new report
scripts; route_06 in the run table is the trial layout that took the new
bias from route_05's placement and gave the same figures as release 1.0.

Own checks on the release build
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement audit, both modes' constraints
     - pass (6 macros, 223,964 supply pins, every name matches, no
       unconstrained endpoint)
   * - skew and clock reports, slow and fast
     - 0 failures
   * - utilization
     - 54.4%, cell density outside macros 0.451
   * - router's checker on the final DEF
     - 0 markers
   * - scan shift through both chains on the final netlist
     - SCAN PASS (2,375 and 2,374 flops)
   * - outputs known after reset (RTL, synthesized and final netlists)
     - XCHECK PASS, three times
   * - the twelve bench runs in four states
     - BENCH PASS, 0 runs failed
   * - hand-off views (``make views``)
     - 11 files; the view sessions read setup +0.641, +0.788 and +0.907 ns
       and hold +0.280, +0.150 and +0.069 ns at slow, typical and fast
   * - pinout against the committed table
     - 64 pads in order, table unchanged
   * - bad inputs: ``pinout-bad``, ``layout-clocks-bad``,
       ``layout-audit-bad``, ``fill-bad``, ``scan-shift-bad``,
       ``xcheck-bad``
     - each check failed on its bad input, as it must. The port skew report
       stopped with an error on the bad tree instead of a FAIL line, at the
       out port pad behind its delay cells; it was mended after the release
       (commit 9c994ad) and then failed with lane Q at 0.933 ns and the
       output port at 1.931 ns, with the same figures as before on the good
       database

Not run or not checked
----------------------

- Crosstalk was not analysed.
- The lane skews rest on the board's edge at the pad (see *Skews and
  clocks*). With the extraction's bond pad join at face value they would be
  over the limit by up to 0.041 ns.
- Timing of scan capture is not signed off; only func and shift are timed.
- The extra-rules DRC deck ran in the whole run, not in the release run,
  which leaves it out at this size.
- The pairing unit's weaknesses (design review R13, R14) and the second mutant
  draw's five survivors stay open.
