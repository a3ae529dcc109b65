Scan shift through both chains
==============================

The scan shift simulation (target ``scan-shift`` of tools/sim.mk, which runs
scripts/scan_shift.py) takes the placed netlist that the detailed placement
stage writes, and the chain order that the stitch stage writes beside it. Every clock pin gets the same
25 MHz clock, with ``test_mode`` and ``scan_en`` high and ``rst_n`` held
inactive. Cells are simulated without delay from models made of the kit's
typical Liberty, with models of our own for the clock gate, the lockup latch
and the pads. Flops start from random values. Each chain shifts a pattern of
2,909 bits (64 alternating, 64 in pairs, then random), longer than the chain,
and scan_out must return it after exactly the chain's flop count, inverted
where the chain has an odd count of Q_N links. A lockup latch adds no cycle.

We ran it on the placed netlist with 5,306 scan flops and 3 lockup latches.

.. list-table::
   :header-rows: 1

   * - chain
     - elements
     - flops
     - lockup latches
     - Q_N links
     - shift depth found
     - result
   * - 0
     - 2,654
     - 2,653
     - 1 (host_clk to core_clk)
     - 3
     - 2,653, inverted
     - pass
   * - 1
     - 2,655
     - 2,653
     - 2 (adc_i_clk to adc_q_clk, adc_q_clk to core_clk)
     - 13
     - 2,653, inverted
     - pass

::

    scan: netlist build/layout/detail_place.v: 5306 scan flops, 3 latches
    SCAN chain 0: 2909 bits returned after 2653 cycles, inverted, as the chain file gives
    SCAN chain 1: 2909 bits returned after 2653 cycles, inverted, as the chain file gives
    SCAN PASS
    scan shift: PASS (55 s)

Nearly all of the 55 s is the build of the simulation. The run itself takes
well under a second, because the constant ``test_mode`` and ``scan_en`` leave
only the chains to evaluate.

Failing inputs
--------------

Target ``scan-shift-bad`` takes the faults in tests/cases/scan_shift_faults.txt
and makes each bad input from the good files at run time. Every one failed in
the simulation:

.. list-table::
   :header-rows: 1

   * - fault
     - what the simulation reported
   * - chain file with flop 1,200 of chain 1 left out
     - chain 1 wrong after 2,652 cycles, the pattern returns after 2,653
   * - chain file with entry 700 of chain 1 marked Q_N instead of Q
     - chain 1 wrong in every bit, the pattern returns inverted
   * - netlist with the scan input of flop 1,200 of chain 0 tied low
     - chain 0 wrong, the pattern returns after no depth

Not checked
-----------

- Timing of the shift. The cells have no delay and all clocks are in phase,
  so hold between domains, the lockup latches' own timing and the skew of the
  trees in shift mode are left to the sign-off timing in the shift mode.
- Capture. Only shifting is simulated, with ``scan_en`` high throughout.
- The netlist after clock tree synthesis and routing. The run has to be
  repeated on each later layout.
