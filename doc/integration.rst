Vaxjo-TMRX integration notes
============================

Vaxjo-TMRX (``tmrx_chip``) is a PCM/FM telemetry demodulator die in IHP
SG13G2 with 64 pads, 16 a side, inside a seal ring. The core runs at 1.2 V and
the pads at 3.3 V. The die takes 10-bit I and Q samples at 80 MS/s on two
forwarded lane clocks and returns detected bits at 20 Mb/s, with status,
register answers and I/Q snapshots, as frames on an 8-bit output port with its
own forwarded clock. It is one flat level, ``tmrx``.

The pins, registers and frames are specified in the interface note
(*Vaxjo-TMRX interface*), and the floorplan, clocks and budgets in the
specification (*Vaxjo-TMRX specification*). A figure here that does not come
from those two is an estimate unless it names the run that measured it. The
measured figures are those of release 1.4 (commit f1d8c36) unless a release
is named, and are listed at the end.

Views
-----

``make views`` builds every view from a clean checkout into
``build/layout/views/``, and none is kept in the repository. Each Liberty
view and SPEF file comes from a layout session that holds one corner alone,
because a session with several corners gives the fast view the slow corner's
clock-to-output.

The sign-off extracts the routed chip once, with OpenRCX, the technology's
cut resistances (20 ohm a cut on Via1 to Via4) and the kit's reference
OpenRCX rule set (``IHP_rcx_patterns.rules`` in the kit's LibreLane folder,
which the flow's platform ships unchanged as ``rcx_patterns.rules``). It
makes its corners from that one SPEF by its capacitance unit, 1.12 pF at
slow, 1 pF at typical and 0.88 pF at fast, with the resistance unchanged.
The views are made the same way, by the layout tool's extraction of the same
rules with the capacitance scaled by the same factors. Before extraction the
technology's cut resistances are put back, since the database holds a tenth
of them after placement.

The kit also ships three rule sets derived from its Magic deck (minimum,
nominal and maximum). They put 2.4 times (nominal) and 2.7 times (maximum)
the reference set's wire capacitance on this layout, and the chip would then
read -2.80 ns and -3.67 ns of setup slack at slow, against +0.835 ns in the
sign-off. Their worst path is a FIFO pointer compare in ``core_clk``
(``u_lane_i_fifo.read_pointer[3]`` to ``u_iq_align.pair_i[3]``), whose data
path takes 3.29 ns without parasitics. The wire capacitance makes up 45% of
its delay with the sign-off's SPEF, 69% with the nominal Magic-derived set
and 72% with the maximum. The RC delay of the wires alone stays under 2 ps,
so the cost comes from the cells that drive the wires. The lane input paths
that set the sign-off's slack have only 3 to 8% of wire delay. We have no
measurement that says which rule set is nearer to silicon, so the setup
margin depends on the kit's reference set (run record *Hand-off findings on
release 1.0*).

The slow view reads +0.641 ns of setup slack, 0.19 ns below the sign-off.
The pad nets give most of it. The view's SPEF carries the extraction's
60 ohm and 1.81 pF on each pad net, and the sign-off's carries none. They
lower the worst path, a lane input path, from +0.836 ns without them to
+0.669 ns in OpenROAD and +0.641 ns in the layout tool's timer. With the pad
nets left out the view reads +0.757 ns. The rest of the difference is
on a bit synchronizer path (+0.757 ns against +0.860 ns in the sign-off),
because the layout tool's extraction puts a median 3.5% more capacitance on
each net. The cut resistances, the scaling and the sessions are the same in
both. Integration should take the sign-off's +0.835 ns, since the pad net
figures are an artifact (*Known limits and what was not checked*). The views
are 0.10 ns pessimistic on the core paths.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - use
     - known limits
   * - ``tmrx_chip.gds``
     - the final DEF streamed with the kit's cell layouts and seal ring, then
       the project's metal and active fill
     - tape-out, package drawing
     - fill density per layer against its rule is in the fill record in
       ``runs/``
   * - ``tmrx_chip.v``
     - written from the final database without physical-only cells (bond
       pads, pad corners, pad fillers)
     - gate-level simulation, timing with the SPEF files
     - 64 pad cells, 12 of them supply pads. Two scan chains run from
       ``scan_in[0..1]`` to ``scan_out[0..1]`` through 2,375 and 2,374 scan
       flops
   * - ``tmrx_chip_func.sdc``, ``tmrx_chip_shift.sdc``
     - the committed constraints of the mode, read on the final database and
       written again, one session a mode
     - timing of the die in func and in shift
     - Plain SDC with clocks propagated. The shift file names the scan flop
       data pins, so it fits this netlist only. The reasons for each
       exception stand in the committed constraints, which give the same
       worst slack on the final database
   * - ``tmrx_chip.lef``
     - the abstract of the routed database with its occupied layers
       blocked, written in the typical session
     - package and board floorplan
     - outline 2,030 x 2,030 um, no detail inside the die
   * - ``tmrx_chip_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - the timing model of the die in func with that corner's SPEF, one
       session a corner
     - board timing of func at each corner
     - Function mode only. Exceptions to ports (the ``agc_gain`` multicycle,
       the ``out_data`` hold multicycle) are left out, so the model is too
       tight there and the SDC must be read with it. IOVDD is given the core
       voltage in the voltage map. Input pins include about 1.6 pF of
       extracted bond pad wiring, which the drawn join does not have
       (*Known limits and what was not checked*). The SRAMs have slow,
       typical and fast views, the fast one at -55 C
   * - ``tmrx_chip_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - extraction with the flow's rules, capacitance scaled by 1.12, 1.0
       and 0.88 and resistance kept
     - slow with the slow view (maximum RC), typical, fast with the fast
       view (minimum RC)
     - Not an extraction per corner (see above). Against the sign-off's
       extraction of the same rules, the resistance agrees within 1% and the
       capacitance is a median 3.5% higher per net. The 52 pad nets carry
       60 ohm and 1.62 pF each, which the sign-off's extraction leaves out
       and the drawn join does not have
   * - skew and clock reports
     - ``make layout-clocks REPORT_STAGE=final``, from the routed database
       extracted with the technology's cut resistances, one session a corner
     - data-to-clock skew per lane at the capture flops, rising and falling
       data apart, and at the output pins, in func at slow and fast, each
       with OCV and nominal; insertion and skew of each clock
     - The board's edge is taken at each input pad, as the constraints set
       it. The lanes stay within 0.5 ns for edges of 0.1 to 0.8 ns at the
       pad
   * - pinout
     - generated from the layout database (*Vaxjo-TMRX pinout*)
     - package and board
     -
   * - sign-off report
     - the sign-off command on the routed chip
     - the verdict and figures of every check
     -

Pinout
------

The pinout is generated from the layout database: the document
*Vaxjo-TMRX pinout* gives every one of the 64 pads with its number, signal,
direction, pad cell, side and the centre of its bond pad. Pads are numbered
counterclockwise from the bottom-left corner, south left to right first, so
``core_clk`` is pad 1. The landing checks write the table again from the
placed database and fail if it differs, or if a side does not hold its pads
in the order that the floorplan places.

Supplies
--------

- VDD and VSS, the core supply, 1.2 V (1.08 to 1.32 V), come in on four pad
  pairs, one on each side, which feed the core ring.
- IOVDD and IOVSS, 3.3 V (3.0 to 3.6 V), come in on two pad pairs, both on
  the east side beside the output port, and reach the other sides through the
  pad ring. Decoupling for the IO supply belongs near the east side
  (*Simultaneous switching on the output port*).
- Static IR drop may be at most 3% on each rail, on the die from the supply
  pads to the cells. The design is flat, so the whole 3% is this level's, and
  package and board drops come on top of it. The whole sign-off run of
  release 1.0 read 0.39% on the worst rail.
- The power check of the same run read 44.2 mW on the workload, against the
  24 mW that the specification estimated (*Power grid and IR drop*) and the
  80 mW that the grid is sized for. The output port's load on IOVDD is
  estimated apart, at about 16 mW at 8 pF. ``out_clk`` takes 8 pF x
  (3.3 V)\ :sup:`2` x 57.5 MHz = 5 mW, and each data pin about a quarter of
  that with random data.

Board assumptions
-----------------

The constraints and the skew analysis rest on these conditions at the pins.

.. list-table::
   :header-rows: 1

   * - interface
     - assumption
   * - every input
     - 3.3 V CMOS levels, edges of at most 0.5 ns (the SDC's input
       transition)
   * - ``core_clk``
     - 115 MHz
   * - lanes
     - 80 MHz on each lane clock, any phase between the two lanes. Data valid
       from 1.8 ns before to 1.8 ns after the rising edge of its lane clock.
       One lane may lag the other by up to 3 samples, which the pairing
       removes
   * - host port
     - 25 MHz, 5 ns setup and 5 ns hold, ``host_frame`` low for at least one
       cycle between packets
   * - output port
     - at most 8 pF a pin. The receiver takes the data on the rising edge of
       ``out_clk`` and needs it valid 4.0 ns before and after that edge
   * - ``agc_gain``
     - at most 8 pF a pin. The word changes at most once in 8 core cycles
       (70 ns) and has settled at the pins 4 x 8.695 - 12 = 22.8 ns after the
       core edge that changes it, so the amplifier can take it at any time
       in between
   * - ``test_mode``, ``scan_en``
     - tied low in function. They have no pull inside the die
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` tied low in function. ``scan_out`` may toggle in function
       and goes to a test point only

The output delays are checked at the die's pins against ``out_clk`` at its
pin. The budget leaves about 3.5 ns on each side (8.695 ns less the 1.2 ns
pin skew, against 4.0 ns), so mismatch between the ``out_clk`` and data traces
on the board must stay within the margin that the output skew report shows.
On release 1.0 that report puts the data pins within 0.307 ns (slow) and
0.365 ns (fast) of ``out_clk`` on nominal delays, and within 0.771 ns and
0.548 ns with OCV (run record *Skew reports of release 1.0*).

Inside the die every crossing between ``core_clk`` and the lane or host
clocks is bounded by set_max_delay 8.0 with -ignore_clock_latency and a hold
false path, and ``rst_n`` and the scan inputs are bounded the same way. A
timing run that includes the die must keep these bounds and must not replace
them with clock groups. They ask nothing of the board.

Simultaneous switching on the output port
-----------------------------------------

``out_data[7:0]``, ``out_frame`` and ``out_clk`` leave through
``sg13g2_IOPadOut16mA`` pads into 8 pF each, and their current returns
through the two IOVDD/IOVSS pad pairs of the east side. We estimate the bounce
on those pads below from the kit's pad Liberty and an assumed package
inductance. It is an estimate, not a simulation. No decoupling of the IO
supply was added on the die, and none was analysed.

The launch registers change only at the core edge where ``out_clk`` falls
(interface note, *Output port*), so every data edge leaves together with a
falling ``out_clk`` edge. The skew report of release 1.0 puts every data pin
within 0.365 ns of the ``out_clk`` edge launched at the same core edge on
nominal delays (run record *Skew reports of release 1.0*), well inside one
output edge. The rising
``out_clk`` edge comes half an ``out_clk`` period (8.695 ns) after the data
edges, at least 8.3 ns after them at the pins, which is more than the slowest
edge (3.1 ns at slow), so it switches alone. The worst cases are these:

- IOVSS, 10 pins: the last byte of a frame is ``0xFF`` and the idle byte after
  it clears ``out_data`` and ``out_frame``, while ``out_clk`` falls.
- IOVDD, 8 pins: ``0x00`` followed by ``0xFF`` inside a frame raises the eight
  data pins, while ``out_clk`` falls and draws on IOVSS instead.

The estimate rests on these assumptions:

- The IO supply is 3.3 V (3.0 to 3.6 V). Each corner reads the pad Liberty at
  its own IO voltage, 3.0 V at slow, 3.3 V at typical and 3.6 V at fast.
- The edge time *t* is the pad's 10-90% output transition at 8 pF,
  interpolated between the 7 pF and 9 pF columns of its tables, the faster of
  rise and fall. It hardly depends on the input transition.
- The current per pin is *I* = C dV/dt = 0.8 x 8 pF x V\ :sub:`IO` / *t*, the
  mean over the edge. We take this figure rather than the pad's 16 mA rating.
  It is the lower of the two at slow and typical. At fast it is 17.2 mA,
  because the rating is a drive current at the output levels and does not
  limit the current of an edge. The 16 mA rating would make the fast bounce
  7% lower.
- The current rises from zero to *I* within half an edge, so di/dt = 2 *I* /
  *t* a pin. The true shape follows from the pad's pre-driver, which Liberty
  does not give, and this is the least certain step.
- Each supply pin has 1 to 5 nH of bond wire and package lead. This is an
  assumption, to be replaced by the package's own figure. The two pads of a
  supply share the current equally, and mutual inductance between bond wires
  is ignored.
- Crowbar and pre-driver current are left out. By the pad's Liberty internal
  energy they add about a tenth of the load's charge (3.4 pC against 28.8 pC a
  pin at fast).

The bounce is then *V* = *N* (*L* / 2) di/dt, with *N* pins switching and two
pads sharing.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - IO supply
     - 3.0 V
     - 3.3 V
     - 3.6 V
   * - edge at 8 pF, rise and fall (10-90%)
     - 3.08, 2.92 ns
     - 2.01, 1.87 ns
     - 1.43, 1.34 ns
   * - current a pin, *I*
     - 6.6 mA
     - 11.3 mA
     - 17.2 mA
   * - di/dt a pin
     - 4.5 mA/ns
     - 12.1 mA/ns
     - 25.8 mA/ns
   * - IOVSS bounce, 10 pins, 1 nH and 5 nH
     - 0.022, 0.11 V
     - 0.060, 0.30 V
     - 0.13, 0.65 V
   * - IOVDD bounce, 8 pins, 1 nH and 5 nH
     - 0.018, 0.090 V
     - 0.048, 0.24 V
     - 0.10, 0.52 V
   * - rising ``out_clk`` alone, 1 nH and 5 nH
     - 0.002, 0.011 V
     - 0.006, 0.030 V
     - 0.013, 0.065 V
   * - charge of one edge, 10 x 8 pF x V\ :sub:`IO`
     - 240 pC
     - 264 pC
     - 288 pC
   * - Q / dV for each pair, dV = 0.1 V
     - 1.20 nF
     - 1.32 nF
     - 1.44 nF

The fast corner is the worst. With 5 nH a supply pin its IOVSS bounce is
0.65 V, 18% of the supply, and it passes the usual 0.4 V low-level noise
margin of 3.3 V CMOS (0.8 V input low less 0.4 V output low) above about
3.1 nH. At slow it stays at 0.11 V or less. The bounce moves the die's IO
rails against the board, so it appears on quiet outputs (a low ``agc_gain``
pin, which the amplifier may take at any time) and shifts the threshold of
every input pad. It also rides on the falling ``out_clk`` edge, where ringing
could cross the receiver's threshold and look like a rising edge. None of
these effects was analysed.

Only the east side has IO supply pads. The IO rails run through every pad,
filler and corner cell of the ring, so pads on the other sides draw their IO
current from the east pads through the ring and do not help to carry the
output port's current. The resistance and inductance of the ring and the
current of the other outputs (``agc_gain``, ``scan_out``) were not analysed.

Decoupling must hold the droop of the board's IO supply to an allowed dV over
one edge, C\ :sub:`dec` >> Q / dV. For 0.1 V that is 1.44 nF for each pair at
fast, so we ask for at least ten times that, about 15 nF for each
IOVDD/IOVSS pair, placed at the east side's supply pins with short and wide
connections. The port's mean current of about 5 mA (16 mW) needs bulk
capacitance on top of it. Board capacitors sit outside the package
inductance. They hold the board's IO supply but do not lower the bounce in
the table, which builds up across the bond wires and leads. Only less
inductance per supply pin, more IO supply bond wires or pads, or slower edges
lower it. If the package puts the fast bounce over the receiver's margin, a
series resistor at each output near the package lowers di/dt and damps the
trace. The outputs were timed into a lumped 8 pF at the die's pins, so a
resistor and the trace must be checked against the output port's budget
(*Board assumptions*). Slower edges on the die would need another pad cell or
more supply pads, a change of the pad ring that was not analysed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 115 MHz, lane clocks 80 MHz, ``host_clk`` 25 MHz
   * - shift
     - 1
     - 1
     - every clock pin at 25 MHz, in phase, from the tester
   * - capture
     - 1
     - 0
     - every clock pin at 25 MHz, in phase, from the tester

In test mode the reset synchronizers pass ``rst_n`` directly and the soft
resets are off. The clock gates take their test enable from ``scan_en``, so
they are open in shift and follow their enables in capture. The release 1.2
netlist has about 4,850 flops, so each chain holds about 2,400 and a load
takes about 97 us at 25 MHz.

The sign-off times func and shift. Capture is timed by ``make
layout-capture`` with the clocks and port budgets of shift, because the
sign-off's limits have no capture mode. In capture every crossing between
``core_clk`` and the lane and host clocks is a path of one cycle, and the
lane and host trees reach their flops about 0.9 ns before the core tree at
slow. Release 1.2's layout holds the hold of the crossings into ``core_clk``
(specification, *Timing budgets*). On its final database capture meets setup
by 7.2 ns or more and hold by +0.247, +0.136 and +0.067 ns at slow, typical
and fast (run record *Release 1.2*). Releases 1.0 and 1.1 fail capture hold
on those crossings (*Errata of earlier releases*).

Reset sequence
--------------

1. Bring up both supplies with ``rst_n`` low and ``core_clk`` and
   ``host_clk`` running. A lane clock may start after ``rst_n`` is released:
   until that lane's first sample reaches the core, the other lane is read
   and discarded, and the pairing search starts once both run (interface
   note, *Soft resets*).
2. Hold ``rst_n`` low for at least 1 us, well over the minimum reset pulse of
   the flops. It is taken asynchronously, so every register with a reset is
   reset at once.
3. Release ``rst_n``. Each domain leaves reset on the second edge of its own
   clock. ``out_clk`` first rises on the third ``core_clk`` edge after
   ``rst_n`` rises, and the output port sends idle bytes.
4. ``agc_gain`` starts at 32 and the AGC loop settles on the signal. The
   pairing locks once the signal is present with enough signal-to-noise
   (*Known limits and what was not checked*), after at least two passes of
   nine windows, about 62 to 71 us after the restart (specification,
   *Pairing*), and longer while the AGC is still moving. ``STATUS[0]`` shows
   the lock.
5. The first bit frame leaves about 60 us after samples start to reach the
   trellis (a survivor bank of 1,024 symbols fills in 51 us, then its
   traceback and read-out follow, specification *Trellis detector*). Its bits
   are exact from the first survivor bank that fills after the pairing has
   locked, so at most about 0.11 ms after the lock (two bank fills and the
   read-out). Both times are estimates from the specification. In the
   bench's runs workload, first_bank, noise_first, out_reset, snapshot_load
   and eq_band, the second of two exact frames in a row left the port 26 to
   56 us after the lock.

A packet that starts in the first ``host_clk`` cycle after the host receiver
has left reset is accepted.

First register writes
---------------------

The reset values suit the customer's signal (PCM/FM at 20 Mb/s, h = 0.7, a
4-pole Bessel premodulation filter at 0.7 times the bit rate, 4 samples a
bit), so the host needs to write nothing for the chip to deliver bits. The
equalizer adapts from reset (``EQ_CTRL`` = ``0x0029``). A host brings the chip
up as follows.

1. Read ``ID`` (``0x00``), which returns ``0x7431``, to check the host link.
2. Write ``SCRATCH`` (``0x01``) and read it back.
3. Read ``STATUS`` (``0x40``) until bit 0 shows the pairing locked.
4. Request a status frame (``COMMAND[0]``) or a snapshot (``COMMAND[1]``,
   with the source set in ``SNAP_CTRL`` first) as the displays need.

For another signal, ``FIR_COEF0`` to ``FIR_COEF10`` and ``LEVEL0`` to
``LEVEL7`` come from the reference model, and ``AGC_TARGET`` sets another
ADC level.

Two host rules avoid lost packets (design review, R7, and interface note,
*Where requests meet*).

- Keep at most one read outstanding. Send a read only after the register
  frame of the previous read has started on the output port. Otherwise a
  read can be held while the port is busy, and a later packet is dropped.
- After a packet that resets the host receiver (``SOFT_RESET[2]``), start the
  next packet at least 27 ``host_clk`` cycles after its last nibble: the
  reset starts 8 cycles after the last nibble and lasts 18 with the release.

Figures from the runs
---------------------

The measured figures (timing per mode and corner, clock insertion and skew,
the lane and output skew reports, power, IR drop, DRC, LVS and the bit rate)
stand in the README's table of targets, each with the run that made it, and
the run records in ``runs/`` give the detail. They are those of release 1.4,
built by ``make signoff`` from a clean checkout at commit f1d8c36, whose
whole sign-off run and release run ended SIGNOFF PASS, and its skew, clock,
capture and crosstalk reports come from the same database (run record
*Release 1.4*). Releases 1.2 (commit 0abc862) and 1.3 (commit 710d3eb), and
release 1.0, rebuilt byte for byte under its own description, are signed
off (run records *Release 1.2* and *Release 1.3*). The chip is signed off
only with SIGNOFF PASS.

Errata of earlier releases
--------------------------

Release 1.2 fixes three weaknesses that releases 1.0 and 1.1 carry (design
review, R20 to R22) and their capture hold. Release 1.4 fixes the output
port reset, which releases 1.0 to 1.3 carry (rows port-bits and
port-snapshot). A board built with an older chip must avoid the settings
below or live with the events.

.. list-table::
   :header-rows: 1

   * - id
     - setting or event that triggers it
     - what is seen
     - what the board or host must do
   * - R20
     - ``EQ_CTRL[5:2]`` (the step shift) below 7 with adaptation on, for
       example 0x0011, and level steps at the ADC (the bench used -2, -40
       and +40 dB)
     - the equalizer can settle on wrong taps (about -5,600, -6,400,
       10,000, -5,200) and never recover, so no exact bits follow. Release
       1.0 failed at 4 of 12 step timings
     - keep the shift at 7 to 11 (the reset value is 10). Release 1.2
       limits it to that range by itself, and release 1.3 to 7 to 10
   * - R21
     - a fade of a few milliseconds to well below the threshold (the bench
       used 5 ms at -2.1 dB)
     - the bit synchronizer's integrator wanders on noise up to +-12.5% of
       the bit rate, and bits come back late or not at all. Release 1.0,
       with the pairing forced, missed 0.9 ms at 2 of 5 fade timings
     - a datapath soft reset clears the integrator (specification,
       *Resets*). Whether it brings the bits back at once on 1.0 was not
       run
   * - R22
     - the board skew between the lanes moves by one or two samples without
       a restart
     - both releases move their lock after the skew, with no bound in
       their specification, and the bits paired wrong meanwhile are wrong.
       Release 1.1 once took 161 us in the bench, and up to 4.0 ms at the
       threshold in the model
     - apply ``rst_n``, a lane reset or ``COMMAND[2]`` after the move, which
       starts a new search
   * - capture
     - scan capture with every clock pin pulsed at once
     - hold fails on 48 to 147 crossings from the lane and host domains
       into ``core_clk`` (release 1.0's database, slow to fast)
     - pulse ``core_clk`` apart from the other clocks in capture, or mask
       those captures. Release 1.2's layout holds them
   * - port-bits
     - releases 1.0 to 1.3: an output port reset (``SOFT_RESET[4]``) while a
       bit frame is on the port, after its sequence number
     - the words that the cut frame had taken are lost, and the frames that
       follow in the same survivor bank start inside the cut frame's bits.
       The bank's last words that no longer fill a frame (up to 15 words,
       240 bits) are never sent. No gap shows in the sequence numbers
     - apply the output port reset only while no bit frame flows, or align
       the bit stream again after it, as after a restart. Bits cannot be
       counted from the sequence numbers across the reset
   * - port-snapshot
     - releases 1.0 to 1.3: an output port reset while a snapshot frame is
       in its last sample (bytes 254 to 257 of 258)
     - that frame is not sent again, so its index is missing from the
       snapshot. After frame 15, ``STATUS[5]`` falls about 4 bytes before
       the frame ends, and a snapshot command in those bytes starts a new
       capture
     - after an output port reset during a snapshot, check that indices 0
       to 15 all arrived, and request a new snapshot (``COMMAND[1]``) once
       ``STATUS[5]`` reads 0 if one is missing

Known limits and what was not checked
-------------------------------------

- Release 1.0's pairing unit locks only above about 20 dB of
  signal-to-noise in the ADC bandwidth (design review, R13). Releases 1.1
  and 1.2 replace it and lock from the detector's threshold of 7.9 dB up,
  within 1.5 ms, and from 14 dB up within 71 us (specification, *Pairing*).
- After an unmodulated carrier, a strong signal can take up to 4.15 ms to
  lock in releases 1.1 to 1.4 (specification, *Pairing*, *Search and lock*).
  A level-2 pass that the signal enters does not qualify with its best
  ripple below 1/4, so the level rises to 3, and two qualified passes of
  16,384-pair windows follow: the rest of the 4,096-pair pass (up to
  0.46 ms) and two passes of 1.85 ms.
- A lane clock fault before a restart can leave the pairing one sample off
  in releases 1.0 and 1.1 (design review, R14 and P2). Release 1.2 reaches
  -5 to +5 while locked, so a fault that needs an offset of 5 ends on 5, and
  only a fault that needs 6 or more stays one sample off. One lane clock cycle of 24 ns in place
  of 12.5 ns, two cycles before a lane Q restart, left the pairing 2 samples
  off the board skew (offset 4 at a skew of 2). At a skew of 3 that would
  need an offset of 5, outside -4 to +4: release 1.0 then does not lock, and
  release 1.1 locks on +4, one sample off, with ``STATUS[0]`` at 1. The case
  was found by a probe outside the bench and has no run. After a lane clock
  fault the board or host must apply ``rst_n`` or a lane reset once the
  clock is good again.
- The pairing search of release 1.1 measures a window again when
  ``agc_gain`` changed within 64 pairs before it or during it. The gain must
  reach the samples within 0.8 us of the code's change (*AGC output* of the
  interface note), amplifier settling and ADC pipeline included.
- The equalizer's limits hold for the default FIR coefficients and
  release 1.3's four taps two samples apart. FIR coefficients with P times the default output power need a
  step shift of at least 7 + log2 P, which the host must set (specification,
  *Equalizer*). Other coefficients were not run.
- Release 1.2 erratum. Release 1.2's four taps lie one sample apart and span
  3/4 of a bit, so they cannot reach the neighbouring bits. With adaptation
  on, as after reset, a release 1.2 chip gives more wrong bits than the
  bypass on an IF band limit of 7.0 MHz or narrower (4-pole Butterworth, -3
  dB at 7.0 MHz each side of the carrier): 2,606 against 2,114 in 103,680
  bits at 7.0 MHz with no noise, in the model (specification, *Equalizer*,
  *Targets*). On such a channel a host with a release 1.2 chip should set
  ``EQ_CTRL[1]`` (bypass). Release 1.3 needs no bypass there: its bits are
  exact at no noise at 7.0 MHz, also with random bits, and the chip bench
  runs a 7.0 MHz band limit and an echo on it.
- Release 1.3's equalizer is still worse than the bypass on a few channels
  of its set: a band limit of 6.0 MHz, where both leave over 10% of the bits
  wrong, and echoes of 0.7 and 0.8 of the direct path with noise
  (specification, *Equalizer*, *Known limits*). A host that knows it faces
  such a channel should set ``EQ_CTRL[1]``.
- Release 1.2's bit synchronizer tracks a bit rate within +-1,000 ppm of
  20 Mb/s. The model followed +-5,000 ppm without a slip, and slipped at
  +-7,000 ppm.
- ``make views`` gives the views of release 1.4 (view sessions: setup
  +0.614, +0.771 and +0.897 ns and hold +0.276, +0.120 and +0.054 ns at
  slow, typical and fast, run record *Release 1.4*; release 1.3 gave setup
  +0.601, +0.767 and +0.898 ns), ``make RELEASE=1.0 views`` those of release 1.0, and
  ``make eco-views`` those of the ECO chip of release 1.1, made the same way into
  ``build/eco/layout/views/``. The ECO chip's view sessions read setup
  +0.271, +0.788 and +0.907 ns and hold +0.277, +0.148 and +0.068 ns at slow,
  typical and fast, below the sign-off's +0.379 ns at slow for the reasons
  given under *Views* for release 1.0.
- Crosstalk between routed wires (signal integrity) was not analysed.
- The lane skew reports take the board's 0.5 ns edge at each input pad, as
  the constraints and the sign-off do. The flow's extraction joins each bond
  pad to its pad through 60 ohm and 1.62 pF, which would stretch the edge to
  0.9 ns. The drawn join has neither. The bond pad's six metal plates
  (Metal2 to TopMetal2) abut the pad's pin on the same six layers along a
  70 um edge, so the join is one piece of metal with no cut in its path,
  at most 0.04 ohm by the kit's sheet and cut resistances. Its Metal2 plate
  shields the five above it and holds 0.10 pF to the substrate, or at most
  0.19 pF with the Metal1 fill under it taken as grounded. The extraction's
  60 ohm are one cut each of Via4, Via3 and Via2, from the port's Metal5
  shape down to the pad's Metal2 pin, where the bond pad draws about 3,500
  cuts on each layer. Its 1.62 pF come from the bond pad's six plates, each
  taken as a wire over the substrate, far outside the widths of the rule
  file's tables. The edge at the pad is therefore the board's.
- The lane skew with OCV depends on the board's edge at the pad pin. The
  lanes stay within 0.5 ns for edges of 0.1 to 0.8 ns (0.469 ns for lane I
  and 0.471 ns for lane Q at slow at 0.8 ns), and go over at 0.9 ns (0.525
  and 0.527 ns at slow). The limit lies at about 0.85 ns by interpolation,
  so the board's 0.5 ns edge (*Board assumptions*) leaves the lanes about
  0.3 ns of edge margin. Edges below 0.1 ns were not run.
- Scan capture is timed by the project's own run and not by the sign-off
  (*Modes*). The tester's skew between clock pins was not modelled beyond
  the 50 ps hold uncertainty, and no capture patterns were generated or
  simulated.
- Package and board parasitics were not modelled. The outputs were timed into
  a lumped 8 pF at the die's pins and the inputs with 0.5 ns edges at the
  pins (*Board assumptions*), without bond wires, package leads or traces.
- IO supply noise is only the estimate of *Simultaneous switching on the
  output port*. The layout places plain filler cells and no decoupling
  cells, so neither supply has decoupling on the die beyond the own
  capacitance of the cells and the grid, which was not estimated. Only the
  static IR drop was checked, not the dynamic drop.
- ESD protection is that of the kit's pad cells. No chip-level ESD check
  (discharge paths between pads, and between the core and IO supplies) and
  no latch-up check were run.
- The sign-off power figure (44.2 mW) is not split by supply, so the IO
  supply's share of it is not known. The 16 mW of the output port in
  *Supplies* is an estimate.
- Timing used the kit's three corners, each with its own pairing of core and
  IO supply (1.08 V with 3.0 V at 125 C, 1.2 V with 3.3 V at 25 C, 1.32 V
  with 3.6 V at -40 C). A slow core with a fast IO supply, or the reverse,
  was not timed. The kit has no -40 C view of the SRAM macros, so the fast
  corner reads their -55 C Liberty (specification, *Memories*).
- The equalizer adapts from reset (*First register writes*). The chip bench
  trains it on a 7.0 MHz band limit and an echo of 0.7 two bits late, from
  the model's channel tables, and checks exact bits after the training and
  wrong bits through the bypass. It runs no noise on those channels, and the
  never-worse target rests on the model alone.
- On those channel tables the pairing unit locked 0.27 to 1.2 ms after
  ``rst_n``, or not within 1.4 ms, in trial runs of the chip bench, against
  about 62 us on the clean signal: a band limit or an echo leaves envelope
  ripple at the right offset too. The bench's channel runs therefore lock on
  the clean signal first. A host that restarts the chip on such a channel
  should expect a slow lock, or force the offset (``ALIGN_CTRL``) if it is
  known.
- The first host rule of *First register writes* rests on the failing case
  of design review R7, which no bench run repeats yet.
- The bench run that drops the signal by 28 dB while the pairing is locked
  does not check that the pairing stays locked (design review, R6).
