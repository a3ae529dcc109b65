Crosstalk bound
===============

Crosstalk had not been analysed on the chip. Our tools give no timing
windows and no noise analysis, so we bound its effect on delay instead. For
setup at the slow corner every coupling capacitor between two signal nets is
put to ground at twice its value, as if each neighbour always switched the
other way. For hold at the fast corner every coupling capacitor is dropped,
as if each neighbour always switched the same way. Both are timed beside the
nominal figures of the same session, which count each coupling capacitor
once to ground, as the sign-off does.

Method
------

``make crosstalk`` runs three steps on the routed DEF (``CROSSTALK_DEF``,
``build/layout/final.def`` unless given):

- ``scripts/crosstalk_extract.tcl`` extracts the routed wires with the kit's
  pattern rules and the technology's cut resistances, as the project's other
  reports do, with the coupling capacitors kept apart. The rule file has one
  process corner, so there is one extraction, scaled to each corner as for
  the views (1.12 at slow, 0.88 at fast).
- ``scripts/crosstalk_spef.py`` rewrites each corner's SPEF. Every coupling
  line of a net becomes ground capacitance at that net's own node, times 2 for
  slow and 0 for fast, merged into the node's ground capacitor, and the
  net's total is updated. The other net holds the same capacitor in its own
  section and is rewritten there, so both nodes get it.
- ``scripts/crosstalk_timing.tcl`` times one check and mode a session, with
  the check's corner read twice, once as the nominal scene and once as the
  bound, under the same constraints (``constraints/tmrx_func.sdc`` or
  ``tmrx_shift.sdc``, with their 5% OCV derates and uncertainties). Setup is
  timed at slow_1p08V_125C, hold at fast_1p32V_m40C, and a summary reads the
  four reports back. The target fails if any endpoint misses under the bound.

How nets are treated:

- Signal nets. Every coupling capacitor to another extracted net is doubled
  or dropped.
- Clock nets. They are treated like any other net, because a clock wire is
  the victim of its neighbours and their aggressor, and without timing
  windows the bound cannot tell a quiet neighbour from a switching one. Note
  that doubling also slows the capture clock's own branch, which gives some
  setup back where the launch and capture branches differ, so the setup
  figure is not a strict upper bound on the clock side (see below).
- Supply nets. The extraction leaves them out and writes their coupling as
  ground capacitance of the signal net, counted once in every figure. A
  supply is a quiet neighbour, so that is the right value.
- The nets from the ports to the pad cells join by overlap, with no wire, and
  are not extracted. The pads therefore see the constraints' input
  transition, as in the sign-off.

The filter fails on a SPEF without coupling capacitors, on a coupling node of
no net, on a capacitor that one net holds and its neighbour does not (more
than 0.1% apart), and on any routed net of the DEF without a ``*D_NET``.
``make crosstalk-bad`` checks that it gives the hand-counted totals of a
two-net SPEF (``tests/cases/crosstalk_pair.spef``) at 2 and at 0, that it
fails on copies without coupling and with a stray node and on the pair given
a routed net that it lacks, and that the summary fails on a report without
its worst paths. All five cases behaved so. With the total update and the
no-coupling test switched off in the filter, the same target failed on the
four totals and on the SPEF without coupling.

Results on release 1.2
----------------------

The run read the final DEF of release 1.2, as the sign-off exported it with
its layout (55,049,522 bytes). The release build's own ``final.def`` was
rewritten by a later layout run during this work. Its extraction, before
that, was the same as that of the exported copy, line for line apart from the
date.

The extraction gives 46,180 nets. Their totals add up to 234.5 pF, of which
53.2 pF is coupling (22.7%), in 698,708 coupling lines. At slow the corner holds 59.6 pF of
coupling, at fast 46.8 pF.

.. list-table:: ``make crosstalk``, release 1.2
   :header-rows: 1

   * - check
     - mode
     - corner
     - nominal (ns)
     - bound (ns)
     - change (ns)
     - failing endpoints under the bound
   * - setup
     - func
     - slow_1p08V_125C
     - +0.824
     - +0.282
     - -0.542
     - 0
   * - setup
     - shift
     - slow_1p08V_125C
     - +8.560
     - +8.471
     - -0.089
     - 0
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.064
     - +0.012
     - -0.052
     - 0
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.064
     - +0.012
     - -0.052
     - 0

The nominal figures are the sign-off's (+0.824, +8.56 and +0.064 ns), so the
sessions time the design as the sign-off does. No path fails the bound, and
nothing was changed in the design.

Worst paths under the bound, from the reports::

   setup func   bound  nominal   change
                0.282    1.342   -1.060  u_lane_i_fifo.read_pointer[3] -> u_iq_align.smooth_i[10]
                0.402    1.461   -1.059  u_lane_i_fifo.read_pointer[3] -> u_iq_align.smooth_i[9]
                0.758    2.223   -1.465  host_clk u_host_rx.packet_address[7] -> u_regs.reg_frame_data[5]
                0.817    0.830   -0.013  adc_q_data[1] -> u_lane_q_rx.capture[1]
   hold func    0.012    0.097   -0.085  u_snapshot.disc_delay3[4] -> u_snap_bank1 A_DIN[20]
                0.043    0.083   -0.040  u_trellis.decoded_bits[8] -> u_surv_bank1 A_DIN[8]
                0.048    0.153   -0.105  u_snapshot.disc_delay3[3] -> u_snap_bank1 A_DIN[19]

The setup path loses about 1 ns through one weak cell. In the FIFO's read
mux a ``sg13g2_nand4_1`` (``u_lane_i_fifo._282_``) drives a long wire: 75 fF
and a 1.36 ns edge nominal, 124 fF and a 2.20 ns edge under the bound, and its
delay grows from 1.27 to 1.97 ns. The next paths start at the same read
pointer, and the ``host_clk`` crossing is a bounded path of 8 ns. The lane capture
paths, worst nominal, move by 13 ps or less because their wires are short.
Hold under the bound keeps 12 ps on the SRAM data and address pins, the
pins that also set the nominal hold.

What the figures mean
---------------------

The bound is pessimistic for setup and optimistic for hold on every data
net. A crosstalk analysis with timing windows would give figures between the
nominal ones and these. A pass under the bound means that no pattern of
switching neighbours can close the margins through delay alone, within the
limits below.

What was not checked:

- Glitches on quiet nets (functional noise) are not analysed at all.
- Clock nets are doubled or dropped in both the launch and the capture
  branch. Where the branches differ, doubling slows capture too and gives a
  little setup back, and dropping speeds launch and capture alike. A bound
  with the clock held the other way was not run.
- Slew and capacitance limits under the bound were not checked. The 2.20 ns
  edge above was not compared with the Liberty limit.
- The lane data-to-clock skew and the output port skew were not reported
  under the bound. The skew reports read the layout tool's database and
  extract it themselves, and taking a SPEF there needs changes to those
  reports that this work did not make.
- The typical corner was not run.

Runs by hand, outside the target, on the same extraction:

- The filter at a factor of 1 gave the nominal figures exactly (setup, func,
  the 20 worst endpoints unchanged).
- The timer's own coupling factor, read on the nominal SPEF at 0, gave the
  same hold figures and worst paths as the filtered SPEF (func). At 2 it left
  setup at the nominal +0.824 ns, so the setup bound cannot be taken from
  that option.
- With no coupling threshold the extraction wrote 1,000,652 coupling lines
  against 698,708 at the default of 0.1 fF, with the same total of coupling
  capacitance, so the default grounds none of it.
- The timer's count of unannotated drivers changed with its options and did
  not flag a net removed from the bound's SPEF, so the check that every
  routed net is in each file sits in the filter instead. With that check the
  filter failed on the SPEF with the net removed and named it.

Release 1.3
-----------

``make crosstalk`` on release 1.3's final DEF (the trial build of the
release record, the DEF that ``make signoff`` rebuilds) found no failing
endpoint. 695,950 coupling capacitors of 57.8 pF at the nominal corner were
moved to ground.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - nominal (ns)
     - bound (ns)
     - failing endpoints
   * - setup
     - func
     - slow_1p08V_125C
     - +0.862
     - +0.398
     - 0
   * - setup
     - shift
     - slow_1p08V_125C
     - +8.772
     - +8.689
     - 0
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.049
     - +0.013
     - 0
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.050
     - +0.013
     - 0

The worst setup under the bound is ``u_host_rx.packet_address[4]`` into
``u_regs.reg_frame_data[0]``, a host crossing held to 8 ns, and the worst
hold ``u_trellis.store_address[6]`` into a survivor SRAM's address pin.
What was not checked is as for release 1.2.
