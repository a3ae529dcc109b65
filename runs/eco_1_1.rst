Functional ECO of the pairing unit on release 1.0
=================================================

We replaced the pairing unit (``u_core.u_iq_align``) on release 1.0's
routed database three times: with a resynthesis of the 1.0 unit (the
stand-in that ``eco/rtl`` held until commit ``86ce297``), with the release
1.1 unit of that commit, and with the release 1.1 unit that checks its lock
(commit ``5bf9992``). Every run started from ``build/layout/final.odb`` of
the 1.0 flow, read only, with ``LAYOUT_THREADS=8``::

    make eco-gds -o build/layout/final.odb -o build/synth/tmrx_chip.v
    make eco-equivalence eco-scan-shift -o build/layout/final.odb -o build/synth/tmrx_chip.v
    make eco-except eco-bad
    signoff run signoff/tmrx_eco.toml -j 4 --out build/eco/signoff_lock \
        --only frozen,placement,routing,slack,clocks,electrical,equiv,structure,crossings
    make layout-clocks LAYOUT_DIR=build/eco/layout LAYOUT_NETLIST=build/eco/synth/tmrx_chip.v \
        REPORT_STAGE=final -o build/eco/layout/final.odb

The ``-o`` options keep make from rebuilding the 1.0 flow in
``build/layout``, which other runs use. The stand-in and the first release
1.1 run checked only frozen, placement, routing, slack, clocks and
electrical. The lock-check run used the ECO files of commit ``a9da8f2``.

What the stages did
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - stand-in
     - release 1.1 unit
     - lock-check unit
   * - unit in the ECO chip's netlist
     - 3,079 cells, 384 flops
     - 3,814 cells, 455 flops
     - 4,034 cells, 459 flops
   * - old unit removed, of it rebuilt by 1.0's repairs
     - 2,979, 21
     - 2,979, 21
     - 2,979, 21
   * - 1.0 repair and tree cells removed that served only the old unit
     - 121
     - 140
     - 140
   * - registers and clock gates kept in their old place
     - 390
     - 353
     - 353
   * - ECO buffers and inverters on nets that 1.0 hung inside the unit
     - 13
     - 14, and one input inverter
     - 16, and one input inverter
   * - loads hung by place, new leaves (clock, other)
     - 7, none
     - 417, 11 and 7
     - 451, 14 and 8
   * - flops stitched into the 15 old slots, without an old namesake
     - 384, 0
     - 455, 108
     - 459, 112
   * - chains, elements and balance
     - 2,376 and 2,376, 0%
     - 2,376 and 2,447, 2.90%
     - 2,376 and 2,451, 3.06%
   * - repair: added, removed, ECO cells resized, other cells resized
     - 80, 55, 57, 0
     - 276, 110, 88, 0
     - 181, 88, 91, 0
   * - nets routed again, violations
     - 3,458, 0
     - 4,375, 0
     - 4,496, 0
   * - markers of the open router's checker, closed by the patch stage
     - 1
     - 0
     - 2 (Metal2 minimum width)

The unit's six old clock gates keep their names, so each new gate drives its
old gate's tree and its flops take the old leaves. The release 1.1 unit has
a seventh gate (``u_smooth_gate``). No cell outside the ECO was resized,
buffered or moved: every other cell is held and locked while the repairs
run.

The lock-check unit changes four status outputs that the registers read
into ``u_out_framer.payload[17..20]``. No net of release 1.0 carries their
new function, and synthesis renamed the register cells that read them, so
neither the function nor the pin names find the 1.0 nets. The netlist
stage now simulates the fanout of each such output outside the unit, with a
probe word and its inverse, and names the registers, blocks and pads it
reaches and in which polarity. The 1.0 nets left without a driver are
matched the same way: ``_1085_`` and ``_1371_`` take buffers, and
``_1369_`` and ``_1370_`` inverters, because the 1.0 repairs had hung the
register loads on inverted copies.

Clock tree
----------

With the 86ce297 unit, the clock stage had hung 21 new registers (the
``settle``, ``credit``, ``level``, ``count`` and ``held`` flops) on the
leaves of 1.0's clock gates, which arrive a gate's own tree earlier than the
register leaves, and it had hung the new gate on the nearest leaf, a gate
leaf at 1.45 ns, so that its 22 registers came 0.26 ns late. The clock
report read::

    core_clk   slow_1p08V_125C    4308     1.041     1.988     0.946      0.987     2.087     1.100   3.5 0.6  FAIL
        earliest u_core.u_iq_align.settle[0]$_DFFE_PN0P_/CLK
        latest   u_core.u_iq_align.smooth_q[9]$_DFF_P_/CLK

Now a register takes only leaves without clock gates, and a new gate takes
the leaf of its tree whose arrival, timed on placement estimates, puts its
registers nearest the mean of the tree's registers (within 0.02 ns of the
best, the nearest). With the lock-check unit the stage logs::

    eco clock: new gate u_core.u_iq_align.u_smooth_gate.u_cell, 6 leaves with room, its registers 0.672 ns behind the leaf, predicted 0.045 ns off the mean on clknet_leaf_10__0732_
    eco clock: 451 loads hung by place, 0 of them on clock gates' leaves, 22 new leaves (...)

Clock and skew reports on the final database with extraction, figures with
OCV, in ns:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - 1.0
     - 1.1 unit, old clock stage
     - 1.1 unit, new clock stage
     - lock-check unit
   * - core_clk skew, slow (0.6)
     - 0.480
     - 1.100, FAIL
     - 0.502
     - 0.509
   * - core_clk skew, fast (0.6)
     - 0.220
     - 0.482
     - 0.220
     - 0.223
   * - core_clk insertion, slow / fast (3.5)
     - 1.87 / 0.89
     - 2.087 / 0.965
     - 1.887 / 0.886
     - 1.897 / 0.889
   * - lane I data-to-clock skew, slow / fast (0.5)
     - 0.317 / 0.283
     - 0.318 / 0.284
     - 0.317 / 0.283
     - 0.318 / 0.284
   * - lane Q data-to-clock skew, slow / fast (0.5)
     - 0.319 / 0.276
     - 0.317 / 0.275
     - 0.316 / 0.275
     - 0.315 / 0.275
   * - output skew at the pins, slow / fast (1.2)
     - 0.771 / 0.548
     - 0.771 / 0.548
     - 0.771 / 0.548
     - 0.771 / 0.548
   * - lane clock insertion, skew, slow (3.5, 0.5)
     - I 1.06, 0.148; Q 1.07, 0.146
     - I 1.060, 0.148; Q 1.076, 0.149
     - I 1.060, 0.148; Q 1.077, 0.149
     - I 1.060, 0.148; Q 1.079, 0.151

The latest core_clk pin with the lock-check unit is
``u_core.u_iq_align.i_delay5[9]`` at 1.897 ns, and the earliest the
``u_trellis.u_surv_bank0`` macro at 1.388 ns. The sign-off's core_clk skew
to the port registers in shift mode fell from 0.698 to 0.069 ns (limit 1.2).

Results
-------

Frozen check of the sign-off against 1.0's final DEF (ports, pins, pin
order, outline, placement and clock tree passed with every change on the
``except`` list):

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in
     - release 1.1 unit
     - lock-check unit
   * - cells added
     - 169
     - 1,792
     - 2,129
   * - cells removed
     - 152
     - 898
     - 1,082
   * - cells resized
     - 31
     - 1,691
     - 1,532
   * - cells moved
     - 2,535
     - 1,868
     - 1,684
   * - nets rerouted
     - 3,623
     - 4,640
     - 4,762

The sign-off counts a unit cell that keeps a name of the old unit as
resized or moved. The lock-check unit removes the same 161 cells of 1.0 as
the release 1.1 unit, so the ``except`` list stands; ``make eco-except``
compares it with ``eco_removed.txt`` and the final DEF's new clock leaves
(161 removed, 14 leaves: pass).

Slack per mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup stand-in
     - setup 1.1 unit
     - setup lock-check
     - hold 1.0
     - hold stand-in
     - hold 1.1 unit
     - hold lock-check
   * - func, slow
     - 0.835
     - 0.838
     - 0.129
     - 0.379
     - 0.272
     - 0.274
     - 0.244
     - 0.268
   * - func, typ
     - 0.973
     - 0.973
     - 0.973
     - 0.973
     - 0.147
     - 0.148
     - 0.132
     - 0.145
   * - func, fast
     - 1.067
     - 1.067
     - 1.067
     - 1.067
     - 0.066
     - 0.067
     - 0.058
     - 0.065
   * - shift, slow
     - 8.582
     - 8.582
     - 8.582
     - 8.578
     - 0.272
     - 0.274
     - 0.244
     - 0.268
   * - shift, typ
     - 12.843
     - 12.843
     - 12.842
     - 12.841
     - 0.147
     - 0.148
     - 0.132
     - 0.145
   * - shift, fast
     - 15.078
     - 15.078
     - 15.078
     - 15.077
     - 0.066
     - 0.067
     - 0.058
     - 0.065

The worst setup path at slow still runs from
``u_core.u_lane_i_fifo.read_pointer[3]`` into the new unit's
``smooth_i[9]``, now at +0.379 ns. The nine checks frozen, placement,
routing, slack, clocks, electrical, equiv, structure and crossings passed
on the lock-check unit (``SIGNOFF PARTIAL``, 9 passed).

The ECO's final netlist was proved equivalent to the ECO chip's
synthesized netlist in all three runs (scan_en held at 0, scan outputs tied
low), and that netlist to the RTL. Scan shift through both chains of the
final netlist passed: 2,705 bits on each chain with the lock-check unit.
The open router's checker finds no marker in the final DEF, and the pinout
of the final DEF equals ``doc/pinout.rst``. The fill met every layer's band
(GatPoly 16.1% against its target of 16.0).

Run times with the lock-check unit: ``make eco-gds`` 5 min 31 s with the
synthesis and the fill, the equivalence 45 s, the scan shift 45 s, the
partial sign-off 5 min 39 s, the clock and skew reports 14 s, ``eco-bad``
9 s.

Bad inputs
----------

``make eco-bad`` feeds the stages spoiled records of the good run in
``build/eco_bad``, and each stage failed and named the fault::

    eco netlist: no net of the start database carries _0090_, which the new unit reads
    eco clock: u_core.u_iq_align.best_d\[0\]$_DFFE_PN0P_ is clocked from unclocked, and the slots hold core_clk flops
    scan: chain 1 goes on to 0 elements from u_core.u_iq_align.best_offset\[1\]_eco1:

``make eco-except-bad`` drops ``remap12408`` from a copy of the sign-off
configuration, and the except check failed naming it.

What failed on the way
----------------------

- The stand-in's first netlist was not equivalent (21 differing points at
  the snapshot memory and the AGC). The 1.0 repairs had moved loads outside
  the unit onto nets inside it that carry a boundary signal or its inverse.
  Boundary nets are now matched by their function, simulated on 256 random
  patterns from the registers, gates, blocks and pads, whose names the
  netlist and the database share.
- The first stand-in run let the repairs move seven 1.0 buffers by up to
  1.4 um. Other cells are now locked during the repairs.
- With the release 1.1 unit, synthesis changed every other unit too (the
  AGC from 1,394 to 1,408 cells, the post-detection filter from 9,963 to
  10,058), so cell names outside the unit no longer name the same cells as
  in 1.0. The first run stopped on an open pin of ``u_core.u_regs``; the
  next fed 51 snapshot and AGC points the wrong pair bit until nets were
  matched by the ECO chip's function first.
- A net and a cell of the same name (``eco_input_1``) stopped the scan
  shift build and the sign-off's netlist reader.
- The first lock-check run stopped in the netlist stage: four 1.0 nets
  carried functions that no boundary net carries. A first match by the
  function of each outside load tied two outputs on one mostly-ones word of
  the register read multiplexer; the match by the registers reached holds.
- ``make eco-equivalence`` rebuilt ``build/layout`` from the ECO chip's
  netlist: its make took the ECO synthesis folder, which made the ECO
  netlist the layout flow's, and make passes no ``-o`` to a make below it.
  The 1.0 flow was run again at once from its own netlist; its final DEF
  equals, cell for cell and net for net, the start DEF that the sign-off
  had copied before. The target now keeps the layout netlist and takes
  every netlist and database as it stands. For about seven minutes
  ``build/layout`` held the wrong chip.

Not checked, and open
---------------------

- The whole sign-off was not run on the ECO chip: DRC, LVS, antenna, IR,
  power, the function and netlist checks are open. ``make eco-signoff-all``
  runs it with the project's own checks; it was not run as a whole.
- The four-state bench was not run on the lock-check unit; the chip bench
  and its bench list were being reworked. Outputs known after reset passed
  in the ECO chip's RTL, synthesized and final netlists (1, 11 and 13 s).
- The stages report cells outside the ECO that were resized, and no stage
  fails on a moved cell; the repairs hold and lock them, and the sign-off's
  frozen check is the check of it.
- The design check of the ECO chip counts the bench runs of
  ``eco/design.json`` against the 12 it allows.
- A new clock gate with more than 64 flops, or a tree whose old leaves have
  no room, stops the clock stage.
