Scan chain off the port registers
=================================

In place_02 the chains were stitched from Q of every flop, so the out_clk
register fed the scan data pin of an equalizer tap flop about 500 um away,
beside its pad. The plan keeps that register's output for its pad alone, and
the 1.2 ns skew budget at the output pins rests on equal loads for out_clk and
the nine launch registers. The six agc_gain registers had the same kind of
load.

We now give every register that drives an output pad, through buffers and
inverters, a scan twin with Q_N (sg13g2_sdfrbp_1 or _2), and the chain leaves
it from Q_N. Sixteen registers are affected. The chain inverts at each of them,
and the chain file marks them with Q_N in its last column for the shift
simulation. The floorplan check now fails if a scan data pin loads a pin that
drives a pad.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns, ideal)
     - overflowed edges
     - IR drop VDD, VSS
   * - place_02
     - -0.154
     - -1.377
     - -0.315
     - 14
     - 2.11%, 1.90%
   * - place_03
     - -0.155
     - -1.386
     - -0.237
     - 17
     - 1.59%, 1.44%

Timing did not move; the worst paths are still the out port against an ideal
out_clk, as in place_01.rst. The IR figures are vectorless and moved with the
placement of the high-activity arithmetic (196 mW in all, pads included,
against 205 mW before). The picture in the documentation is of this run.

The loads on the pads that remain are the RTL's and synthesis's: out_clk
leaves its register with the toggle inverter on the same net, while each
out_data bit and out_frame leave through an inverter (sg13g2_inv_8 after
repair) between register and pad. The clock tree stage has to match those
paths.

Core ring
---------

place_04 repeats place_03 with the core ring at 6 um and its two nets 5 um
apart, since TopMetal2 wires over 5 um wide need 5 um beside each other over
50 um (place_01 to place_03 had 7 um at 2 um, which breaks that rule), and
with the grid sized for 80 mW. Placement and timing are unchanged. The grid
stage estimates 0.85% of drop, counting the pads' own supply bus beside the
ring (0.61 ohm/mm for both, against 3.5 ohm/mm for a 6 um TopMetal1 ring
alone). The vectorless analysis reads 1.62% on VDD and 1.46% on VSS.

Sign-off layout checks
----------------------

On the place_04 DEF, copied as the final DEF into a scratch copy of the
project, signoff's placement (3 of 3), grid (11 of 11) and macros (15 of 15)
checks pass: every cell placed and legal, every supply pin on its net and
every SRAM supply pin reaching the grid, the macros on the manufacturing grid
and clear of each other. The early run on the same DEF ends SIGNOFF FAIL on
the constraints alone, as in place_01.rst: scan_out[0] and scan_out[1] have no
function-mode output delay now that the chains drive them.
