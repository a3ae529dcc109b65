First synthesis: cells per unit and the equalizer size
======================================================

We synthesized the whole chip from the RTL of commit e08869f with ``make
synth``: one flat netlist on the slow_1p08V_125C library, the technology LEF
for the wire estimate, the function-mode constraints, registers kept with their
names and polarity, and each unit kept as a module during synthesis so that its
cells carry the unit's instance path. The netlist holds 43,320 standard cells
(4,826 of them flops and 1,227 buffers and ties), 604,255 um2 of standard cell
area, the six SRAMs and the 64 pads. A second run gave the same netlist byte for
byte.

Cells per unit
--------------

The plan's estimates assumed six equalizer taps. The first synthesis came to
6,720 cells over them and 11,320 over the planned 32,000. The last column is a
second synthesis at commit 739e5d1, after ``EQ_TAPS`` was set to 4 (see below)
and later RTL changes: 39,946 cells (4,685 flops, 1,128 buffers and
ties) and 565,043 um2.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - plan estimate
     - e08869f, 6 taps: cells (flops)
     - 739e5d1, 4 taps: cells (flops)
   * - I and Q lane
     - ``u_lane_i_rx``, ``u_lane_q_rx``
     - 1,800
     - 1,340 (400)
     - 1,328 (400)
   * - lane FIFO read side and pairing
     - ``u_lane_i_fifo``, ``u_lane_q_fifo``, ``u_iq_align``
     - 1,200
     - 3,477 (404)
     - 3,562 (438)
   * - AGC
     - ``u_agc``
     - 1,500
     - 1,403 (105)
     - 1,405 (105)
   * - limiter and discriminator
     - ``u_cordic``, ``u_discriminator``
     - 3,700
     - 1,223 (193)
     - 1,475 (209)
   * - post-detection FIR
     - ``u_pd_fir``
     - 9,000
     - 10,045 (774)
     - 10,020 (774)
   * - equalizer
     - ``u_equalizer``
     - 8,000
     - 12,493 (1,082)
     - 8,708 (866)
   * - bit synchronizer
     - ``u_bitsync``
     - 3,500
     - 6,579 (581)
     - 6,546 (581)
   * - trellis detector
     - ``u_trellis``
     - 3,000
     - 3,387 (596)
     - 3,416 (596)
   * - snapshot
     - ``u_snapshot``
     - 800
     - 320 (79)
     - 321 (79)
   * - host receiver
     - ``u_host_rx``
     - 800
     - 310 (94)
     - 425 (118)
   * - registers
     - ``u_regs``
     - 1,500
     - 2,140 (457)
     - 2,145 (458)
   * - output framer and port
     - ``u_out_framer``, ``u_out_port``
     - 1,500
     - 387 (55)
     - 376 (55)
   * - reset synchronizers and glue outside the units
     - 
     - 300
     - 216 (6)
     - 219 (6)
   * - total
     - 
     - 36,600
     - 43,320 (4,826)
     - 39,946 (4,685)

Equalizer taps
--------------

``EQ_TAPS`` is a parameter of ``tmrx_core``, so we swept it by synthesizing the
core alone with the parameter set and the same script. At six taps the core
alone came to 43,306 cells, within 14 of the chip's count without its pads.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - equalizer cells
     - core cells
     - over 32,000
   * - 4
     - 8,407
     - 39,255
     - 7,255
   * - 5
     - 10,276
     - 41,395
     - 9,395
   * - 6
     - 12,144
     - 43,306
     - 11,306
   * - 7
     - 13,857
     - 44,915
     - 12,915
   * - 10
     - 19,286
     - 50,095
     - 18,095

A tap costs 1,600 to 2,100 cells, 1,800 on average over the range, against the
planned 1,200. Four taps, the low end of the range, comes nearest to 32,000 and
still lies 23% above it. The plan's rule then applies: ``EQ_TAPS`` goes to 4 and
the planned size is corrected to the count of that synthesis, with no unit cut
or padded. The outline is sized from the cell area of the netlist that the
layout reads, so it follows whichever value is set.

Timing at synthesis
-------------------

The figures below are for the netlist of 739e5d1. The synthesis estimate
(wires from the LEF, an estimated clock tree and port buffers) meets
``core_clk`` with 0.06 ns to spare, on a path from an equalizer tap to its
product register. At e08869f it had 0.18 ns, on the lane inputs.

We also timed the netlist in OpenSTA at slow_1p08V_125C in function mode, with
ideal clocks, the 5% derates and no wire parasitics, and recovery and removal
left out since the reset nets are not buffered yet. No unit misses setup. The
only setup misses are the ``out_data`` and ``out_frame`` ports (-0.25 ns, TNS
-2.24 ns), because an ideal ``out_clk`` lacks the latency of its register and
pad. The hold misses are all at SRAM inputs, which the layout repairs.

.. list-table::
   :header-rows: 1

   * - unit
     - worst setup slack (ns)
     - worst hold slack (ns)
     - hold misses
   * - ``u_lane_i_rx``, ``u_lane_q_rx``
     - 0.41
     - 0.23
     - 0
   * - ``u_snapshot`` (SRAM read register)
     - 1.53
     - -0.48
     - 83
   * - ``u_equalizer`` (SRAM read register)
     - 1.67
     - -0.44
     - 50
   * - ``u_bitsync``
     - 1.82
     - 0.23
     - 0
   * - ``u_iq_align``
     - 1.91
     - 0.24
     - 0
   * - ``u_pd_fir``
     - 1.94
     - 0.23
     - 0
   * - ``u_cordic``
     - 2.13
     - 0.23
     - 0
   * - ``u_agc``
     - 2.49
     - 0.24
     - 0
   * - ``u_trellis``
     - 2.88
     - -0.43
     - 48
   * - every other unit
     - 3.61 or more
     - 0.23 or more
     - 0

Synthesis's own path report, which loads every wire by its fanout and buffers
nothing, is the pessimistic side of the same netlist. There seven units miss:

::

   u_cordic      x3[11]                       -1.68 ns  from y1[10]
   u_equalizer   g_tap[0].gradient[24]        -1.63 ns  from gradient_valid
   u_bitsync     coef3[14]                    -1.57 ns  from branch3_sum[3]
   u_iq_align    sum_square[31]               -1.48 ns  from power_square[0]
   u_pd_fir      g_pair[5].pair_product[24]   -1.42 ns  from u_regs coefficient flops
   u_agc         step[3]                      -0.81 ns  from u_regs agc_target[2]
   u_trellis     path_floor[4]                -0.07 ns  from path_metric[1][1]

Each is one multiply or add stage, several behind a register with a high
fanout. The placed timing decides which of them must be split in the RTL.

Equivalence
-----------

Both netlists were proved equal to their RTL with ``scan_en`` held at 0, in
about 30 s and 17 s. A copy of the first with one NOR gate turned into an OR gate
was found not equal. The
reference holds unknown values where ``tmrx_equalizer`` reads ``tap_flat`` and
``gradient_flat`` at ``update_tap`` beyond the last tap, so the proof lets such
values take any value.

Left open
---------

- The synthesis self-check proved every step but 8 of 308 rewrites of shared
  arithmetic, which it only simulated. The equivalence proof above covers them.
- ``tmrx_regs`` reads 14 signals inside a function without passing them as
  arguments, which the netlist follows at once and an event-driven simulation
  does not.
- The bypass of ``tmrx_reset_sync`` was built from gates with a term that keeps
  it free of glitches, so ``rst_n`` reaches 2,284 flop resets of the e08869f netlist in function mode
  and the sign-off crossing check fails them. In a copy of the RTL whose bypass
  is a kit multiplexer (``sg13g2_mux2_1``), the test-mode case analysis cut that
  path, the reset entry passed, and the netlist grew by 237 cells. The RTL took
  that multiplexer in commit 9800252.
- The sweep ran on the core alone, not on the chip with its pads.
- The static timing above has no wires and no clock tree. Placed and routed
  timing is in the layout's records.

Release 1.3
-----------

Release 1.3 changes the equalizer alone. The table compares the synthesized
netlist of release 1.2 (``0abc862``, rebuilt from a clean checkout of that
commit) with release 1.3's (``035ab72``, ``make synth``), and gives the
equalizer of a first release 1.3 trial with six taps two samples apart
(``e52f3ad``), which the channel model later showed to gain nothing over four
(specification, *Equalizer*).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - 1.2, 4 taps one sample apart: cells (flops)
     - 1.3, 4 taps two samples apart
     - trial, 6 taps two samples apart
   * - lanes
     - ``u_lane_i_rx``, ``u_lane_q_rx``
     - 1,327 (400)
     - 1,322 (400)
     - 
   * - lane FIFO read side and pairing
     - ``u_lane_i_fifo``, ``u_lane_q_fifo``, ``u_iq_align``
     - 4,610 (534)
     - 4,611 (534)
     - 
   * - AGC
     - ``u_agc``
     - 1,407 (105)
     - 1,386 (105)
     - 
   * - limiter and discriminator
     - ``u_cordic``, ``u_discriminator``
     - 1,485 (209)
     - 1,492 (209)
     - 
   * - post-detection FIR
     - ``u_pd_fir``
     - 10,037 (774)
     - 9,981 (774)
     - 
   * - equalizer
     - ``u_equalizer``
     - 8,852 (871)
     - 8,893 (919)
     - 12,866 (1,167)
   * - bit synchronizer
     - ``u_bitsync``
     - 6,528 (575)
     - 6,497 (575)
     - 
   * - trellis detector
     - ``u_trellis``
     - 3,410 (596)
     - 3,408 (596)
     - 
   * - snapshot
     - ``u_snapshot``
     - 388 (143)
     - 386 (143)
     - 
   * - host receiver
     - ``u_host_rx``
     - 422 (118)
     - 421 (118)
     - 
   * - registers
     - ``u_regs``
     - 2,177 (458)
     - 2,147 (458)
     - 
   * - output framer and port
     - ``u_out_framer``, ``u_out_port``
     - 384 (55)
     - 372 (55)
     - 
   * - outside the units
     - 
     - 345 (6)
     - 362 (6)
     - 
   * - total
     - 
     - 41,372 (4,844)
     - 41,278 (4,892)
     - 45,443 (5,140)

The equalizer of release 1.3 has 41 cells and 48 flops more than release
1.2's: the 48 flops are the longer line of 27 samples. The six-tap trial cost 4,014
cells more, about 2,000 a tap. The planned size stays as corrected at the
first synthesis: about 41,000 cells with ``EQ_TAPS`` = 4. The floorplan's
region report gives the right-hand column (equalizer, trellis and framer)
182,594 um2 of cells in 347,095 um2 free of macros, a density of 0.53
against 0.52 in release 1.2 and 0.66 with six taps.
