Scan capture timing
===================

Scan capture has ``test_mode`` high, ``scan_en`` low and every clock pin
pulsed by the tester at 25 MHz in phase. We timed it for setup and hold at the
three corners with 5% OCV. The work belongs to release 1.2, but release 1.2 has
no layout yet, so it ran on the routed database of release 1.0 (its final DEF,
database and netlist, and its synthesized netlist). In the sign-off trial
below, function mode reads +0.835 ns of setup and +0.066 ns of hold on it, the
figures of release 1.0. Scan capture must be timed again on release 1.2's final database.

Sign-off mode or own run
------------------------

We first added capture as a third ``[[mode]]`` to a copy of
``signoff/tmrx.toml``, with a crossing entry of its own for ``rst_n`` and the
scan inputs, and ran the sdc, constrained, exceptions and slack checks on that
database. The sdc check failed on three items that only the locked limits
can settle::

   fail period/capture: core_clk: 40 ns (at most 8.695, the design's target_ns, where no
        [[timing.clock]] gives its period_ns); adc_i_clk, adc_q_clk: 40 ns (at most 12.5, ...)
   fail input_delay/capture: adc_i_data[0], adc_i_data[1], adc_i_data[2] and 25 more:
        no [[timing.port]] gives input_ns (the SDC has [4, 20] ns against the pin edge ...)
   fail output_delay/capture: agc_gain[0], agc_gain[1], agc_gain[2] and 15 more:
        no [[timing.port]] gives output_ns (the SDC has [0, 20] ns against the pin edge ...)

The limits give clock periods and port budgets to func and shift only. A
capture mode therefore falls back to the design's target periods and has no
port budget, and only a change of the specification's limits could give it
one. We made no such change. Capture is timed by the project's own run, ``make
layout-capture`` (``scripts/report_capture.tcl``), and the sign-off
configuration keeps its two modes. In the same trial the constrained and
exceptions checks passed for capture, and its slack items failed on hold alone.

Constraints
-----------

``constraints/tmrx_capture.sdc`` takes the clocks and port budgets of shift
and holds ``test_mode`` at 1 and ``scan_en`` at 0. It has no exception.

- Every clock pin has a 40 ns clock under its own name. Inputs have -max 20
  and -min 4 on the clock of their domain, ``rst_n`` and the scan inputs on
  ``core_clk``, and every output has -max 20 and -min 0 on ``core_clk``.
- The crossings between ``core_clk`` and the lane and host clocks are timed as
  paths of one cycle, for setup and hold, with the trees propagated. The
  tester's clocks share one edge, so the pattern expects each capture flop to
  take the value launched before that edge, across domains too. Function
  mode's hold false paths would hide exactly the captures that can go wrong.
  Its 8 ns bounds, set from a clock, would also take ``rst_n`` and the scan
  inputs, which are clocked inputs here with a 20 ns strobe.
- We checked once, outside the target, that those bounds still hold under the
  capture case analysis when they are set from the registers of each clock. At
  slow they keep 2.54 ns or more (``host_clk`` to ``core_clk``,
  ``u_host_rx.packet_address[7]`` to ``u_regs.reg_frame_data[5]``), so leaving
  them out of capture loses nothing that function mode does not check.
- No ``out_clk`` clock is created. No register is clocked by it, and the
  tester samples its pin on ``core_clk`` like the other outputs. The output
  port's hold multicycle and the ``agc_gain`` multicycle of function mode are
  left out, since a capture cycle can change any register.
- The test enable of the clock gates is ``scan_en``, so in capture the gates
  follow their functional enables and their gating checks are timed.

Before it times, the script checks the mode: the four clocks at 40 ns, the 11
reset bypass multiplexers selecting ``rst_n``, the 51 clock gates with their
test enable at 0, and a clean check_setup.

Results
-------

The own run extracts the routed wires with the kit's reference rules and the
technology's cut resistances and scales the capacitance to each corner (1.12,
1.0 and 0.88), as the views are made, one corner a session. The sign-off trial
extracted the same database itself.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, own run (ns)
     - hold, own run (ns)
     - hold endpoints missed, own run
     - setup, sign-off trial (ns)
     - hold, sign-off trial (ns)
     - hold endpoints missed, sign-off trial
   * - slow_1p08V_125C
     - +7.222
     - -0.419
     - 48
     - +8.583
     - -0.411
     - 44
   * - typ_1p20V_25C
     - +12.031
     - -0.286
     - 81
     - +12.843
     - -0.278
     - 72
   * - fast_1p32V_m40C
     - +14.563
     - -0.217
     - 147
     - +15.078
     - -0.209
     - 127

The worst setup path is the ``agc_gain[4]`` output at every corner, in both
runs. The own run reads it lower because the layout tool's extraction puts the
bond pad on the pad's net (1.62 pF nominal, 1.81 pF at slow, on the
``agc_gain[4]`` net), where the sign-off's SPEF has no such net. The
integration notes describe this artifact (*Views*). The hold figures differ by 8 ps,
and the own run misses a few more endpoints, because that extraction puts
about 3.5% more capacitance on each net (same section). Three of the 147
endpoints at fast miss by less than 0.5 ps.

What passes:

- Setup, by 7.2 ns or more at every corner.
- Recovery and removal of ``rst_n`` through the bypasses, +15.42 ns and
  +4.06 ns at their worst corners (sign-off trial), and pulse width, +18.88 ns
  or more.
- Hold inside each domain, as in function mode: ``core_clk`` to itself at
  +0.280, +0.150 and +0.069 ns, the lanes and ``host_clk`` at +0.158 ns or more
  (own run).
- Hold from ``core_clk`` into the lane and host domains, +0.479 ns or more at
  fast.

Hold failures
-------------

Every missed hold starts in a lane or host domain and ends in the
``core_clk`` domain, on the crossings that the sign-off configuration lists.
The launching clock pins are reached early and the capturing ``core_clk`` pins
late, because the lane and host trees are short and the core tree is long:

.. list-table::
   :header-rows: 1

   * - corner
     - lane and host clock pins, early (ns)
     - ``core_clk`` pins, late (ns)
     - data, from the launching clock pin (ns)
   * - slow_1p08V_125C
     - 0.85 to 0.98
     - 1.81 to 1.90
     - 0.35 to 0.84
   * - typ_1p20V_25C
     - 0.56 to 0.64
     - 1.17 to 1.23
     - 0.21 to 0.57
   * - fast_1p32V_m40C
     - 0.39 to 0.45
     - 0.80 to 0.84
     - 0.14 to 0.40

The data paths are a wire or a few gates, which function mode bounds only
from above. No hold repair was asked for on them, since they
are asynchronous there. In capture the difference between the trees is larger
than these paths, so the capturing flop can take the value launched at the
same tester edge and no longer matches the pattern. Shift has the same race
on these D pins and drops their hold checks, because shift does not sample
them (run record *Constraints against the routed chip*, *Functional inputs of
scan flops in shift*). Capture samples them.

.. list-table::
   :header-rows: 1

   * - crossing
     - slow
     - typ
     - fast
   * - synchronizer first stages: Gray write pointers (9 of 10 bits), lane
       overflow toggles, lane soft reset answers, host request and error
       toggle
     - 15
     - 15
     - 15
   * - FIFO words read by the pairing unit (``i_delay1``, ``q_delay1``,
       ``pair_q``)
     - 7
     - 14
     - 25
   * - host packet fields into the register file, and the acknowledge
     - 26
     - 52
     - 107
   * - total
     - 48
     - 81
     - 147

Worst paths of the own run, which lists every failing endpoint in
``build/layout/capture/capture_CORNER.txt``:

.. list-table::
   :header-rows: 1

   * - corner
     - start
     - end
     - clocks
     - hold slack (ns)
   * - slow
     - ``u_host_rx.error_toggle``
     - ``u_regs.u_error_sync.stage1``
     - ``host_clk`` to ``core_clk``
     - -0.419
   * - slow
     - ``u_host_rx.request``
     - ``u_regs.u_request_sync.stage1``
     - ``host_clk`` to ``core_clk``
     - -0.356
   * - slow
     - ``u_lane_i_rx.u_soft_reset.done``
     - ``u_regs.u_lane_i_done_sync.stage1``
     - ``adc_i_clk`` to ``core_clk``
     - -0.301
   * - slow
     - ``u_lane_q_rx.write_pointer[4]``
     - ``u_lane_q_fifo.u_write_pointer_sync.stage1[4]``
     - ``adc_q_clk`` to ``core_clk``
     - -0.296
   * - slow
     - ``u_host_rx.packet_data[10]``
     - ``u_regs.g_fir_coef[7].coef[10]``
     - ``host_clk`` to ``core_clk``
     - -0.233
   * - typ
     - ``u_host_rx.error_toggle``
     - ``u_regs.u_error_sync.stage1``
     - ``host_clk`` to ``core_clk``
     - -0.286
   * - fast
     - ``u_host_rx.error_toggle``
     - ``u_regs.u_error_sync.stage1``
     - ``host_clk`` to ``core_clk``
     - -0.217
   * - fast
     - ``u_host_rx.request``
     - ``u_regs.u_request_sync.stage1``
     - ``host_clk`` to ``core_clk``
     - -0.203
   * - fast
     - ``u_lane_q_rx.u_soft_reset.done``
     - ``u_regs.u_lane_q_done_sync.stage1``
     - ``adc_q_clk`` to ``core_clk``
     - -0.168
   * - fast
     - ``u_lane_i_rx.u_soft_reset.done``
     - ``u_regs.u_lane_i_done_sync.stage1``
     - ``adc_i_clk`` to ``core_clk``
     - -0.165
   * - fast
     - ``u_lane_q_rx.write_pointer[4]``
     - ``u_lane_q_fifo.u_write_pointer_sync.stage1[4]``
     - ``adc_q_clk`` to ``core_clk``
     - -0.158
   * - fast
     - ``u_host_rx.packet_data[10]``
     - ``u_regs.g_fir_coef[7].coef[10]``
     - ``host_clk`` to ``core_clk``
     - -0.150

Names are below ``u_core``. From the slow report::

   capture report: slow_1p08V_125C, setup 7.222 ns, hold -0.419 ns, 48 failing endpoints: FAIL
     -0.419 host_clk  core_clk    0.847   1.841   0.377  u_core.u_host_rx.error_toggle$_DFFE_PN0P_/Q
        -> u_core.u_regs.u_error_sync.stage1$_DFF_PN0_/D

Nothing was relaxed and the layout was not changed. Capture stays open. Two
ways would close it, and neither was tried:

- The test program pulses ``core_clk`` and the lane and host clocks in
  separate capture cycles, or masks the captures of the endpoints in the
  reports. The first keeps the coverage of the crossing logic.
- Release 1.2's layout repairs hold on these paths with the capture
  constraints beside the function ones. They need up to 0.42 ns at slow, and
  the function mode bound leaves 2.54 ns or more on the same paths.

Failing inputs
--------------

``make layout-capture-bad`` gives the run a copy of the constraints without
``adc_q_clk`` (its clock and its input delays), and the summary a copy of the
slow report without its worst hold paths. Both failed, as they must::

   FAIL capture constraints at slow_1p08V_125C: no clock adc_q_clk
   FAIL capture constraints at slow_1p08V_125C: check_setup: Warning: There are 11 input ports
        missing set_input_delay. ...
   FAIL capture report build/layout/capture/bad/no_hold_paths.txt: no section 'worst hold paths'
   capture timing failed on both bad inputs, as it must

Not checked
-----------

- The tester's edge placement between clock pins. The constraints hold the
  pins in phase with 0.05 ns of hold uncertainty, and a tester skew between
  ``core_clk`` and the lane or host clocks moves the crossing hold slacks by
  the same amount.
- The scan data pins are timed in capture although capture does not sample
  them, and they pass.
- Pulse width comes from the sign-off trial only, and the own run does not
  report it.
- No pattern was generated or simulated in capture, so which patterns the
  failing captures would spoil is not known.
- The run on release 1.2's final database, which does not exist yet.

The three corner sessions of ``make layout-capture`` took 24 s in all, on two
threads. The sign-off trial took 85 s. Neither the trial configuration nor the
reports are committed.
