Clock trees and routing
=======================

We took the chip from detailed placement to a routed, patched and filled
layout in five runs. Each run repeats exactly at 8 threads. The first run used
the 47,783-cell netlist of the placement records, the later ones the
40,016 to 40,244-cell netlists that synthesis gave after the RTL changes of
the day. Stage timing below comes from the flow's own session at slow and fast
with the function-mode constraints, the test controls left free and the
constraints' 5% derates. The skews come from ``make layout-clocks``, one
corner a session, on nominal delays.

Out port cluster
----------------

In place_04 the out data left their registers through an inverter that
synthesis put there and a second one that repair added (``sg13g2_inv_4`` and
``sg13g2_inv_8``), while ``out_clk`` left its register directly. The registers
were also of two types (``sg13g2_sdfrbp_1`` for data, ``sg13g2_dfrbpq_1``
before the swap for ``out_clk``), and the ``out_clk`` register sat 300 um in
from its pad.

The floorplan stage now gives all ten registers ``sg13g2_sdfrbp_2`` and fixes
each at the core edge beside its pad, and global placement marks them and
their pad nets as not to be touched once the chains are stitched. The clock
tree stage builds one ``sg13g2_buf_8`` parent and two ``sg13g2_buf_4`` leaves
of five registers each, and keeps the tree builder off those three nets. The
lane capture flops are fixed beside their pads in the same way.

Lane bias
---------

The lane clock reaches its capture flops 0.5 to 0.9 ns after the data at
slow, so the data need delay cells, and the pad's own 0.75 ns between rising
and falling data leaves about 0.08 ns of margin on each side of a centred
bias. The clock tree stage chooses one or two cells per bit on placement
estimates. Routing moved the centre by 0.05 to 0.13 ns, which put
``adc_i_data[9]`` at +0.560 ns. The ECO stage now chooses the cells again on
extracted wires. Its first version legalized the new cells with the fill cells
still in place, and two cells per lane went up to 620 um away::

    adc_i_data[5]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[5]$_DFF_P_  +0.109  +0.848
    u_pad_adc_i_data5 flop 1136.64 1685.88 | sg13g2_buf_2 340.32 1580.04 | sg13g2_buf_2 1136.64 1682.1

The ECO stage now takes the fill cells out first, and both stages stop if a
delay cell lies more than 20 um from its flop.

.. list-table::
   :header-rows: 1

   * - run
     - worst lane skew, slow (ns)
     - worst lane skew, fast (ns)
     - out port skew, slow and fast (ns)
   * - cts_01, placement estimates
     - 0.464
     - 0.376
     - 0.306, 0.363
   * - route_01, routed, bias from the tree stage
     - 0.560 (FAIL)
     - 0.415
     - 0.294, 0.354
   * - route_01, bias chosen again, fill cells in place
     - 0.848 (FAIL)
     - 0.544 (FAIL)
     - 0.294, 0.354
   * - route_02
     - 0.443
     - 0.375
     - 0.294, 0.354
   * - route_03
     - 0.458
     - 0.387
     - 0.294, 0.354
   * - route_04
     - 0.444
     - 0.379
     - 0.293, 0.354

Routing
-------

Global routing ends with no overflow after three extra rounds (85% in the
tightest gcell of route_04), and the detailed router closes in its first pass with no
violation. One to four nets keep a loop of Metal1 that the router could not
open; a loop is neither an open nor a short, so the stages list it and go on.

The first sign-off run on route_01 stopped in its netlist reader, because the
out port leaves were named like their nets (``out_port_clock_lower``). They
are now ``out_port_leaf_lower`` and ``out_port_leaf_upper``, and the audit
fails on a net named like an instance. The second run (route_02) could not
start the router's checker::

    [ERROR DRT-0302] Unsupported multiple pins on bterm adc_i_clk

Each signal port had one pin on its pad pin and one on its bond pad. It now
keeps the one on the bond pad. With that, the open router's checker finds 11
markers in the ECO's DEF that the layout tool's checker does not: notches
between a pin and the via landing of its own net, and two Metal2 slivers. The
patch stage covers each with a rectangle of the net's own metal, and the
final DEF reads clean::

    route check: 11 markers in build/layout/eco.def
    patch: 11 patches, 0 markers left
    route check: 0 markers in build/layout/final.def

Fill
----

The kit's fill script ran for over 8 minutes in its Activ step and had grown
to 13 GB when we stopped it; it also puts device fill over cells, which the
sign-off does not allow. The own fill in ``scripts/fill_gds.py`` works in
300 um tiles on 8 processes in about 5 minutes. The sign-off run on route_02
found its boxes off the 5 nm grid, 107 pairs of metal fill under 0.42 um where
free polygons met at a corner, and 6 top metal fill boxes within 3 um of a
bevelled pad corner. Boxes are now snapped to the grid, checked against the
earlier ones, and kept 3.1 um from top metal. The density rules already
passed on route_02. Activ (35.2% of the die against 35%) and GatPoly (15.9%
against 15%) have little margin, since device fill may not lie over a cell.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - hold WNS (ns)
     - router markers
     - fill faults at sign-off
   * - route_01
     - +0.53
     - +0.07
     - not checked
     - not checked
   * - route_02
     - +0.66
     - +0.09
     - checker could not start
     - 40,517 (off grid, spacing)
   * - route_03
     - +0.64
     - +0.05
     - 0 after 11 patches
     - 0
   * - route_04
     - +0.68
     - +0.07
     - 0 after 12 patches
     - see signoff_01.rst

Checks on bad inputs
--------------------

Each of the layout's own checks was run once on an input made to break it,
and failed on it:

- ``make layout-audit-bad`` (a survivor bank moved 30 um, a flop's VSS pin
  cut off, a net named like the bank, and constraints with an unknown port and
  ``out_frame`` without an output delay)::

      FAIL u_core.u_trellis.u_surv_bank0.u_macro at x 1104.72, not 1135.04 as in its bottom row
      FAIL supply pin u_core.u_agc.agc_gain\[0\]$_DFFE_PN0P_/VSS (GROUND) is on no net
      FAIL net u_core.u_trellis.u_surv_bank0.u_macro has the name of an instance
      FAIL check_placement: DPL-0033
      FAIL tests/cases/audit_bad_constraints.sdc: matches nothing: get_ports adc_i_strobe
      FAIL tests/cases/audit_bad_constraints.sdc: unconstrained endpoint out_frame

- ``make layout-clocks-bad`` (delay cells in front of clock pins, a lane
  capture flop and an out port pad)::

      core_clk   slow_1p08V_125C    4237     1.581     4.131     2.549   3.5 0.6  FAIL
      adc_i_clk  slow_1p08V_125C     200     0.937     1.558     0.621   3.5 0.5  FAIL
      adc_q_clk        worst |skew| 1.006 ns at the capture flops, limit 0.5 ns: FAIL
      out_clk          worst |skew| 1.360 ns at the pins against out_clk rising at 6.311 ns, limit 1.2 ns: FAIL

- the utilization report on ``tests/cases/floorplan_bad_report.txt``::

      FAIL start utilization 0.610, not within 0.01 of 0.52

- the route check with ``CHECK_STRICT=1`` on the ECO's DEF, before the
  patches: ``route check: 11 markers in build/layout/eco.def``, exit 1.
- the floorplan check on route_03, whose host chain ended on a synchronizer's
  first stage ahead of a lockup latch::

      FAIL chain 0: lockup scan_lockup_0 follows a synchronizer's first stage, u_core.u_host_rx.u_soft_reset.u_domain_rst_sync.stage1$_DFF_PN0_

Not checked here: crosstalk, the stricter antenna deck for hardened blocks
(the SRAM LEFs carry antenna data), and the density with the extra margin
that a later netlist may need.
