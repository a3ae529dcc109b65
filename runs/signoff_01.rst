Whole sign-off runs of the routed chip
======================================

Whole runs of the sign-off command, both modes at the three corners, were
made on routed layouts of the netlist at RTL freeze (40,248 cells, 4,749
flops, ``EQ_TAPS`` = 4). The last, on route_05, ended SIGNOFF PASS.

First run: the scan chain and the reset crossing
------------------------------------------------

The first run (layout of 19:35) ended SIGNOFF FAIL with one item in
``crossings``::

    reset/rst_n: rst_n to u_core.u_host_rx.u_soft_reset.u_domain_rst_sync.stage1:
    stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else,
    and feeds scan_lockup_0, u_core.u_host_rx.u_soft_reset.u_domain_rst_sync.stage2

The chain of the host domain ended on a reset synchronizer's first stage,
which then fed the lockup latch into the next domain. The stitching stage now
keeps every domain's part of a chain from ending on a synchronizer's first
stage, and the floorplan check fails on it. Everything else passed,
DRC and LVS included, after the fill was put on the manufacturing grid and
each port was given one pin on its bond pad (the router's checker refused a
port with several pins).

Second run: two SRAM data pins over their slew limit
----------------------------------------------------

The second run (route_04, recorded with ``--record`` into
``runs/signoff.csv``) ended SIGNOFF FAIL with one check::

    slew/func/slow_1p08V_125C: 2 pins over; worst
    u_core.u_snapshot.u_snap_bank1.u_macro/A_DIN[25] 0.7016 ns (at most 0.5952),
    u_core.u_snapshot.u_snap_bank0.u_macro/A_DIN[25] 0.7011 ns (at most 0.5952)

The same two pins fail in shift mode. The layout's own limit repair met the
slew at its wire estimates, but the extracted wires at the maximum RC corner
are slower. The flow now repairs limits on the global routes with margins of
30% on slew and 20% on load; that layout has not yet been routed and signed
off in a whole run.

On that layout, route_05, a partial run (``--only electrical,slack``) passes
both checks: no pin over a slew, load or fanout limit, setup +0.708 ns at slow
and hold +0.063 ns. The electrical item is therefore not pending any more::

    FAIL  electrical   19 of 20 items passed, 78 s
          fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending
          row tmrx:electrical:slew/*/slow_1p08V_125C: remove the row
    PASS  slack        42 of 42 items passed, 78 s

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run (route_04)
   * - setup slack, func, slow
     - +0.684 ns
     - +0.719 ns
   * - hold slack, worst (fast)
     - +0.040 ns
     - +0.066 ns
   * - setup slack, shift, slow
     - +8.61 ns
     - +8.71 ns
   * - power on the workload
     - 44.3 mW
     - 43.7 mW
   * - static IR drop, worst rail
     - 0.39%
     - 0.38%
   * - DRC markers
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - utilization, placed
     - 54.3%
     - 54.2%
   * - failing checks
     - crossings (1 item)
     - electrical (2 items)

Whole run on route_05
---------------------

The GDS of route_05 was streamed and filled again, and a whole run with
``--record`` wrote its figures to ``runs/signoff.csv``. Every check passed
but electrical, whose one failing item is the pending row of the mended slew
item, which was still in ``signoff/pending`` when the run started::

    FAIL  electrical   19 of 20 items passed, 101 s
          fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending
          row tmrx:electrical:slew/*/slow_1p08V_125C: remove the row
    PASS  slack        42 of 42 items passed, 103 s
    PASS  routing      6 of 6 items passed, 435 s
    PASS  lvs          24 of 24 items passed, 779 s
    PASS  drc          3 of 3 items passed, 1966 s

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow_1p08V_125C
     - +0.708
     - +0.219
   * - func
     - typ_1p20V_25C
     - +0.885
     - +0.133
   * - func
     - fast_1p32V_m40C
     - +1.004
     - +0.063
   * - shift
     - slow_1p08V_125C
     - +8.638
     - +0.219
   * - shift
     - typ_1p20V_25C
     - +12.873
     - +0.133
   * - shift
     - fast_1p32V_m40C
     - +15.094
     - +0.063

TNS is 0 in every mode and corner. The run read 44.2 mW on the workload, a
static drop of 0.39% on the worst rail, 54.4% utilization, 1,655 mm of signal
wire and no DRC marker. Its ``clock_skew_ns`` of 0.81 ns is the clock skew
report's figure, uncertainty and gating checks included; the arrivals at the
registers and SRAM clock pins of ``core_clk`` spread over 0.33 ns at slow
(``runs/skew_reports.rst``).

A second whole run on the same layout, GDS and netlist, after the pending
row was removed and with the recorded figures committed, ended with the
verdict the chip is signed off on::

    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        42 of 42 items passed, 114 s
    PASS  routing      6 of 6 items passed, 452 s
    PASS  lvs          24 of 24 items passed, 762 s
    PASS  drc          3 of 3 items passed, 1843 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 31 minutes. Its figures equal those above.

Not run: the release bars (``--release``).
