First placement of the full netlist
===================================

We ran the layout stages from floorplan to detailed placement on the first
synthesized netlist of the whole chip: 47,783 standard cells, 5,306 of them
flops, 47 clock gates and the six SRAMs, inside the 64-pad ring. The stages ran
at 6 threads in about 10 s, and a second run gave the same DEF byte for byte.
Timing is at slow_1p08V_125C in function mode, with 5% derates, 0.26 ns of
setup uncertainty and ideal clocks, since no tree is built yet.

Floorplan
---------

The netlist is about 50% larger than the planned 32,000 cells, so the outline
grew with it. Flops are counted at the area of their scan twin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cell area at scan size
     - 743,380 um2
   * - macro area
     - 306,313 um2
   * - core at 52% start utilization
     - 1,420.8 x 1,421.3 um
   * - die (core + 680 um)
     - 2,102 x 2,102 um
   * - die needed by the pads
     - 1,960 um, so the die is core-limited
   * - utilization after repair
     - 53% (765,361 um2 of cells and the macros)

Channel blockage
----------------

The first run (place_01) held the 80 um snapshot channel to 50% cell density
with a partial blockage. Global placement honoured it only as a density, but
legalization treated it as a hard blockage and pushed 453 cells by more than
50 um, up to 306 um, out of the channel. Among them were the snapshot read
registers and the buffers of their enable, which then crossed the channel
twice::

    u_core.u_snapshot.u_snap_bank1.read_data[22]$_DFFE_PP_/D   8.07   9.03   -0.96 (VIOLATED)
      5    0.188    1.180    0.973    1.760 ^ fanout6080/X (sg13g2_buf_1)

Slack was -0.15 ns after repair and -1.45 ns right after legalization. We took
the partial blockage out and kept only the 20 um halos, made by cutting the
rows around each macro. The channel now fills by itself, legalization moves no
cell more than 94 um, and the read registers stay beside the macro pins.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns, ideal)
     - largest legalization move (um)
   * - place_01, channel at 50%
     - -0.958
     - -12.065
     - -0.288
     - 306
   * - place_02, halos only
     - -0.154
     - -1.377
     - -0.315
     - 94

Worst paths of place_02
-----------------------

- The nine out_data and out_frame outputs miss by 0.15 ns against out_clk. The
  data path holds the output pad into 8 pF (4.13 ns), while out_clk, generated
  on its port, has no latency under ideal clocks. Behind the tree the out_clk
  edge at its port carries the same register and pad, so this check becomes
  the 1.2 ns skew budget. It is an effect of ideal clocks, not of the RTL.
- The worst core_clk path has +0.95 ns: SRAM read data into its register
  (6.74 ns of clock to output with the derate, then 0.41 ns). The register is
  loaded under read_pending, so a mux (a22oi and inverter, 0.21 ns) stands
  between the macro and the flop.
- The worst hold checks under ideal clocks are SRAM address pins at the fast
  corner, down to -0.32 ns. They are for hold repair after the clock tree.

Congestion and IR drop
----------------------

A trial global route (not kept) uses 12.5% of the routing resources, with the
tightest gcell at 79% of what detailed routing can fill and 14 overflowed edges
on Metal1. The picture with the estimated congestion shows no hot spot at the
channel mouths.

The grid script estimates 1.56% of drop for 150 mW of core power, most of it in
the core ring and the pads' own supply bus. The vectorless analysis of the
placed design, with 0.1 toggles a cycle on every net, reads 141 mW in the core
and a worst drop of 2.11% on VDD and 1.90% on VSS, fed at the block pins of the
supply pads. The sign-off drop with the workload's activity is not run yet.

Scan
----

Two chains of 2,653 flops each, 0% apart, with three lockup latches where they
change domain (adc_q_clk, host_clk and adc_i_clk lead the chains, core_clk
fills them). No chain ends on a synchronizer's first stage. The floorplan check
passes on this run and fails on tests/cases/floorplan_bad_settings.tcl with
two failures (signal layers up to TopMetal1, survivor banks in R0).

Early sign-off
--------------

The early run on the placed DEF ended SIGNOFF FAIL: lock and sdc pass, but
scan_out[0] and scan_out[1] have no set_output_delay in function mode, now that
the chains drive them, and the function-mode false path to scan_out matches no
path for the same reason. Both need the function-mode constraints, not the
layout. The run used a scratch copy of the project with a design.json from the
synthesis work area, since the repository has none yet.

Not checked
-----------

Clock tree, routing, DRC, LVS and the sign-off IR drop are not run. The out
port and SRAM hold figures rest on ideal clocks.
