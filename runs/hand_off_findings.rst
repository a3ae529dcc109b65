Hand-off findings on release 1.0
================================

Four figures of the release 1.0 hand-off were left without a cause or a
proof: the 60 ohm and 1.6 pF join between each bond pad and its pad cell, the
rule file that the sign-off extracts with, the 0.19 ns between the setup
slack of the views and of the sign-off, and the sign-off's ``clock_skew_ns``
of 0.759 ns. We settled each on a rebuild of 1.0 from the committed files
(``build/layout``, final stage and GDS, read only). The rebuild gives the
release figures again: the sign-off's slack run below reads setup +0.835 ns
and hold +0.066 ns, and the port skew report at the board's 0.5 ns edge gives
the lane figures of the run record *Skew reports of release 1.0* to the
picosecond. Every other file of these runs lies in ``build/findings/``.

Bond pad join
-------------

Runs:

- ``scripts/bond_pad_join.py build/layout/final.gds --top tmrx_chip`` with the
  kit's typical interconnect description (ITF), the technology LEF and the
  kit's Magic extraction deck, which measures each join in the merged GDS and
  works out its resistance and capacitance.
- Five layout sessions on ``final.odb``, each extracting for a SPEF as the
  flow does (technology cut resistances, the flow's rules) after one change
  to the net ``adc_i_data[0]``, read from the SPEF that each wrote.
- ``report_port_skew.tcl`` at slow and fast with the board's edge at the pad
  pin set to 0.1, 0.3, 0.5, 0.7, 0.8, 0.9 and 1.0 ns. The edge comes from
  ``board_edge`` in the flow's settings. A hook file in the findings folder
  sources the layout hooks and then sets ``board_edge`` from the environment,
  so no committed file was changed.

What is drawn
~~~~~~~~~~~~~

The floorplan places each bond pad against the pin edge of its pad cell.
For ``u_pad_adc_i_data0`` the pad cell covers x 584 to 664 um and y 1,710 to
1,890 um, flipped so that its pin faces the die edge, and its bond pad covers
x 589 to 659 um and y 1,890 to 1,960 um. The two touch along a 70 um edge and
do not overlap. The kit draws them as follows (its bond pad and IO cell
layouts and LEF views):

.. list-table::
   :header-rows: 1

   * - shape
     - bond pad ``bondpad_70x70``
     - pin of ``sg13g2_IOPadIn``
   * - metal
     - 70 x 70 um on Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2
     - 70 x 3 um on the same six layers, along the cell's edge
   * - cuts
     - Via2 3,481, Via3 3,600, Via4 3,481, TopVia1 961, TopVia2 144, no Via1
     - Via2 858, Via3 70, Via4 70, TopVia1 35, TopVia2 35
   * - other
     - passivation opening 65.7 um square, no Metal1, Activ or GatPoly
     - Metal1 and devices start 6 um inside the cell

The script finds the same drawing at all 34 input pads of ``final.gds``: on
each of the six layers the bond pad and the pin merge into one polygon over a
70.00 um edge. Under the bond pads lies the project's Metal1 fill, up to
1,844 um2 under one of them, and no Activ or GatPoly::

    bond pad joins: 34 sg13g2_IOPadIn with bondpad_70x70, 34 drawn alike with the first at (1458,1890;1528,1960)
    lateral, 6 layers in parallel: 2.83 mohm typical, 3.49 mohm with the LEF's sheets
    cut stack through the bond pad: 17.6 mohm typical, 36.5 mohm with the LEF's cuts
    join at most 0.040 ohm
    under any bond pad, at most: Activ 0.0 um2, GatPoly 0.0 um2, Metal1 1843.5 um2
    capacitance: Metal2 plate 4900 um2 x 18.18 aF/um2 and 280 um x 34.798 aF/um = 98.8 fF; the plates above it are the same net and shielded by it
    with 1844 um2 of Metal1 under the plate at 67.225 aF/um2, as if grounded: at most 189.2 fF

The script must fail on a bad input. ``tests/cases/bond_pad_gap.py`` writes
one input pad with its bond pad, abutting or 0.5 um apart. The script passes
the abutting case with the figures above (no fill under it) and fails the
other::

    FAIL bond pad join: sg13g2_IOPadIn at (-0.62,0;80.62,180) meets 0 bond pads

It also fails with a missing kit file (``FAIL bond pad join: missing
/nonexistent``).

Hand figures
~~~~~~~~~~~~

The join is one piece of metal on each of six layers, so no cut lies in its
path. Current from the bond wire crosses at most half the bond pad and the
3 um pin, 38 um across a 70 um width, or 0.54 squares on every layer.

- Sheet resistances, typical (ITF, conductor table): Metal2 to Metal5
  88 mohm/sq, TopMetal1 18, TopMetal2 11. The technology LEF gives 103, 21
  and 14.5 mohm/sq, the Magic deck's high corner the same.
- The six layers in parallel: 0.54 sq x 5.2 mohm/sq = 2.8 mohm typical,
  3.5 mohm with the LEF's sheets. TopMetal2 alone would give 6.0 mohm.
- If current had to change layer inside the bond pad, from TopMetal2 to
  Metal2, the cut arrays add 1.1/144 + 2.2/961 + 9/3,481 + 9/3,600 + 9/3,481
  ohm = 17.6 mohm with the ITF's typical cut resistances (via table), and
  36.5 mohm with the LEF's 2.2, 4, 20, 20 and 20 ohm a cut.
- So the join is at most 0.04 ohm, against the extraction's 60 ohm.
- Capacitance: the Metal2 plate is the lowest metal of the bond pad, and it
  shields the five plates of the same net above it. With the Magic deck's
  nominal Metal2 figures (18.18 aF/um2 to the substrate, 34.8 aF/um of edge)
  the plate is 4,900 x 18.18 + 280 x 34.8 = 99 fF. The floating Metal1 fill
  under it raises that. Taken as grounded, at the deck's 67.2 aF/um2 from
  Metal2 to Metal1, the worst bond pad holds 1,844 x 67.2 + 3,056 x 18.18 +
  280 x 34.8 = 189 fF. The 3 um pin adds 4 fF and the next bond pad, 17 um
  away, a few fF. The join holds 0.1 to 0.19 pF. The pad's own input
  capacitance (0.22 pF at slow) is in its Liberty view.
- With 0.04 ohm and 0.41 pF the join's time constant is about 0.02 ps, so
  the edge at the pad pin is the edge that the board delivers to the bond
  pad.

The join is therefore not real. The extraction's join of 60 ohm and
1.62 pF (1.81 pF with the slow scale of 1.12) is an artifact, and the lanes
need no re-centring for it.

Where the extraction's figures come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The net ``adc_i_data[0]`` has no routed wire. It holds the port's pin shape
(Metal5, 70 x 70 um over the bond pad), the pad's pin and the bond pad's pin.
Each session changed one thing and read the net back:

.. list-table::
   :header-rows: 1

   * - session
     - net capacitance
     - resistance
   * - as the flow extracts it
     - 1.620 pF (port 0.240 and 0.149, pad pin 0.923, bond pad 0.308)
     - 0.43 ohm, then 60 ohm to the pad pin, then 0.12 ohm to the bond pad
   * - Via4 set to 1,000 ohm a cut
     - 1.620 pF
     - 1,040 ohm in place of the 60 ohm
   * - port's pin shape removed
     - 1.620 pF, all on one node
     - 0.001 ohm links only
   * - bond pad taken off the net
     - 0.389 pF
     - 0.135 ohm
   * - bond pad cell removed
     - 0.389 pF
     - 0.135 ohm
   * - port's shape removed and bond pad taken off the net
     - 0
     - 0.001 ohm link only

- The 60 ohm is one cut each of Via4, Via3 and Via2 at the technology's
  20 ohm, from the port's Metal5 shape down to the pad pin's first shape on
  Metal2: 1,000 + 20 + 20 = 1,040 ohm when Via4 alone was raised. In an
  earlier session with several extractions one after the other, raising
  TopVia1 or TopVia2 left it at 60 ohm. The drawn join has 3,481 to 3,600
  cuts on each of those layers, and none is in the path.
- The 1.62 pF belongs to the bond pad's six 70 x 70 um pin plates, taken as
  six wires over the substrate. The port's Metal5 shape lies on the bond
  pad's Metal5 plate and adds nothing. On its own, with no other shape of the
  net near it, that one Metal5 plate gets 0.389 pF, 79 aF/um2, where the
  Magic deck gives Metal5 7.1 aF/um2 to the substrate and 28 aF/um of edge
  (43 fF). The flow's rule file holds one width per layer (0.2 um for
  Metal2 to Metal5, 2 um for the top metals), so a 70 um plate lies far
  outside its tables. The pad's own pin shapes get nothing.
- The sign-off's extraction writes no parasitics for the 52 pad nets: its
  SPEF has 44,593 nets, the flow's 44,645.

Lane skew against the board's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge is set at each input pad pin (``set_assigned_transition``), one
session a corner. Worst skew at the capture flops with OCV, and the report's
result against the 0.5 ns limit:

.. list-table::
   :header-rows: 1

   * - edge at the pin
     - lane I, slow
     - lane Q, slow
     - lane I, fast
     - lane Q, fast
   * - 0.1 ns
     - 0.297
     - 0.253
     - 0.153
     - 0.142
   * - 0.3 ns
     - 0.299
     - 0.255
     - 0.178
     - 0.171
   * - 0.5 ns
     - 0.317
     - 0.319
     - 0.283
     - 0.276
   * - 0.7 ns
     - 0.413
     - 0.415
     - 0.392
     - 0.386
   * - 0.8 ns
     - 0.469
     - 0.471
     - 0.447
     - 0.440
   * - 0.9 ns
     - 0.525 FAIL
     - 0.527 FAIL
     - 0.502 FAIL
     - 0.495
   * - 1.0 ns
     - 0.580 FAIL
     - 0.582 FAIL
     - 0.556 FAIL
     - 0.549 FAIL

The lanes stay within 0.5 ns for every edge run from 0.1 to 0.8 ns at the
pad pin. Between 0.8 and 0.9 ns the slow corner crosses the limit, at about
0.85 ns by linear interpolation, which no run measured. Edges faster than
0.1 ns were not run. The output skew does not depend on the input edge
(0.771 and 0.548 ns in every run).

Extraction rules of the sign-off
--------------------------------

Runs:

- ``signoff run signoff/tmrx.toml --only parasitics,slack -j 3 --out
  build/findings/signoff_slack``: PASS in both, ``setup_slack_ns=0.83528``,
  ``hold_slack_ns=0.066386``, SIGNOFF PARTIAL.
- Three OpenROAD sessions on the database that the sign-off exported into its
  out folder, each extracting with one of the kit's OpenRCX rule sets and the
  technology's cut resistances (the flow's ``via_resistance``).
- For each SPEF, and for none, an OpenROAD timing session with the slow
  libraries and ``constraints/tmrx_func.sdc``, clocks propagated, as the views
  and the clock report read them: worst setup, and the worst path of each
  rule set timed on the same two pins with every set.

The sign-off's extraction script and log in its out folder show what it
reads::

    set ::so::rules "/opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
    [INFO RCX-0045] Extract 44647 nets, 275276 rsegs, 275276 caps, 337093 ccs

It extracts once, at the slow corner's turn, with the kit's reference OpenRCX
rule set, which is byte for byte the flow platform's ``rcx_patterns.rules``
(equal MD5). The three SPEF files that it then times hold the same numbers
and differ only in their capacitance unit: ``*C_UNIT 1.12 PF`` at slow,
``1 PF`` at typical and ``0.88 PF`` at fast. Resistance is the same at every
corner. The kit ships three more sets beside it, derived from its Magic
deck (``ihp-sg13g2.min``, ``.nom`` and ``.max.magic.rules``).

.. list-table::
   :header-rows: 1

   * - parasitics at slow
     - wire capacitance, 44,593 nets
     - worst setup
     - worst path
   * - none
     - 0
     - +0.746 ns (hold -0.204 ns)
     -
   * - kit's reference set, unscaled
     - 227.6 pF
     - +0.831 ns
     - ``adc_q_data[8]`` to ``capture[8]``
   * - kit's reference set x 1.12 (the sign-off's SPEF)
     - 254.9 pF
     - +0.835 ns
     - ``adc_q_data[8]`` to ``capture[8]``
   * - Magic-derived nominal set
     - 542.3 pF
     - -2.804 ns
     - ``u_lane_i_fifo.read_pointer[3]`` to ``u_iq_align.pair_i[3]``
   * - Magic-derived maximum set
     - 605.0 pF
     - -3.667 ns
     - the same

The Magic-derived sets put 2.4 and 2.7 times the reference set's capacitance
on the layout. The integration notes gave -3.19 ns for the maximum set. That
figure was not reproduced: this OpenROAD session reads -3.667 ns, and a
layout session extracting with the same set reads -3.846 ns.

Wire share of the worst paths. The data path runs from the launch clock pin
(or the input port) to the capture pin. Its net delays, the RC delay of the
wires alone, stay at 2 ps or less with every set, so the wires cost time
through the load that the cells drive. We take the wire share as the data
path delay with parasitics less the delay of the worst path between the same
two pins without parasitics, over the delay with parasitics:

.. list-table::
   :header-rows: 1

   * - path and parasitics
     - data path delay
     - wire share
   * - ``read_pointer[3]`` to ``pair_i[3]``, none (18 stages)
     - 3.287 ns
     -
   * - the same, reference set x 1.12 (15 stages)
     - 5.937 ns
     - 45%
   * - the same, Magic-derived nominal set
     - 10.719 ns
     - 69%
   * - the same, Magic-derived maximum set
     - 11.555 ns
     - 72%
   * - ``adc_q_data[8]`` to ``capture[8]``, none
     - 1.196 ns
     -
   * - the same, reference set x 1.12
     - 1.237 ns
     - 3%
   * - the same, Magic-derived nominal and maximum sets
     - 1.286, 1.296 ns
     - 7%, 8%

The core path of the Magic-derived sets is a FIFO pointer compare of 15
stages. Its ``sg13g2_nand4_1`` drives 0.066 pF with the sign-off's SPEF and
0.179 and 0.198 pF with the nominal and maximum Magic-derived sets, and its
delay grows from 1.20 to 2.98 and 3.27 ns. The lane paths are mostly the
input pad and hardly move.

Views against the sign-off
--------------------------

Runs, all at slow in function mode:

- a layout session that makes the slow view's SPEF as ``flow/views.tcl``
  does (technology cuts, the flow's rules, ``scale_spef.py`` by 1.12) and
  times it: +0.641 ns, as the views of release 1.0;
- the same layout session reading the sign-off's slow SPEF;
- OpenROAD timing sessions with the view's SPEF, and with that SPEF less its
  52 pad nets (the nets that reach a bond pad);
- a layout session with the view's SPEF less its pad nets.

.. list-table::
   :header-rows: 1

   * - SPEF
     - timer
     - worst setup
     - lane Q, ``adc_q_data[8]``
     - lane I, ``adc_i_data[6]``
     - ``u_bitsync.branch1_sum[3]`` to ``coef1[15]``
   * - sign-off's
     - sign-off
     - +0.835
     - +0.835
     - +0.840
     - +0.860
   * - sign-off's
     - OpenROAD, own session
     - +0.835
     - +0.835
     - +0.840
     - +0.860
   * - sign-off's
     - layout tool
     - +0.838
     -
     -
     -
   * - view's
     - layout tool
     - +0.641
     -
     -
     -
   * - view's
     - OpenROAD
     - +0.669
     - +0.669
     - +0.672
     - +0.757
   * - view's, pad nets removed
     - OpenROAD
     - +0.757
     - +0.836
     - +0.839
     - +0.757
   * - view's, pad nets removed
     - layout tool
     - +0.757
     -
     -
     -

The 0.194 ns come from two places:

- The pad nets. The view's SPEF carries the extraction's 60 ohm and
  1.81 pF on every pad net, and the sign-off's none. The worst path of both
  is a lane input path, whose slack they lower from +0.836 to +0.669 ns in
  OpenROAD and to +0.641 ns in the layout tool, which reads a load behind
  60 ohm differently (28 ps). With the pad nets removed the lane paths
  agree with the sign-off's within 1 ps.
- The extraction. Without the pad nets the view's worst path is the bit
  synchronizer's ``branch1_sum[3]`` to ``coef1[15]`` at +0.757 ns in both
  timers, against +0.860 ns with the sign-off's SPEF. The layout tool's
  extraction of the same rules puts a median 3.5% more capacitance on each
  net (integration notes, *Views*), which costs this path 0.10 ns.

The cut resistances (the same 20 ohm a cut in both), the capacitance scale
(1.12 in both, as numbers in the views and as the unit in the sign-off) and
the sessions (one corner each) add nothing: the layout tool reads the
sign-off's SPEF within 3 ps of the sign-off.

Integration should take the sign-off's +0.835 ns as the chip's setup slack.
The view's +0.641 ns rests on the pad net artifact of the first finding. The
view's SPEF is still the pessimistic model of the core paths by 0.10 ns, and
+0.757 ns is the view's slack without the artifact.

Clock skew figure of the sign-off
---------------------------------

Runs: ``signoff run signoff/tmrx.toml --only clocks -j 1 --out
build/findings/signoff_clocks`` (PASS, 28 of 28 items, SIGNOFF PARTIAL), with
``signoff help timing`` and ``signoff help checks`` read for what the check
judges. Its report gives ``clock_skew_ns`` 0.759106 and
``clock_latency_ns`` 1.706.

Each timing session of the sign-off lists the clock arrival at every clock
pin of every clock, registers and latches, with no SRAM pin (``sink`` rows of
its ``sta.tsv``). The spread of those arrivals per clock, at slow:

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - earliest
     - latest
     - spread
   * - ``core_clk``
     - 4,231
     - 1.644 ns, ``u_iq_align.best_offset[3]``
     - 1.753 ns, ``u_equalizer.line_sample[3][15]``
     - 0.110 ns
   * - ``adc_i_clk``
     - 201
     - 0.910 ns, ``u_lane_i_rx.g_entry[10].entry[5]``
     - 1.669 ns, ``scan_lockup_2/GATE_N``
     - 0.759 ns
   * - ``adc_q_clk``
     - 201
     - 0.920 ns, ``u_lane_q_rx.write_pointer[0]``
     - 1.664 ns, ``scan_lockup_1/GATE_N``
     - 0.744 ns
   * - ``host_clk``
     - 119
     - 0.824 ns, ``u_host_rx.held_fields[0]``
     - 1.559 ns, ``scan_lockup_0/GATE_N``
     - 0.736 ns

The sign-off's ``clock_skew_ns`` is the largest of these spreads, 0.759106
ns on ``adc_i_clk`` in shift mode (0.759105 in func). It is a lane clock's
figure, not ``core_clk``'s, and nominal, without derates. Its latest pin is
the lockup latch where the first scan chain leaves the I lane's domain. The
stitching placed that latch in the core at (1,441, 1,376) um, beside the next
domain's first flop, so the lane clock reaches it through a long branch,
0.71 ns after the next latest lane pin (0.957 ns). Without the three lockup
latches the sign-off's arrivals spread 0.047 ns on ``adc_i_clk``, 0.052 ns on
``adc_q_clk`` and 0.031 ns on ``host_clk``, close to the clock report's
nominal 0.047, 0.044 and 0.030 ns.

The clocks check does not judge this figure. It judges that the tree is
built, the clock pin slew at typical (67.6 ps, at most 150) and the
registers on port paths against their mean arrival (all within limits), and
the check ``record`` holds the figure within 2% of ``runs/signoff.csv``.

The specification limits ``core_clk`` skew over registers and SRAM clock
pins to 0.6 ns, and each lane clock's tree to 0.5 ns. The clock report
(``scripts/report_clocks.tcl``) measures that: edge-triggered register and
SRAM clock pins, latest late less earliest early arrival with OCV, 0.480 ns
for ``core_clk`` and 0.148 ns for ``adc_i_clk`` at slow. It leaves out the
three lockup latches. They are scan cells added in layout, their clock pins
matter only to the shift paths through them, and the sign-off's slack check
times those paths in shift mode. The project's measure is the one to judge
against the limits for the clocks that the specification defines. Counted
with the latches, the lane clocks would spread 0.74 to 0.76 ns against the
0.5 ns tree limit. The specification does not say whether a lockup latch
belongs to a lane clock's tree, and we list that as an open question.

What was not run
----------------

- Edges at the pad pin faster than 0.1 ns, or between 0.8 and 0.9 ns. The
  upper bound of 0.85 ns is interpolated.
- The bond pad join's hand figures use the typical ITF and the nominal Magic
  capacitances. No field solver or transistor-level run of the pad was made,
  and the package and board side of the bond pad (bond wire, trace, driver)
  was not modelled.
- The output pads' joins (``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadOut4mA``)
  were not measured by the script, which takes input pads only. Their SPEF
  nets carry the same 1.62 pF.
- The -3.19 ns of the integration notes for the Magic-derived maximum set was
  not reproduced (-3.667 and -3.846 ns here).
- The wire share compares each path with the worst path between the same two
  pins without parasitics, which takes other stages (18 against 15 on the
  core path).
- ``runs/signoff_01.rst`` explained route_05's ``clock_skew_ns`` of 0.81 ns
  with the clock skew report's figure. Its database was not run again, so
  whether the lockup latches set that figure too is not known.
