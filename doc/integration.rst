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
specification (*Vaxjo-TMRX specification*). The figures here that do not come
from those two are estimates; the measured ones are listed at the end.

Deliverables
------------

The Makefile builds every view from a clean checkout. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1

   * - item
     - content
   * - GDS
     - the routed chip with seal ring and metal fill
   * - netlist
     - the final Verilog netlist of ``tmrx_chip``, pads included, scan chains
       stitched
   * - constraints
     - one SDC for each mode (func, shift) and the file of derates,
       uncertainty and board loads that both read
   * - LEF, Liberty
     - abstract and timing views of ``tmrx_chip`` from the routed database,
       at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - SPEF
     - parasitics of the routed layout
   * - pinout
     - the table below, with pad cells and instance names in the
       specification (*Pads*)
   * - skew reports
     - per lane, data-to-clock skew at the capture flops, rising and falling
       data apart, and data-to-clock skew at the output pins, in func at
       slow and fast
   * - sign-off report
     - the verdict and figures of the sign-off command on the routed design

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
  pad ring. Decoupling for the IO supply belongs near the east side.
- Static IR drop is at most 3% on each rail, measured on the die from the
  supply pads. The design is flat, so the whole 3% is this level's, and
  package and board drops come on top of it.
- The core draws about 24 mW at the typical corner (an estimate from activity
  and the kit's Liberty, specification *Power grid and IR drop*). The output
  port adds about 16 mW on IOVDD at 8 pF: ``out_clk`` takes 8 pF x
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

Inside the die every crossing between ``core_clk`` and the lane or host
clocks is bounded by set_max_delay 8.0 with -ignore_clock_latency and a hold
false path, and ``rst_n`` and the scan inputs are bounded the same way. A
timing run that includes the die must keep these bounds and must not replace
them with clock groups. They ask nothing of the board.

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

In test mode the clock gates are open, the reset synchronizers pass ``rst_n``
directly and the soft resets are off. A load of the two chains (about 2,000
flops each) takes about 80 us at 25 MHz. Only func and shift are timed, so
the tester's capture cycles between loads are outside the sign-off.

Reset sequence
--------------

1. Bring up both supplies with ``rst_n`` low and all four input clocks
   running.
2. Hold ``rst_n`` low for at least 1 us, well over the minimum reset pulse of
   the flops. It is taken asynchronously, so every register with a reset is
   reset at once.
3. Release ``rst_n``. Each domain leaves reset on the second edge of its own
   clock. ``out_clk`` starts on the first core cycle after the release, and
   the output port sends idle bytes.
4. ``agc_gain`` starts at 32 and the AGC loop settles on the signal. The
   pairing locks once the signal is present, after at least two passes of
   seven windows (45 us), longer while the AGC is still moving. ``STATUS[0]``
   shows the lock.
5. The first bit frame leaves about 60 us after samples start to reach the
   trellis (a survivor bank of 1,024 symbols fills in 51 us, then its
   traceback and read-out follow). Its bits are right once the pairing has
   locked.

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

Two host rules avoid lost packets (design review, R7 and R8).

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
the run records in ``runs/`` give the detail. The sign-off verdict is given
there too: the chip is signed off only with SIGNOFF PASS.
