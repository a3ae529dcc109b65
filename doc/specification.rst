Vaxjo-TMRX specification
========================

Vaxjo-TMRX is a PCM/FM telemetry demodulator in IHP SG13G2. A dual ADC delivers
10-bit I and Q samples at 80 MS/s on two forwarded clocks, and the chip returns
detected bits at 20 Mb/s, status and I/Q snapshots in a framed byte stream. The
core runs at 115 MHz and takes one complex sample per cycle, so 80 MS/s
occupies 70% of its cycles. The chip is one flat level, ``tmrx``: the top
``tmrx_chip`` holds the 64-pad ring and the core ``tmrx_core``.

The pins, registers, packets and frames are given in the interface note
(*Vaxjo-TMRX interface*). This note gives the units, their timing and the
physical plan.

Data flow
---------

Samples move left to right across the die. The lanes enter at the top and the
left, the demodulator runs through the middle and the output port leaves on the
right.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - I and Q lane
     - ``tmrx_lane_rx`` (2)
     - lane clock
     - capture flops at the pads, 16-deep flop FIFO storage, Gray write pointer
   * - lane FIFO read side
     - ``tmrx_lane_fifo`` (2)
     - ``core_clk``
     - pointer synchronizers, read pointer, occupancy
   * - pairing
     - ``tmrx_iq_align``
     - ``core_clk``
     - alignment buffer of 4 samples a lane, offset search and lock
   * - AGC
     - ``tmrx_agc``
     - ``core_clk``
     - mean of I\ :sup:`2` + Q\ :sup:`2` over 256 pairs, gain code
   * - limiter and discriminator
     - ``tmrx_cordic``, ``tmrx_discriminator``
     - ``core_clk``
     - vectoring CORDIC (12 iterations, 14 bits), phase difference with wrap
   * - post-detection FIR
     - ``tmrx_pd_fir``
     - ``core_clk``
     - symmetric, 21 taps, 11 programmable 12-bit coefficients, pre-add folded
   * - equalizer
     - ``tmrx_equalizer``
     - ``core_clk``
     - ``EQ_TAPS`` taps in parallel, block LMS on 512-sample blocks in two
       ping-pong 512x16 SRAMs
   * - bit synchronizer
     - ``tmrx_bitsync``
     - ``core_clk``
     - cubic Farrow interpolator, Gardner detector, PI loop filter, NCO
   * - trellis detector
     - ``tmrx_trellis``
     - ``core_clk``
     - 4 states, 3-symbol window, 8 reference levels, survivors in two
       256x16 SRAMs
   * - snapshot
     - ``tmrx_snapshot``
     - ``core_clk``
     - 1,024 samples in two 512x32 SRAMs
   * - host receiver
     - ``tmrx_host_rx``
     - ``host_clk``
     - nibble packets, CRC-16, request and acknowledge into the core
   * - registers
     - ``tmrx_regs``
     - ``core_clk``
     - configuration, soft resets, status counters
   * - output framer and port
     - ``tmrx_out_framer``, ``tmrx_out_port``
     - ``core_clk``
     - frames by priority, ``out_clk`` register, phase register, 9 launch
       registers
   * - infrastructure
     - ``tmrx_sync``, ``tmrx_reset_sync``, ``tmrx_clock_gate``,
       ``tmrx_sram_512x16``, ``tmrx_sram_256x16``, ``tmrx_sram_512x32``
     - all
     - synchronizers, reset synchronizers, clock gates, SRAM wrappers

Datapath registers advance on a sample-valid enable. Each stage group sits
behind one ``tmrx_clock_gate`` (``sg13g2_slgcp_1``, its test enable on
``scan_en``), so a group's flops are clocked only in cycles with a sample.
Feedback loops count in core cycles, not samples.

Streams between units
---------------------

Every stream is a valid strobe with data, one item per cycle at most, and no
back-pressure unless a ready is listed. Signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - format
   * - ``tmrx_lane_fifo``
     - ``tmrx_iq_align``
     - ``avail``, ``data[9:0]``, ``pop`` (show-ahead), ``restart``
     - ADC sample. ``restart`` pulses for one cycle when the read side leaves a
       lane reset
   * - ``tmrx_iq_align``
     - AGC, CORDIC, snapshot
     - ``pair_valid``, ``pair_i[9:0]``, ``pair_q[9:0]``
     - aligned pair
   * - ``tmrx_cordic``
     - ``tmrx_discriminator``
     - ``phase_valid``, ``phase[13:0]``
     - angle, a full turn is 2\ :sup:`14`
   * - ``tmrx_discriminator``
     - FIR, snapshot
     - ``disc_valid``, ``disc_data[15:0]``
     - phase step per sample, wrapped to -2\ :sup:`13` .. 2\ :sup:`13` - 1,
       sign-extended
   * - ``tmrx_pd_fir``
     - equalizer, snapshot
     - ``fir_valid``, ``fir_data[15:0]``
     - (sum of coefficient times sample) >> 9, rounded and saturated, so unity
       DC gain (coefficients summing to 2,048) gives 4 LSB a phase LSB
   * - ``tmrx_equalizer``
     - ``tmrx_bitsync``
     - ``eq_valid``, ``eq_data[15:0]``
     - FIR units; in bursts of one a cycle
   * - ``tmrx_bitsync``
     - ``tmrx_trellis``
     - ``sym_valid``, ``sym_data[15:0]``
     - value at the symbol centre, FIR units
   * - ``tmrx_bitsync``
     - ``tmrx_equalizer``
     - ``train_valid``, ``train_index``, ``train_error[15:0]``
     - training error at a symbol centre (see *Equalizer*)
   * - ``tmrx_trellis``
     - ``tmrx_out_framer``
     - ``bits_valid``, ``bits_word[15:0]``, ``bits_ready``, ``bits_frame``
     - 16 detected bits, first in bit 15. ``bits_frame`` is high while at
       least 16 words are ready, a whole bit frame
   * - ``tmrx_snapshot``
     - ``tmrx_out_framer``
     - ``snap_valid``, ``snap_word[31:0]``, ``snap_ready``, ``snap_frame``
     - one sample; ``snap_frame`` as for bits, with 64 words

Number formats
--------------

- ADC samples: 10-bit two's complement, full scale +-511.
- CORDIC: I and Q sign-extended to 14 bits, pre-rotated into the right half
  plane, then 12 micro-rotations. The angle has 14 bits to a turn. The
  magnitude is not used, so the unit is also the limiter.
- Discriminator: the difference of successive angles, modulo 2\ :sup:`14`. At
  h = 0.7 and 4 samples a bit the peak deviation of 7 MHz gives 1,434 LSB.
- FIR: pre-add of the 10 tap pairs (15 bits), 11 products of 15 x 12 bits, an
  adder tree, then the shift of 9 with rounding and saturation to 16 bits.
- Equalizer: taps are Q2.14 (16 bits, 16,384 is 1.0). After any reset every
  tap is 0 but the centre tap (index ``EQ_TAPS`` / 2), which is 1.0. The
  output is (sum of tap times sample) >> 14, rounded and saturated to 16 bits.
- Trellis levels and symbol values are in FIR output units. With the default
  coefficients a run of ones reads about +5,900.

Pairing
-------

The lane FIFO read sides present one sample each. ``tmrx_iq_align`` pops both
lanes together whenever both have a sample, writes them into its alignment
buffers (4 samples a lane) and issues a pair delayed by the offset: for offset
*k* > 0 the pair is I(n) with Q(n + k), taken by delaying I by *k*; for
*k* < 0, Q is delayed by -*k*. The offset is applied in these buffers, so it
adds nothing to FIFO occupancy.

The search, lock and restart rules are those of the interface note. The ripple
of one offset compares var(P) / mean(P)\ :sup:`2` with P = I\ :sup:`2` +
Q\ :sup:`2`, evaluated by cross multiplication so that no division is needed.
Normalising makes the figure independent of the signal level, so a window
measured while the AGC is still moving cannot beat the right offset measured
later by being weaker.

After a lane leaves reset (``restart``), the unit waits for the lane's first
new sample, discards every sample waiting in the other lane's FIFO, and
restarts the search. The lanes and their read sides keep running through a
datapath reset.

AGC
---

At the end of each window of 256 pairs, the mean of (I\ :sup:`2` + Q\ :sup:`2`)
/ 16 is compared with ``AGC_TARGET``. Below 1/4 of the target the code rises by
6, below 1/2 by 3 and below 0.84 by 1. Above 4 times it falls by 6, above 2
times by 3 and above 1.19 times by 1. It is clamped to 0 .. 63. The deadband
of +-0.75 dB is wider than half a step, so the loop settles without a limit
cycle. With windows of 256 pairs the code changes at most every 256 cycles,
and the output register is loaded only at a window's end or from the manual
code when ``AGC_CTRL[6]`` is set, at most once per 8 cycles (a change of the
manual code is held off until 8 cycles after the last change).

Bit synchronizer loop
---------------------

The interpolator runs at 2 points a symbol (centre and midpoint) for the
Gardner detector. The NCO advances once per input sample by 1/4 of a symbol
plus the loop filter's correction, and its overflow gives the strobe and the
fractional interval mu for the interpolator.

The loop is 7 core cycles long, from the interpolator output register to the
NCO register that steers the interpolator:

.. list-table::
   :header-rows: 1

   * - cycle
     - register stage
   * - 1
     - interpolator output (centre and midpoint values)
   * - 2
     - Gardner error: difference of the two centres
   * - 3
     - Gardner error: product with the midpoint
   * - 4
     - loop filter: proportional and integral terms
   * - 5
     - loop filter: sum
   * - 6
     - NCO accumulate
   * - 7
     - mu and strobe register

Samples arrive in bursts of up to one a cycle, so the correction reaches the
NCO at most 7 samples after the point that caused it, under two symbols. The
loop gains (``BITSYNC_CTRL``) are small enough for that delay to leave the
loop stable.

Equalizer
---------

The equalizer works on blocks of 512 FIR samples. The FIR writes one bank while
the equalizer reads the other. A block takes 736 core cycles to arrive at
80 MS/s. When a bank is full, the banks swap, and the equalizer reads the full
bank once, in 512 consecutive cycles, filtering each sample with the current
taps and sending the output to the bit synchronizer in one burst.

The training target comes from the bit synchronizer. At each symbol centre it
forms a tentative decision from the signs of three successive symbol values
(b[k-1], b[k], b[k+1]), takes the trellis level that they select, and returns
the error (symbol value minus level) with the index of the equalizer output
sample nearest the centre. The equalizer keeps the last 32 input sample
vectors of the burst in a delay line, so the gradient sum_k e_k x(n_k - j) is
accumulated for each tap j over the block, only at symbol centres. The added
latency is that of the bit synchronizer plus one symbol, under 32 cycles,
so a block's training completes within 544 of its 736 cycles. At the block
end the taps move by the gradient times 2\ :sup:`-shift` (``EQ_CTRL[5:2]``),
when ``EQ_CTRL[0]`` is set. ``EQ_CTRL[1]`` bypasses the filter.

Trellis detector
----------------

The detector has 4 states, (b[k-1], b[k]), and each state has 2 branches,
b[k+1] = 0 or 1, whose expected value is ``LEVEL``\ *n* with n = 4 b[k-1] +
2 b[k] + b[k+1]. Branch metrics are absolute differences, path metrics are
16 bits, kept in range by subtracting the smallest each symbol.

Each symbol gives 4 decision bits, one a state. Every 4 symbols one 16-bit
word goes into the active survivor bank (256 words, 1,024 symbols). The newest
32 symbols of decisions are also held in flops. When a bank is full the banks
swap. Once the next 32 symbols have arrived, traceback starts from the best
state through those flops, so it enters the full bank on a merged path, and
reads the bank backwards, 256 reads. Decoded bits are written back, 16 to a
word, into words already read (64 writes), then read forward in order of
transmission for the framer (64 reads). That takes under 600 core cycles
against about 5,900 cycles to fill a bank.

Output
------

``tmrx_out_framer`` chooses frames by the priority of the interface note.
``tmrx_out_port`` holds the ``out_clk`` register, which drives only its pad,
a copy of it as the phase register, which drives the load enables, and the 9
launch registers. Both registers toggle every core cycle and are reset by
``rst_n`` only. The launch registers load on the core edge where ``out_clk``
falls, so data and clock leave through the same flop type.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - function period
     - shift period
   * - ``core_clk``
     - pad at the bottom-left corner
     - 8.695 ns
     - 40 ns
   * - ``adc_i_clk``
     - I-lane pad, top edge
     - 12.5 ns
     - 40 ns
   * - ``adc_q_clk``
     - Q-lane pad, left edge
     - 12.5 ns
     - 40 ns
   * - ``host_clk``
     - host pad, bottom edge
     - 40 ns
     - 40 ns
   * - ``out_clk``
     - ``core_clk`` / 2 on its port
     - 17.39 ns
     - 80 ns

The lane and host clocks are asynchronous to ``core_clk`` and to each other.
Each crossing has a two-flop synchronizer (``tmrx_sync``). The lane FIFOs pass
Gray pointers and read their storage under a synchronized pointer. The host
port passes a request and acknowledge pair and holds the packet while the
request is up.

Resets and modes
----------------

``rst_n`` is asserted asynchronously and released through one
``tmrx_reset_sync`` per domain. Each soft reset pulse is made in its target
domain and joins ``rst_n`` ahead of that domain's synchronizer, so every
release is synchronous. In test mode the synchronizers pass ``rst_n``
directly and the clock gates are open.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - every clock pin at 25 MHz, in phase

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_eq_bank0``, ``u_eq_bank1``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.34
     - equalizer ping-pong blocks
   * - ``u_surv_bank0``, ``u_surv_bank1``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - trellis survivors, 4 symbols a word
   * - ``u_snap_bank0``, ``u_snap_bank1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - snapshot, samples 0 to 511 and 512 to 1,023

Each is reached through a wrapper with ``A_DLY`` tied high and the BIST
ports tied off. The read data leaves the macro 6.25 to 6.5 ns after the clock
at the slow corner, so the wrapper registers it with no logic between, and a
read returns its data two cycles after the address.
