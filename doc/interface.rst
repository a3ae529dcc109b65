Vaxjo-TMRX interface
====================

This note gives what is seen at the pins and in the registers of ``tmrx_chip``.
The chip takes 10-bit I and Q samples on two forwarded lane clocks, configuration
packets on a 4-bit host port, and returns detected bits, status, register values
and I/Q snapshots as frames on an 8-bit output port. Everything here can be
checked from the pins.

Ports
-----

All signal pins go through the pad ring. Inputs use ``sg13g2_IOPadIn``, the
output port and ``scan_out`` use ``sg13g2_IOPadOut16mA`` and the AGC word uses
``sg13g2_IOPadOut4mA``. Every output is specified into 8 pF.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``core_clk``
     - in
     - own
     - 115 MHz core clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``adc_i_clk``, ``adc_q_clk``
     - in
     - own
     - 80 MHz lane clocks, forwarded by the dual ADC
   * - ``adc_i_data[9:0]``, ``adc_q_data[9:0]``
     - in
     - lane clock
     - samples in two's complement, taken on the rising edge of the lane clock
   * - ``host_clk``
     - in
     - own
     - 25 MHz host clock
   * - ``host_frame``
     - in
     - ``host_clk``
     - high for every nibble of a packet
   * - ``host_data[3:0]``
     - in
     - ``host_clk``
     - packet nibbles, most significant nibble first
   * - ``agc_gain[5:0]``
     - out
     - ``core_clk``
     - IF amplifier gain code, 1 dB a step, 0 is the lowest gain
   * - ``out_clk``
     - out
     - ``core_clk`` / 2
     - 57.5 MHz forwarded clock of the output port
   * - ``out_data[7:0]``, ``out_frame``
     - out
     - ``out_clk``
     - output byte and frame flag; they change where ``out_clk`` falls and
       are taken by the receiver where it rises
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - static in function
     - 1 during scan shift: clock gates open
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - all clocks in shift
     - the two scan chains

In functional mode ``test_mode`` and ``scan_en`` are held at 0.

Lane ports
----------

Each lane takes one sample on every rising edge of its own clock. Both lanes
run at the same frequency with an unknown phase between them, and the board may
delay one lane by up to 3 samples against the other. The chip pairs the lanes by
itself (see *Pairing* below). A sample is written into the lane's FIFO unless
the lane is in reset or the FIFO is full. A full FIFO drops the sample and counts
an overflow in ``OVERFLOW_I`` or ``OVERFLOW_Q``. With both lane clocks at 80 MHz
and the core at 115 MHz no overflow can occur.

AGC output
----------

``agc_gain`` is the gain code of the IF amplifier. The integration assumes
1 dB of gain for each code step. The word changes at most once every 8 core
cycles in every case, rst_n and every soft reset included. It is reset to 32
by ``rst_n`` only. In normal operation it changes 4 cycles after the end of a
256-pair window and moves by at most 6 codes at a time. The one exception to
the 8-cycle rule is the assertion of ``rst_n``, which sets 32 at once.
The new gain must reach the ADC samples within 64 sample periods (0.8 us) of
the code's change, amplifier settling and ADC pipeline included, because the
pairing search measures a window again only within that time of a change.

Host port
---------

A packet is a run of nibbles taken on the rising edges of ``host_clk`` while
``host_frame`` is high. The most significant nibble of each field comes first.
``host_frame`` must be low for at least one ``host_clk`` cycle between packets.

.. list-table::
   :header-rows: 1

   * - packet
     - nibbles
     - fields in order
   * - write
     - 11
     - command ``0x1``, address (2 nibbles), data (4 nibbles), CRC (4 nibbles)
   * - read
     - 7
     - command ``0x2``, address (2 nibbles), CRC (4 nibbles)

The CRC is CRC-16/CCITT with polynomial ``0x1021``, initial value ``0xFFFF``,
no reflection and no final inversion, over the bits of all nibbles ahead of the
CRC, most significant bit first. For example the write of ``0x1234`` to address
``0x01`` is the nibble string ``1 0 1 1 2 3 4`` followed by its CRC.

A packet is accepted when its command is known, its length is exactly that of
its command and its CRC matches. Any other packet is dropped and counted in
``PACKET_ERRORS``. Accepted packets are counted in ``PACKETS_OK``.

An accepted packet is passed to the core by a four-phase request and
acknowledge handshake with two-flop synchronizers each way, which takes 6
``host_clk`` cycles. That is less than the shortest packet and its gap (8
cycles), so back-to-back writes are never refused. The receiver holds one
further packet while a handshake is in progress. Packets are carried out in
the order of arrival, and a write takes effect in the core before any later
packet.

A read is answered with a register frame on the output port. The value is
taken when the read is acknowledged, so a read that follows a write to the
same address returns the written value. A read is not acknowledged until the
frame of the previous read has started, which can take up to 518 core cycles
while a snapshot frame is on the port. The host must therefore keep at most one
read outstanding, and wait for its register frame before the next read. A
packet that completes while one packet waits in the receiver and another is in
its handshake is dropped and counted in ``PACKET_ERRORS``.

Registers
---------

Registers are 16 bits wide at 8-bit addresses. A write to a read-only or
unused address is ignored. A read of an unused address, or of a write-only
register, returns 0. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x7431``
     - chip identifier
   * - ``0x01``
     - ``SCRATCH``
     - RW
     - ``0x0000``
     - free for the host
   * - ``0x02``
     - ``SOFT_RESET``
     - WO
     - 
     - [0] lane I, [1] lane Q, [2] host receiver, [3] datapath, [4] output port
   * - ``0x03``
     - ``COMMAND``
     - WO
     - 
     - [0] send a status frame, [1] take a snapshot, [2] restart the pairing search
   * - ``0x04``
     - ``ALIGN_CTRL``
     - RW
     - ``0x0000``
     - [0] force the offset, [4:1] forced offset, two's complement, -4 to +4
   * - ``0x05``
     - ``AGC_CTRL``
     - RW
     - ``0x0020``
     - [5:0] manual gain code, [6] manual (drive [5:0] in place of the loop)
   * - ``0x06``
     - ``AGC_TARGET``
     - RW
     - ``0x15F9``
     - target of the window mean of (I\ :sup:`2` + Q\ :sup:`2`) / 16
   * - ``0x07``
     - ``EQ_CTRL``
     - RW
     - ``0x0029``
     - [0] adapt, [1] bypass, [5:2] step shift, 7 to 10 (0 to 6 act as 7 and
       11 to 15 as 10, and read back as written). FIR coefficients with more
       output power than the reset values need a larger shift (Vaxjo-TMRX
       specification, *Equalizer*)
   * - ``0x08``
     - ``BITSYNC_CTRL``
     - RW
     - ``0x00A5``
     - [3:0] proportional shift, [7:4] integral shift. At the reset shifts the
       bit synchronizer tracks a bit rate within +-1,000 ppm of 20 Mb/s
   * - ``0x09``
     - ``SNAP_CTRL``
     - RW
     - ``0x0000``
     - [0] source: 0 raw I/Q, 1 post-detection
   * - ``0x10`` to ``0x1A``
     - ``FIR_COEF0`` to ``FIR_COEF10``
     - RW
     - see below
     - [11:0] coefficient, two's complement, read back sign-extended
   * - ``0x20`` to ``0x27``
     - ``LEVEL0`` to ``LEVEL7``
     - RW
     - see below
     - trellis reference level, two's complement, in FIR output units
   * - ``0x40``
     - ``STATUS``
     - RO
     - 
     - [0] pairing locked, [4:1] pairing offset, [5] snapshot busy,
       [6] lane I read side held, [7] lane Q read side held,
       [8] datapath reset pulse
   * - ``0x41``
     - ``AGC_GAIN``
     - RO
     - ``0x0020``
     - [5:0] the code on ``agc_gain``
   * - ``0x42``
     - ``OVERFLOW_I``
     - RO
     - ``0x0000``
     - lane I FIFO overflows, saturating
   * - ``0x43``
     - ``OVERFLOW_Q``
     - RO
     - ``0x0000``
     - lane Q FIFO overflows, saturating
   * - ``0x44``
     - ``HIGH_WATER``
     - RO
     - ``0x0000``
     - [4:0] highest lane I FIFO occupancy seen, [12:8] the same for lane Q
   * - ``0x45``
     - ``PACKET_ERRORS``
     - RO
     - ``0x0000``
     - dropped packets, saturating
   * - ``0x46``
     - ``PACKETS_OK``
     - RO
     - ``0x0000``
     - accepted packets, wrapping. A read returns the count before that
       read
   * - ``0x47``
     - ``BIT_FRAMES``
     - RO
     - ``0x0000``
     - every bit frame started, cut ones included, as the sequence number
       counts them, wrapping

Status registers ``0x41`` to ``0x47`` are cleared by ``rst_n`` only. The
forced pairing offsets -8 to -5 act as -4, and +5 to +7 as +4, also where
``STATUS`` read -5 or +5 after the lock check moved the lock there.

The reset values of the FIR coefficients and trellis levels suit the
customer's signal: PCM/FM at 20 Mb/s, h = 0.7, a 4-pole Bessel premodulation
filter at 0.7 times the bit rate, 4 samples a bit. They are generated by the
reference model (``model/pcmfm.py``), which also writes ``rtl/tmrx_defaults.vh``.

.. list-table::
   :header-rows: 1

   * - register
     - reset
   * - ``FIR_COEF0`` to ``FIR_COEF10``
     - -5, -3, 8, 25, 13, -50, -106, -28, 241, 569, 720
   * - ``LEVEL0`` to ``LEVEL7``
     - -5617, -5731, 5344, 5224, -5218, -5344, 5734, 5611

``FIR_COEF10`` is the centre tap, and ``FIR_COEF``\ *k* is also tap 20 - *k*.
``LEVEL``\ *n* is the level for the bits b[k-1], b[k], b[k+1] with n =
4 b[k-1] + 2 b[k] + b[k+1].

Soft resets
-----------

A write of 1 to a bit of ``SOFT_RESET`` resets one domain alone. Bits may be
combined in one write. The reset is a self-timed pulse of 16 cycles of the
target domain's clock, and the domain's reset synchronizer adds 2 cycles at
the release, so the domain is in reset for 18 cycles. It starts after the
write's handshake has completed, so a reset of the host receiver cannot hold
the host port off. A lane reset starts about 220 ns after the write packet's
last nibble, as the core sees the write's handshake end. Counted in edges of
the lane's clock from there, the lane takes the request on the second edge, is
in reset from the third edge to the 21st and answers on the 23rd. The lane's
FIFO read side is released 3 core cycles after that answer, about 530 ns after
the packet's last nibble (520 to 530 ns in the bench's resets run), so a lane
whose clock stops keeps its read side held (``STATUS[6]`` or ``[7]``). After
``rst_n`` every domain starts as after its own soft reset has ended, so no
read side is held (``STATUS[6]`` and ``[7]`` read 0), and the pairing search
starts as after a lane reset. A lane clock may start after ``rst_n`` is
released. Until that lane's first sample reaches the core, the other lane is
read and discarded, and the search starts once both run.

.. list-table::
   :header-rows: 1

   * - domain
     - what is reset
     - what is seen
   * - lane I, lane Q
     - the lane's capture and FIFO write side (16 lane clock cycles), and the
       FIFO read side in the core until the lane's reset has ended
     - the lane writes no sample. While the lane is in reset, the samples of
       the other lane are read and discarded, so neither FIFO overflows. When
       the first new sample of the lane reaches the core, the backlog of the
       other lane is discarded and the pairing search starts again, unless the
       offset is forced. Bits are wrong or
       missing until the pairing locks again
   * - host receiver
     - the packet receiver (16 ``host_clk`` cycles)
     - ``host_frame`` is ignored. A packet cut by the reset is lost. If
       ``host_frame`` is still high when the reset ends, the rest of the cut
       packet is taken as a packet and dropped as an error. A packet that starts
       in the first cycle after the reset is accepted
   * - datapath
     - every core unit but the registers, the host handshake, the lane read
       sides, the pairing unit, the output framer and the ``agc_gain`` output
       register (16 core cycles)
     - pairs are discarded. Filters, equalizer taps, the bit synchronizer and
       the trellis start again, and which pair gives the first discriminator
       step after the reset is free. ``agc_gain`` holds its word, and the AGC
       loop starts again from it. A bit or snapshot frame being sent ends
       early, unless the framer has taken its last word. A datapath reset
       ends a snapshot: ``STATUS[5]`` falls and no further snapshot frame is
       sent
   * - output port
     - the framer and the output launch registers (16 core cycles)
     - ``out_data`` is 0 and ``out_frame`` low. ``out_clk`` keeps running.
       The frame being sent is abandoned, and ``out_frame`` stays low until a
       new frame starts (*Where requests meet*)
   * - rst_n
     - every domain
     - as all of the above together, and every register to its reset value

Pairing
-------

I and Q are paired in the core. After ``rst_n``, after a lane reset and on
``COMMAND[2]``, the pairing unit searches the offset of Q against I from -4 to
+4 samples. That covers a board skew of up to 3 samples between the lanes plus
the one sample by which a restart can move the lanes' first samples, since
each lane restarts on its own clock.

At each offset the unit measures the envelope ripple, the variance of
I\ :sup:`2` + Q\ :sup:`2` over its squared mean, after summing each lane over
two adjacent samples. A pass measures all nine offsets with windows of 256
pairs at first. A pass that does not decide is followed by one with windows
four times longer, up to 16,384 pairs, so that a weak signal is measured long
enough and a strong one locks as fast as in release 1.0. The unit locks when
the same offset is best in two passes in a row, with the next offset worse by
at least 1/2, 1/4, 1/8 or 1/16 of the best ripple for the four window
lengths, the best ripple below 1/4 and the next at least 1/16. Noise alone
reads a ripple near 1 and an unmodulated carrier near 0 at every offset, so
the unit locks on neither. A window in which ``agc_gain`` changed, or that
starts within 64 pairs of a change, is measured again.

The unit locks within 1.5 ms at a signal-to-noise ratio of 7.9 dB in the ADC
bandwidth (the detector's threshold for a bit error rate of 1e-4) and above,
and within 71 us from 14 dB upward, as release 1.0 does.

Once locked, the unit keeps checking its offset against the two neighbours
by the same rule, and moves the lock by one sample when a neighbour wins two
passes in a row, with ``STATUS[0]`` staying 1. The check reaches -5 and +5,
one sample beyond the search, so ``STATUS[4:1]`` can read -5 or +5 after a
lane clock fault. A board skew that moves by one or two samples is followed
within the times of the specification (*Skew following*). The bits sent
meanwhile can be wrong, and after a move of two samples the bit stream can be
shifted by some bits, so the host aligns it again. A fade never moves or
drops the lock. ``rst_n``, a lane reset, ``COMMAND[2]`` and a forced offset end
the lock and start a new search. A restart
during a fade searches again and locks once the signal is back.
``ALIGN_CTRL`` can force the offset, which then holds regardless of the
search, and ``STATUS[0]`` reads 0 while it is forced. Clearing the force
starts a new search. ``STATUS`` shows the lock and the offset in use, in the
same fields as in release 1.0.

A positive offset means that Q is delayed against I by that many samples
(the board delivers Q late).

Release 1.0 locked only above about 20 dB (a ratio of 4 between the two
lowest ripples of 256-pair windows, the best below 1/16), and started a new
search after four windows above 1/16.

Output port
-----------

The output port sends one byte per ``out_clk`` cycle. ``out_clk`` is
``core_clk`` divided by 2. It first rises on the third ``core_clk`` edge
after ``rst_n`` rises, and only ``rst_n`` stops it. ``out_data`` and
``out_frame`` change only where ``out_clk`` falls, so they are stable around
its rising edge. Between frames the port sends idle bytes: ``out_data`` = 0 with
``out_frame`` low. ``out_frame`` is high for every byte of a frame, and at
least one idle byte separates two frames.

The first byte of a frame gives its type.

.. list-table::
   :header-rows: 1

   * - frame
     - type
     - bytes
     - contents after the type byte
   * - bit
     - ``0xB1``
     - 34
     - sequence number (wrapping), then 32 bytes holding 256 detected bits in
       the order of transmission, the first in bit 7 of the first byte
   * - register
     - ``0xA2``
     - 4
     - address, data high byte, data low byte
   * - status
     - ``0x5A``
     - 17
     - registers ``0x40`` to ``0x47``, each high byte first. Each register is
       taken, both bytes at once, as the frame reaches it
   * - snapshot
     - ``0xC3``
     - 258
     - frame index 0 to 15, then 64 samples of 4 bytes

A snapshot is sent as 16 frames of 64 samples in the order of capture. Each
sample is 4 bytes, most significant first: for raw I/Q, I and then Q, each
sign-extended to 16 bits; for post-detection, the discriminator output and
then the FIR output whose newest input it is, each 16 bits.

Frames wait for one another only at frame boundaries. At each boundary the
framer sends, in order of priority, a waiting bit frame, a register frame, a
status frame, then the next snapshot frame. A bit frame therefore waits at most
one snapshot frame and its idle byte, 259 byte slots or 518 core cycles.

A frame that a datapath reset cuts short is shorter than its type's length,
and the receiver must drop it. The sequence number of bit frames shows any bit
frame that was lost.

Snapshot
--------

``COMMAND[1]`` starts a snapshot. The source in ``SNAP_CTRL`` is taken at that
moment. The unit captures 1,024 consecutive samples of the source, then sends
them as 16 snapshot frames. ``STATUS[5]`` is high from the command until the
last byte of frame 15 has been launched on the port. A snapshot command while
``STATUS[5]`` is high is ignored, and one after it starts a new snapshot. A
write of ``SNAP_CTRL`` during a snapshot takes effect at the next one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write during snapshot capture or readout
     - the write takes effect at once, except ``SNAP_CTRL`` (next snapshot)
   * - snapshot command during a snapshot
     - ignored
   * - status request or read while a frame is being sent
     - queued, one of each kind, and sent at a frame boundary by priority.
       A second status request before the first is sent is merged with it.
       Reads are not merged: each is answered in order, and the next read packet
       is not acknowledged until its predecessor's frame has started
   * - soft reset of the host receiver by a packet
     - the reset starts after that packet's handshake, so the packet itself is
       carried out. The reset starts 8 ``host_clk`` cycles after the packet's
       last nibble and lasts 18 cycles with the synchronizer's release.
       Packets sent during the reset are ignored, so the host starts the next
       packet at least 27 cycles after the last nibble
   * - soft reset of a lane during pairing search
     - the search starts again once the lane's first new sample arrives
   * - datapath reset during a bit frame
     - the frame ends early and its bits are lost
   * - output port reset during any frame
     - the frame is abandoned; a queued register or status frame stays
       queued, and an abandoned snapshot frame is sent again in full, at any
       byte of the cut, under its index. A bit frame cut after its sequence
       number has been launched is lost with that number, and the next bit
       frame carries the next number and the bits that follow the lost
       frame's 256 bits. A bit frame cut in its type byte is sent again whole
       under its number. A frame whose last byte is launched at the edge where
       the reset starts is complete and is not sent again. A cut of snapshot
       frame 15 keeps ``STATUS[5]`` high until frame 15 has been sent whole
   * - equalizer bank swap
     - a block of 512 samples is filtered in 512 cycles and arrives in 736,
       so a pass always ends before the next bank fills
   * - trellis bank swap
     - a bank fills in about 5,900 core cycles. From the swap, the 32 symbols
       that start the traceback, the traceback, the bit read-out and the
       longest wait at the output port take about 1,300
