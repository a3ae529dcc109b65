Constraints against the routed chip
===================================

We ran the sign-off timing, constraint and netlist checks (sdc, constrained,
exceptions, slack, electrical, clocks, crossings, structure) on routed layouts
of the whole chip, in both modes at the three corners, and the early run on the
synthesized netlist and on the placed DEF. Three runs changed the constraints or
the sign-off configuration.

Scan outputs in function mode
-----------------------------

The first function-mode file gave the scan outputs a false path and no output
delay, since they carry nothing in that mode. Before the chains are stitched
the netlist ties them low, so the exception matched no path. After stitching
the constrained check failed instead::

   fail output_delay/func: 2 outputs have no set_output_delay: scan_out[0], scan_out[1]

The scan outputs now have an output delay of 0 ns on ``core_clk`` in function
mode, so they only have to settle within one core cycle, and no exception. The
sign-off configuration gives them a port entry with that window, since the
specification sets no budget for them in function mode. The early run is now
partial with nothing failing on both the synthesized netlist and the placed
DEF. On the routed chip the scan outputs keep 1.70 ns of setup slack at slow.

Functional inputs of scan flops in shift
----------------------------------------

In shift all four clock pins are timed in phase, so paths between domains are
timed as synchronous. Those that end on the D pin of a synchronizer's first
stage failed hold, because the lane and host trees arrive earlier than the core
tree::

   fail hold/shift/slow_1p08V_125C: -0.73381 ns, u_core.u_lane_i_rx.u_soft_reset.done to
        u_core.u_regs.u_lane_i_done_sync.stage1/D; 159 of 10841 endpoints miss

Shift samples the scan data pin of every scan flop and never its D pin. A false
path on all D pins then broke two other rules: a crossing between the shift
clocks lost its bound, and the lane and host data ports lost their hold checks.
The shift file now drops only the hold check, and only on paths from another
domain into a scan flop's D pin, which is one exception for each clock pair that
crosses. Setup stays as the bound. The exceptions are made only where scan
flops exist, so the synthesized netlist gets none.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - hold/shift at slow
     - -0.734 ns, 159 endpoints
     - +0.268 ns
   * - hold/shift at fast
     - -0.358 ns, 251 endpoints
     - +0.066 ns
   * - constrained, port_hold
     - 25 ports without hold (with a full false path)
     - pass

Routed chip
-----------

On the layout routed at 18:25 from the netlist of four equalizer taps, every
timing item passes in both modes at all three corners:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ns)
     - hold slack (ns)
   * - func, slow_1p08V_125C
     - 0.698
     - 0.268
   * - func, typ_1p20V_25C
     - 0.875
     - 0.134
   * - func, fast_1p32V_m40C
     - 0.996
     - 0.066
   * - shift, each corner
     - 9.05 or more
     - the same as func

The worst setup path is the lane input into its capture flop, and the output
port keeps 3.91 ns of hold at slow with its hold multicycle. The only failing
item was the reset crossing::

   fail reset/rst_n: rst_n to u_core.u_agc.agc_gain[0]: stage 1 of 2 (u_core.u_agc.agc_gain[0])
        must feed one flip-flop of its own clock and nothing else ... and 2110 more

The reset synchronizer's test-mode bypass was built from gates whose
glitch-free term passes ``rst_n`` on to every flop in function mode. In a copy
of the RTL with ``sg13g2_mux2_1`` as the bypass, the case analysis cut that path
and the entry passed. The RTL then took that multiplexer (commit 9800252), and
on a netlist synthesized from it the reset entry passes. The routed layout
passes it once it is rebuilt from that netlist, which was not run here.

These runs used a copy of the configuration under another name, so that they
did not overwrite the project's sign-off folder. The first routed layout that we
judged also had a buffer and a net of one name, which the checks that read the
final netlist refused, and we renamed the buffer in a copy of its DEF. The
layout of 18:25 no longer has that clash. Bench, layout, DRC and LVS checks were
not run here.
