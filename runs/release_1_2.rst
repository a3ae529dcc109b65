Release 1.2: implementation, sign-off and release runs
======================================================

Release 1.2 carries the fixes for design review R20 to R22 and the pairing
unit of release 1.1, and was implemented again from the floorplan by the
project's flow at 8 layout threads. These are the runs that decided it, in
order.

Release 1.0 under its own description
-------------------------------------

Before ``rtl/`` changed, release 1.0 moved to ``release_1_0/design.json``,
with the units that 1.2 would change and its bench copied into
``release_1_0/``, and ``make signoff-1.0`` builds it into ``build/r1_0``.
From a clean checkout of ``a36d7d4``:

- the synthesized netlist and the final DEF and netlist were byte for byte
  those of the release 1.0 build (commit ``5f7a701``)
- the sign-off passed every check but ``record``, which found no row for the
  new name ``tmrx_1_0`` in ``runs/signoff.csv``. Every own check passed
  (scan shift, outputs known after reset, four-state bench, clock and skew
  reports, utilization, audit, router's checker)
- ``signoff run signoff/tmrx_1_0.toml --record`` on the same build ended
  SIGNOFF PASS (29 passed) in 34 minutes, and its figures equal release
  1.0's own

::

    PASS  drc          3 of 3 items passed, 1465 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tmrx_1_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Scan capture hold in the layout
-------------------------------

Scan capture was first timed on release 1.0's database (run record *Scan
capture timing*): hold failed on 48 to 147 crossings into ``core_clk``. The
first fix was a second session after the clock tree that repaired hold
against the capture constraints. On release 1.0's netlist it took the worst
capture hold from -0.51 to +0.10 ns at placement with 135 buffers, and the
routed chip met capture at every corner. On release 1.2's netlist the routed
chip failed again:

::

    capture report: slow_1p08V_125C, setup 7.201 ns, hold -0.110 ns, 3 failing endpoints: FAIL
    capture report: fast_1p32V_m40C, setup 14.491 ns, hold -0.108 ns, 7 failing endpoints: FAIL
      -0.110 host_clk  core_clk ... u_core.u_host_rx.packet_data[6]$_DFFE_PP_/Q -> u_core.u_regs.g_level[3].level[6]$_DFFE_PN1P_/D

The repairs on the global routes, which see only function mode, rebuffered
that host packet bit, which fans out to the eight level registers. The fix
put the check into the layout's own constraints: with ``LAYOUT_CAPTURE_HOLD``
set (release 1.2 only), ``flow/flow.sdc`` takes back the hold false path of
each crossing into ``core_clk`` and sets a minimum delay of zero with clock
latencies counted, which gives exactly capture's hold check (-0.16 ns on the
same path in both, at global route). Every repair then keeps it. The
crossings' 8 ns bound stays, and the sign-off's constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - capture hold, slow / typ / fast (ns)
     - failing endpoints
   * - release 1.0, no capture repair
     - -0.419 / -0.286 / -0.217
     - 48 / 81 / 147
   * - release 1.2, session after the tree
     - -0.110 / -0.112 / -0.108
     - 3 / 3 / 7
   * - release 1.2, in the layout's constraints
     - +0.247 / +0.136 / +0.067
     - 0

Trial layout and recording run
------------------------------

The trial layout of release 1.2 (the RTL of the three fixes, before the
1.2 bench) went from the netlist to a filled GDS in 7 minutes. A whole
sign-off run on it passed every layout, timing and electrical check, DRC
(2,359 s, the extra rules on one core beside other runs) and LVS. It failed
bench, coverage, mutants and gatesim, which ran the release 1.0 bench
(``registers`` and ``lane_reset``), and record, whose rows were release
1.0's. A recording run on the same build with the checks that give figures
(bench, size, placement, routing, power, slack, sdc, exceptions,
constrained, goals) wrote release 1.2's rows into ``runs/signoff.csv``.

::

    figures: bench_bit_rate_mbps=20 bench_bit_latency_us=49.29 synth_cells=41424 die_area_um2=4.1209e+06
    core_area_um2=1.8195e+06 cell_area_um2=7.0416e+05 wire_length_um=1.7167e+06 power_mw=44.54 period_ns=8.695
    setup_slack_ns=0.82411 hold_slack_ns=0.063762

The bench of release 1.2 then failed one run, ``lane_reset@2``: ``bit frame
29 has 1 wrong bits sent before the move, the last 30.1 ns before it``. A bit
is detected from samples on both sides of it (four interpolator samples, a
three-symbol trellis window), so a bit sent just before a move can be
spoiled by it. The specification's span of bits that a move may spoil now
opens four bit periods before the move, and the bench follows it. With that
every bench item passed.

Release run
-----------

From one clean checkout of ``ea471c4``, with an empty home folder,
``make signoff LAYOUT_THREADS=8`` rebuilt release 1.2 from the RTL to a
filled GDS and ran the sign-off and the own checks in 64 minutes, beside
other runs. The synthesized netlist and the final DEF were byte for byte
those of the trial build.

::

    PASS  bench        18 of 18 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 756 s
    PASS  lvs          24 of 24 items passed, 1048 s
    FAIL  mutants      1 of 2 items passed, 1103 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tmrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant draw's eight survivors are in the run record *Mutants* and now
stand in ``signoff/pending``. Coverage was 99.5% of lines and 98.3% of
branches. Every own check passed on the same build:

::

    scan shift: PASS (47 s)
    xcheck: rtl: PASS
    xcheck: netlist: PASS
    xcheck: placed: PASS
    bench-fourstate: 0 runs failed
    clock report: final, slow_1p08V_125C, extract parasitics, nominal and OCV: 0 failures
    port skew report: final, slow_1p08V_125C, extract parasitics, func: 0 failures
    clock report: final, fast_1p32V_m40C, extract parasitics, nominal and OCV: 0 failures
    port skew report: final, fast_1p32V_m40C, extract parasitics, func: 0 failures
    utilization report: 0 failures
    route check: 0 markers in build/layout/final.def
    capture summary: 3 corners, 0 failing endpoints
    pinout: build/layout/final.def gives doc/pinout.rst
    equivalence of the final netlist with the synthesized one: proved (exit 0)

.. list-table:: Slack from the sign-off (ns)
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
     - release 1.2
   * - setup, func, slow / typ / fast
     - 0.835 / 0.973 / 1.067
     - 0.379 / 0.973 / 1.067
     - 0.824 / 0.968 / 1.065
   * - hold, func, slow / typ / fast
     - 0.272 / 0.147 / 0.066
     - 0.268 / 0.145 / 0.065
     - 0.246 / 0.130 / 0.064
   * - setup, shift, slow / typ / fast
     - 8.582 / 12.843 / 15.078
     - 8.578 / 12.841 / 15.077
     - 8.560 / 12.778 / 15.008
   * - hold, shift, slow / typ / fast
     - 0.272 / 0.147 / 0.066
     - 0.268 / 0.145 / 0.065
     - 0.246 / 0.130 / 0.064

The worst setup path at slow is the lane input ``adc_q_data[8]`` to
``u_lane_q_rx.capture[8]`` (+0.824 ns), a port budget path, as in 1.0
(+0.835 ns). The worst hold at fast is ``u_pd_fir.fir_data[6]`` into the
data pin of snapshot bank 1 (+0.064 ns). Release 1.1's worst setup path ran
from a lane FIFO's read pointer into its pairing unit (+0.379 ns).

The layout's own reports on the same build, with OCV:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - core_clk insertion, skew
     - 3.5 ns, 0.6 ns
     - 1.958, 0.515 ns
     - 0.914, 0.239 ns
   * - adc_i_clk insertion, skew
     - 3.5 ns, 0.5 ns
     - 1.132, 0.191 ns
     - 0.523, 0.073 ns
   * - adc_q_clk insertion, skew
     - 3.5 ns, 0.5 ns
     - 1.073, 0.143 ns
     - 0.513, 0.071 ns
   * - lane data-to-clock skew, I and Q
     - 0.5 ns
     - 0.300, 0.339 ns
     - 0.269, 0.285 ns
   * - output data-to-clock skew at the pins
     - 1.2 ns
     - 0.785 ns
     - 0.555 ns
   * - scan capture, setup and hold
     - >= 0
     - +7.218, +0.247 ns
     - +14.498, +0.067 ns (typical +0.136)

Utilization was 52.9% at the start and 55.5% placed, IR drop 0.41% at
44.54 mW on the workload, and the fill kept every layer in its band (Activ
36.9%, GatPoly 16.0%).

``make views LAYOUT_THREADS=4`` in the same checkout wrote every hand-off
view, one corner a session. The view sessions' own timing:

::

    views: slow_1p08V_125C worst slack setup 0.621 hold 0.247
    views: typ_1p20V_25C worst slack setup 0.780 hold 0.136
    views: fast_1p32V_m40C worst slack setup 0.905 hold 0.067

Setup at slow reads 0.20 ns below the sign-off's +0.824 ns, about the gap of
release 1.0's views (+0.641 against +0.835 ns), which the integration notes
trace to the pad nets in the views' SPEF and the layout tool's extraction.
It was not traced again on release 1.2. The views' sessions read the
layout's own constraints, which for release 1.2 hold the crossings into
``core_clk`` to capture's hold, so their hold figures are those crossings
(the same as the capture run's); the sign-off's function hold is +0.246,
+0.130 and +0.064 ns.

In the same checkout ``make RELEASE=1.0`` rebuilt release 1.0's layout. Its
synthesized netlist, final DEF and final netlist were byte for byte those of
the clean checkout of ``a36d7d4``, whose sign-off ended SIGNOFF PASS. Release
1.0's sign-off was not run again in that checkout.

The release run on the same build, ``signoff run signoff/tmrx.toml
--release``, took 23 minutes and failed the same check at the release bar:

::

    PASS  drc          3 of 3 items passed, 1366 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 1401 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL tmrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Tests for the mutant survivors and the final run
------------------------------------------------

After that run the bench gained the tests of the run record *Mutants*
(release 1.2): exact post-detection snapshots against the integer CORDIC
that the specification now states, ``disc_reset``, ``farrow_tone``,
``first_bank``, ``eq_bypass`` and ``lane_steps``. The specification and the
interface note gained the sentences that these tests check (the CORDIC's
arithmetic, the previous angle after a reset, the interpolant of a constant,
the first survivor bank after a datapath reset, the equalizer at 1.3 times
the deviation, the lane reset counted in lane clock edges). The RTL did not
change. The bench takes 162 s in the sign-off.

From one clean checkout of ``0abc862``, with an empty home folder, ``make
signoff LAYOUT_THREADS=8`` rebuilt release 1.2 in 50 minutes, beside the
landing checks of the same commit. The synthesized netlist, the final DEF
and the final netlist were byte for byte those of the ``ea471c4`` run, so
every layout, timing, clock and skew figure above stands.

::

    PASS  bench        18 of 18 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 1115 s
    PASS  lvs          24 of 24 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Coverage was 99.8% of lines (1,252 of 1,255) and 99.2% of branches (589 of
594). The default draw caught 27 of 30 (90%) and 19 of 20 (95%). Every own
check passed on the same build:

::

    SCAN chain 0: 2678 bits returned after 2422 cycles, inverted, as the chain file gives
    SCAN chain 1: 2678 bits returned after 2422 cycles, inverted, as the chain file gives
    XCHECK PASS
    xcheck: placed: PASS
    bench-fourstate: 0 runs failed
    capture summary: 3 corners, 0 failing endpoints
    pinout: build/layout/final.def gives doc/pinout.rst

and the clock, skew, utilization, audit and route check reports, and the
equivalence of the final netlist with the synthesized one, as at
``ea471c4``.

The release run on the same build, ``signoff run signoff/tmrx.toml
--release``, took 19 minutes:

::

    PASS  drc          3 of 3 items passed, 1009 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1158 s
    SIGNOFF PASS tmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The second draw, ``signoff run signoff/tmrx.toml --only lock,design,mutants
--seed 2``, on the same checkout caught 24 of 30 (80%, bar 85%) and 18 of 20
(bar 70%). Its six survivors are in the run record *Mutants*. ``make views``
in the same checkout gave the view timing of the ``ea471c4`` run (setup
+0.621, +0.780 and +0.905 ns).

Release 1.0's target ran first from a clean checkout of ``667d325`` (43
minutes), then in the clean checkout of ``0abc862`` after the runs above (37
minutes). Each time ``make signoff-1.0`` rebuilt the synthesized netlist,
the final DEF and the final netlist of ``a36d7d4`` byte for byte, ended
SIGNOFF PASS and passed its own checks:

::

    PASS  drc          3 of 3 items passed, 1705 s
    SIGNOFF PASS tmrx_1_0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN chain 0: 2631 bits returned after 2375 cycles, inverted, as the chain file gives
    SCAN chain 1: 2631 bits returned after 2374 cycles, inverted, as the chain file gives
    bench-fourstate: 0 runs failed
    pinout: build/r1_0/layout/final.def gives doc/pinout.rst

The landing checks (``.ci/run`` on a clean clone of ``0abc862`` with an
empty home folder) passed 21 steps of 21 in 52 minutes, beside the runs
above.

Not run or not finished
-----------------------

- The second mutant draw misses its overall bar by two (24 of 30). No test
  at the pins was found for its six survivors (run record *Mutants*).
- Release 1.0's views were not made again.
