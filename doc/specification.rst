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
     - alignment buffer of 7 samples a lane (5 in release 1.0, 6 in 1.1), offset search and lock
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
     - ``EQ_TAPS`` (4) taps in parallel, ``EQ_SPACING`` (2) samples apart,
       block LMS on 512-sample blocks in two ping-pong 512x16 SRAMs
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
     - (sum of coefficient times sample) >> 9, rounded half up (2\ :sup:`8`
       added before the shift of 9) and saturated, so unity DC gain
       (coefficients summing to 2,048) gives 4 LSB a phase LSB
   * - ``tmrx_equalizer``
     - ``tmrx_bitsync``
     - ``eq_valid``, ``eq_data[15:0]``
     - FIR units, (sum of tap times sample) >> 14, rounded half up
       (2\ :sup:`13` added before the shift of 14) and saturated; in bursts
       of one a cycle
   * - ``tmrx_bitsync``
     - ``tmrx_trellis``
     - ``sym_valid``, ``sym_data[15:0]``
     - value at the symbol centre, FIR units
   * - ``tmrx_bitsync``
     - ``tmrx_equalizer``
     - ``train_valid``, ``train_index[4:0]``, ``train_error[5:0]``
     - training error at a symbol centre, (symbol value minus level) >> 6,
       with the index modulo 32 of the nearest equalizer output (see
       *Equalizer*)
   * - ``tmrx_trellis``
     - ``tmrx_out_framer``
     - ``bits_valid``, ``bits_word[15:0]``, ``bits_ready``, ``bits_frame``
     - 16 detected bits, first in bit 15. ``bits_frame`` is high while at
       least 16 words are ready, a whole bit frame
   * - ``tmrx_snapshot``
     - ``tmrx_out_framer``
     - ``snap_valid``, ``snap_word[31:0]``, ``snap_ready``, ``snap_frame``,
       ``snap_sent``
     - one sample; ``snap_frame`` as for bits, with 64 words. ``snap_sent``
       comes from the framer and pulses as the last byte of a snapshot frame
       is launched

Number formats
--------------

- ADC samples: 10-bit two's complement, full scale +-511.
- CORDIC: I and Q scaled by 4 (14 bits), pre-rotated into the right half
  plane, then 12 micro-rotations. The angle has 14 bits to a turn. The
  magnitude is not used, so the unit is also the limiter. The angle is exactly
  that of the integer vectoring CORDIC below.
- Discriminator: the difference of successive angles, modulo 2\ :sup:`14`. At
  h = 0.7 and 4 samples a bit the peak deviation of 7 MHz gives 1,434 LSB.
  ``rst_n`` and a datapath reset set the previous angle to 0, so the first
  step after either is the first angle itself.
- FIR: pre-add of the 10 tap pairs (15 bits), 11 products of 15 x 12 bits, an
  adder tree, then the shift of 9, rounded half up (2\ :sup:`8` added before
  the shift of 9), and saturation to 16 bits.
- Equalizer: taps are Q2.14 (16 bits, 16,384 is 1.0). After any reset every
  tap is 0 but the centre tap (index ``EQ_CENTRE``, 1), which is 1.0. Tap t
  multiplies the input sample t x ``EQ_SPACING`` samples older than the
  newest. The output is (sum of tap times sample) >> 14, rounded half up
  (2\ :sup:`13` added before the shift of 14) and saturated to 16 bits.
- Trellis levels and symbol values are in FIR output units. With the default
  coefficients a run of ones reads about +5,900.

The CORDIC starts from x = 4I, y = 4Q and z = 0. A pair with I < 0 is first
rotated by a quarter turn into the right half plane: to x = 4Q, y = -4I and
z = 4,096 when Q >= 0, and to x = -4Q, y = 4I and z = -4,096 when Q < 0.
Micro-rotations i = 0 to 11 follow, each in the direction given by the sign
of y. For y >= 0 the new values are x + (y >> i), y - (x >> i) and
z + a\ :sub:`i`, and for y < 0 they are x - (y >> i), y + (x >> i) and
z - a\ :sub:`i`. The shift >> is arithmetic and rounds toward minus
infinity. The constants a\ :sub:`i` = round(2\ :sup:`14` atan(2\ :sup:`-i`)
/ 2 pi) are 2,048, 1,209, 639, 324, 163, 81, 41, 20, 10, 5, 3 and 1. The
angle is z modulo 2\ :sup:`14`. It is always even, because eight of the
constants are odd.

Pairing
-------

The lane FIFO read sides present one sample each. ``tmrx_iq_align`` pops both
lanes together whenever both have a sample, writes them into its alignment
buffers (7 samples a lane) and issues a pair delayed by the offset: for offset
*k* > 0 the pair is I(n) with Q(n + k), taken by delaying I by *k*; for
*k* < 0, Q is delayed by -*k*. The offset is applied in these buffers, so it
adds nothing to FIFO occupancy. The issued pairs are the raw samples.

This section describes the unit of release 1.2. It searches as the unit of
release 1.1 does and checks its lock by a changed rule, so that a board skew
that moves is followed within a stated time (design review R22). Release 1.0
locked on a ratio of 4 between the two lowest ripples of 256-pair windows with
the best below 1/16, and needed about 20 dB to lock (design review R13). The
ECO chip of release 1.1 replaced that unit alone.

Detector threshold
~~~~~~~~~~~~~~~~~~

The detector reaches a bit error rate of 1e-4 at 7.9 dB signal-to-noise ratio
in the ADC bandwidth (amplitude\ :sup:`2` / 2 sigma\ :sup:`2`, 80 MS/s complex,
300 LSB amplitude), with the pairing at the right offset. The figure comes
from the reference receiver's ideal floating-point chain (``python3
model/threshold.py --snr 6.5,7,7.5,8,8.5,9 --streams 256 --bits 16384``, seed
1), which counted 4,189,184 bits a point and 379 errors at 8.0 dB. The 95%
interval of the crossing is 7.89 to 8.00 dB. The chip's fixed-point datapath,
AGC and Gardner loop are not in that model, so the chip's own threshold lies
somewhat above it. The chip bench counted 56 errors in 399,872 bits at
7.9 dB with the pairing locked (1.4e-4), which puts the chip's threshold a
fraction of a dB higher. The pairing unit must lock at 7.9 dB and at every higher
ratio, at every board skew from -3 to +3 samples.

Envelope ripple
~~~~~~~~~~~~~~~

Before the power is formed, I and Q are each summed over two adjacent samples
(I'(n) = I(n) + I(n - 1), and the same for Q). The signal fills about a
quarter of the ADC band, so this raises the signal-to-noise ratio of the
envelope estimate by about 3 dB. The same filter on both lanes commutes with
the offset and does not move the right offset. The ripple of one window is
var(P) / mean(P)\ :sup:`2` with P = (I'\ :sup:`2` >> 8) + (Q'\ :sup:`2` >> 8),
a 14-bit value (a lane can present -512).

A window has N = 256, 1,024, 4,096 or 16,384 measured pairs (level 0 to 3).
The sums are S1 = sum of P and S2 = sum of P\ :sup:`2`. At the window end S1
is halved and S2 quartered until S1 < 2\ :sup:`12`, as in 1.0. The ripple is
kept as v / d with two 12-bit mantissas: d is the top 12 bits of
S1'\ :sup:`2`, and v the top 12 bits of N S2' - S1'\ :sup:`2`, where the
factor N is a left shift of 8 + 2 x level. v saturates at 4,095, which
changes no decision.

Search and lock
~~~~~~~~~~~~~~~

A pass measures the nine offsets -4 to +4 at one level and ranks them by
cross multiplication, as 1.0 does. While searching, the unit issues pairs at
the offset that it measures. Between windows 9 to 22 pairs are not
measured while the sums are scaled and the result is worked out (the scaling
takes as many cycles as the larger of the S1 shift and 4 + level). A pass qualifies when all of these
hold:

- the second-best ripple exceeds the best by the level's margin, best x (1 +
  2\ :sup:`-(level+1)`) < second, so by 1/2, 1/4, 1/8 and 1/16 for levels 0
  to 3
- the best ripple is below 1/4
- the second-best ripple is at least 1/16

The margin halves as the window grows four times, because the spread of a
ripple estimate falls with the square root of the window. The unit locks when
the same offset is best in two qualified passes in a row. The next pass uses
level 0 when the best ripple was not below 1/4, or after a level-3 pass that
did not qualify. It uses the next level after any other pass that did not
qualify, and the same level after a qualified pass that did not lock.

Noise alone reads a ripple near 1, so the 1/4 bound keeps the unit from
locking on noise and holds its windows at 256 pairs while there is no signal.
The bound on the second-best ripple keeps an unmodulated carrier, whose
ripple is near 0 at every offset, from locking on whichever offset the noise
favours. A modulated signal reads at least 0.1 one sample off the right
offset. At 7.9 dB the right offset reads about 0.15 and its neighbours about
0.24, so the unit usually decides at 1,024 pairs.

While searching, a window is measured again at the same offset when
``agc_gain`` changed during it or within the 64 pairs before its first
measured pair, because a gain step alone makes ripple. The gain must reach
the samples within 64 samples (0.8 us) of the code's change, amplifier
settling and ADC pipeline included (Vaxjo-TMRX interface, *AGC output*).

Lock, hold and restart
~~~~~~~~~~~~~~~~~~~~~~

Once locked, the unit keeps issuing pairs at its offset and checks the lock
with the same pass rule over three offsets, the locked one and its two
neighbours, measured in turn through a measuring path of their own. The check
reaches the offsets -5 to +5, one sample beyond the search, so a lock on -4
or +4 is checked against both neighbours as well (two offsets at -5 and +5).
When the same neighbour is best in two qualified passes in a row, the lock
moves to it: ``STATUS[0]`` stays 1 and the offset changes by one sample. Each
move drops or repeats one sample of one lane. A skew that moves without a
restart is followed one sample a move, within the times of *Skew following*.

The checking passes take their level as the search does, with three
exceptions:

- A qualified pass whose best offset is the locked one, after any move or
  lock that it made, is followed by a pass at level 0. The pass that makes
  the lock counts as such a pass.
- A pass that does not qualify, with its best ripple below 1/4, raises the
  level only when the strike is set. Otherwise it sets the strike and keeps
  the level. Every other pass end and every restart clears the strike.
- The check uses levels 0 and 1 only. A raise from level 1 goes back to
  level 0.

The first exception keeps the check on the shortest windows that still
confirm the lock, so that its level does not creep up while a lock is held
for a long time. The second keeps the pass that straddles a skew move from
lengthening the windows on its own. The third bounds a checking pass to
three windows of 1,024 pairs (39 us), also after a dip of the signal below
the threshold. Release 1.1 raised the level after every pass that did not
qualify and kept it after a qualified one, and in the model followed a move
of two samples in up to 0.16 ms at 14 dB and 4.0 ms at 7.9 dB.

A pass whose best ripple is not below 1/4 is followed by level 0, as in the
search. A fade never moves the lock, because no pass qualifies while the best
ripple is above 1/4, so the unit keeps its offset and ``STATUS[0]`` through a
fade of any depth and length. A checking window with a gain step is measured
again. The 1.0 rule of a new search after four windows above 1/16 is removed,
because a fade set it off within about 35 us.

After ``rst_n`` or a lane restart the unit drains both lanes until each has
run empty, which keeps the offset within one sample of the board skew, and
then starts a search at level 0. ``COMMAND[2]`` starts a search at level 0
without draining. While ``ALIGN_CTRL[0]`` forces the offset, ``locked`` reads
0 and nothing is measured, and clearing it starts a search at level 0. Every
restart abandons the window in progress. While a lane is in reset (``hold``
from its read side), the unit reads and discards the other lane's samples, so
that FIFO does not fill.

.. list-table::
   :header-rows: 1

   * - event
     - what the pairing unit does
   * - ``rst_n``
     - every register to its reset value: lock, offsets, level, strike, the
       previous pass, the ranking and the alignment buffers (zeros). Then it
       drains both lanes and searches at level 0
   * - lane reset, at the restart pulse of the lane's read side
     - ends the lock and clears the level, the strike and the previous pass,
       drains both lanes and searches at level 0. The alignment buffers keep
       their samples, which the drained lanes push out
   * - ``COMMAND[2]``, clearing ``ALIGN_CTRL[0]``
     - as a lane reset, without the drain
   * - datapath reset
     - nothing. The unit is not in the datapath domain and keeps its lock,
       offset, level and strike, and the lanes and their read sides keep
       running
   * - host receiver or output port reset
     - nothing

Lock time
~~~~~~~~~

Lock times count from the restart, with the AGC settled before it, over the
board skews -3 to +3.

.. list-table::
   :header-rows: 1

   * - signal-to-noise
     - limit
     - typical
   * - 7.9 dB and above
     - 1.5 ms
     - 0.27 ms, one pass of 256 pairs and two of 1,024
   * - 14 dB and above
     - 71 us, as 1.0 in the same testbench
     - 61 us, two passes of 256 pairs

The 1.5 ms limit covers a level-1 pass that fails to confirm, after which the
unit decides at 4,096 pairs (about 1.2 ms). The model's distribution of lock
times and the share of searches that take longer than 0.5 ms stand in the
pairing model record. A window measured again after a gain step adds its own
length.

A restart during a fade starts a search that does not lock while the signal
is 10 dB below threshold (the best ripple is then above 1/4). Once the signal
is back, the level-0 pass that straddles its return can fail to qualify with
its best ripple below 1/4, and two passes of 1,024-pair windows follow. From
14 dB up the lock therefore comes within 0.27 ms of the return (the rest of
that pass, up to 31 us, and two passes of up to 118 us) plus 13 us for each
step of the AGC on the returned signal, because a window in which the gain
changed is measured again. From the threshold up to 14 dB a level-1 pass can
also fail to confirm, and the passes after the straddling one are those of a
restart's search, from level 0 or level 1. There the lock comes within
1.53 ms of the return (the rest of the straddling pass and the 1.5 ms limit
above) plus 13 us for each AGC step. A signal that follows noise without a
restart locks within the same bounds. At 14 dB the AGC takes back a fade of
16 dB (12 codes) in two or three steps and meets a signal after noise alone
(14 codes) in up to four, so the bounds are 0.31 ms and 0.32 ms. The pairing
model locked 51 us to 1.28 ms after the return in 231 restarts in a fade at
7.9 dB (run record *Pairing rule: model runs*). The bench measured 71.4 us
after the signal's return at 7.9 dB (pair_fade_restart), and 70.2 to 71.2 us
at 23 dB in runs by hand, where 1.0 took 88.8 us.

Skew following
~~~~~~~~~~~~~~

A board skew that moves by one or two samples without a restart, while the
unit is locked, is followed by one or two moves of the lock. The time counts
from the first lane sample at the new skew until the lock is on the offset
that pairs I and Q of one instant. The limits hold for any time that the lock
was held before the move, with the AGC settled, the signal at the row's
signal-to-noise ratio or above from the move until it is followed, and for
the rows of 14 dB also for the 0.1 ms before the move. They hold for moves
within the board skew of the interface (3 samples either way), where the
right offset stays within -4 to +4.

.. list-table::
   :header-rows: 1

   * - signal-to-noise
     - move
     - limit
     - typical
     - bits that may be wrong
   * - 14 dB and above
     - one sample
     - 40 us
     - 21 us
     - 1,204
   * - 14 dB and above
     - two samples
     - 60 us
     - 42 us
     - 1,604
   * - 7.9 dB and above
     - one sample
     - 0.3 ms
     - 81 us
     - 6,404
   * - 7.9 dB and above
     - two samples
     - 0.5 ms
     - 0.11 ms
     - 10,404

Every limit is below the lock time after a restart at the same
signal-to-noise ratio. At 14 dB, after 0.1 ms of signal the check is at
level 0, and a move of one sample is followed after at most the pass that
straddles it and two passes of three 256-pair windows, 31.3 us with the
longest gaps, and a move of two samples after two more passes, 52.1 us. A
window measured again after a gain step adds 3.5 us. The limits at 7.9 dB and
the typical times come from the pairing model (run record *Skew following*).

Only bits sent from four bit periods (0.2 us) before the first sample at the
new skew until the limit plus 20 us after it may be wrong, which gives the
counts in the table at 20 Mb/s. The four bits before the move are included
because a bit is detected from samples on both sides of it: the interpolator
takes four samples around each symbol centre, and the trellis decides over a
three-symbol window.
Every bit sent before that span or after it is detected as it would be
without the move, so without noise each is exact. A move of one sample drops
or repeats a quarter of a bit, which the bit synchronizer takes up, and at
14 dB and above the bits after the span continue the count of the bits
before the move. While the pairs are two samples off, the bit synchronizer
can gain or lose bits. After a move of two samples, and after any move below
14 dB, the bits after the span can be shifted against the bits before it by
a number of bits that this specification does not bound, and the host must
align them again as after a restart. Probes of release 1.1 saw shifts of -4
to +3 bits when the pairs were two off for about 20 us, and up to 119 bits
when they were two off for 83 us.

Size
~~~~

The unit synthesizes to 4,144 cells with 480 flops, against 4,034 cells
with 459 flops for release 1.1's unit in the same synthesis (run record
*Skew following*) and 3,079 cells with 384 flops in release 1.0. Release 1.1
added the sixth buffer sample a lane, the sums of two samples, the wider sums
and window counter, the level and its margins, the guards, the gain guard
counter and the lock check's offset and pass control. Release 1.2 adds the
seventh buffer sample a lane, the strike and the check's range of -5 to +5.
The shared 12 x 12 multiplier is still the only multiplier besides the
squarers.

Known limits
~~~~~~~~~~~~

- A lane clock fault before a restart (design review R14) can need offset -5
  or +5. The search then locks on -4 or +4, one sample off, and the check
  moves the lock to -5 or +5 within the limit for a move of one sample. A
  fault that needs offset 6 or more leaves the lock at -5 or +5, one sample
  off or more, with ``STATUS[0]`` at 1. So does a skew that moves outward
  from a lock on -5 or +5, or by two samples from -4 or +4. Forced offsets
  stay within -4 to +4, as in release 1.0, so a lock read back at -5 or +5
  and forced gives -4 or +4.
- A step of the signal level inside a pass, such as the edge of a fade or
  of a dip, can make that pass qualify on a neighbour. A move needs a second
  qualified pass on the same neighbour, so only a step that repeats in the
  next pass, in a window of the locked offset and not of the neighbour,
  moves the lock, and the check moves it back.
- The host cannot tell a wrong lock from a right one at the pins. A lock
  one sample off is corrected by the checking passes, one further off only
  through one-sample moves.

AGC
---

At the end of each window of 256 pairs, the mean of (I\ :sup:`2` + Q\ :sup:`2`)
/ 16 is compared with ``AGC_TARGET``. Below 1/4 of the target the code rises by
6, below 1/2 by 3 and below 0.84 by 1. Above 4 times it falls by 6, above 2
times by 3 and above 1.19 times by 1. It is clamped to 0 .. 63. The mean is
truncated, and 0.84 and 1.19 are compared exactly, as 21/25 and 119/100. The deadband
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

The bound of 7 core cycles holds from the interpolator output register to the
mu and strobe register that steers the interpolator:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - content
   * - 1
     - ``interp``
     - interpolant (centre or midpoint), with the last centre and midpoint held
   * - 2
     - ``gardner_difference``, ``gardner_midpoint``
     - current centre minus previous centre, and the midpoint, 12 bits each
   * - 3
     - ``timing_error``
     - their 12 x 12 product
   * - 4
     - ``proportional``, ``integral``
     - error x 128 >> kp, saturated at 1/4; integrator, saturated at
       +-2\ :sup:`14` (see *Clock tolerance*)
   * - 5
     - ``nco_step``
     - 1/2 plus the sum, limited to +-1/8
   * - 6
     - ``nco_phase``
     - decrementing 24-bit NCO, advanced once a sample
   * - 7
     - ``mu``, ``strobe_valid``
     - fractional interval (8 bits) and strobe

The Gardner error is the midpoint times (current centre minus previous
centre). The cubic Farrow branch filters run on the incoming samples ahead of
the NCO, and the two product registers that apply mu lie between ``mu`` and
``interp``, so the whole loop is 9 registers around. The interpolant is 4
samples behind the newest sample. The coefficients c1 to c3 are differences
of the samples, so a constant input gives exactly that constant as the
interpolant at every mu. The step limit of +-1/8 keeps symbol centres
at least 3 samples apart, which the trellis relies on.

Samples arrive in bursts of up to one a cycle, so a correction reaches the NCO
at most 9 samples after the point that caused it, under three symbols. The
default gains are a proportional shift of 5 and an integral shift of 10.

Clock tolerance
~~~~~~~~~~~~~~~

The chip must track a bit rate that is off 20 Mb/s by up to +-1,000 ppm
against the ADC's sample clock. That is the largest offset the loop is
designed for, and it covers a crystal of +-100 ppm at each end several times
over.

The integrator holds the rate offset. With the nominal step of 2\ :sup:`23`,
1 ppm is 8.39 LSB, so +-1,000 ppm needs +-8,389. The integrator saturates at
+-2\ :sup:`14` (-16,384 to 16,383, +-1,953 ppm), about twice the tolerance.
In the loop model at 7.9 dB release 1.0's integrator read 1,180 to
1,340 ppm rms. With the new limit the integrator sat at a limit in 4 to 5% of
symbols at 0 ppm and in 7% at +-1,000 ppm. The proportional term carries
whatever offset the integrator cannot, as a small static timing error.
Release 1.0 saturated the integrator at 2\ :sup:`20`, 12.5% of the bit rate,
far beyond any clock.

In the loop model at 7.9 dB (run record *Bit synchronizer loop model*) the
limit costs nothing within the tolerance. At 0 and +-1,000 ppm the bit
errors were the same as with release 1.0's limit. The loop tracked up to
+-5,000 ppm without a slip, slipped once in one of two runs of 3 ms at each of
+-7,000 ppm and lost the bits at +-10,000 ppm.

Fades
~~~~~

In a fade the Gardner error carries noise alone and the integrator takes a
random walk. With release 1.0's limit it could end a 5 ms fade near 12% of
the bit rate, from which the loop could not pull in: the timing then slips
through a whole symbol about every eight symbols and the mean Gardner error
is near 0 (design review R21). The limit of +-1,953 ppm bounds the rate
error after any fade at about 3,000 ppm with the bit rate at the edge of the
tolerance, which the proportional term takes up, so the loop only has to find
the symbol phase again. In the model the first or second bit frame that
starts after the signal's return is already exact.

After a fade of up to 5 ms to 10 dB below the detector threshold (-2.1 dB, the
noise unchanged), at any timing of the fade, two exact bit frames in a row
must have left the output port within 0.3 ms of the signal's return. The loop
model sends the last bit of those two frames at most 45 us after the return,
in 135 fades of 0.1 to 5 ms, 3 to 10 dB below the threshold, at +-1,000 ppm
and from 7.9 and 23 dB, at fade timings spread over 40 us and 12 noise seeds.
A bit leaves the output port at most about 69 us after it reaches the
equalizer: up to 6.4 us for its block of 512 samples, 51.2 us for a survivor
bank to fill and at most 1,302 cycles (11.3 us) from the bank's swap to the
end of its frames (*Trellis detector*). So the model's frames leave the port
within about 0.12 ms. The 0.3 ms leaves room for what the model leaves out:
the equalizer adapts in the fade and the chip's trellis is not the model's. In
the chip bench the new loop gave the second exact frame 40 to 87 us after the
return, at 5 fade timings each from 7.9 and 23 dB. At the fade's end the
equalizer's centre tap stood about 11% below its value before the fade in the
23 dB runs (run record *Bit synchronizer loop model*, *Chip bench*). With
release 1.0's limit the model's last bit came later than 0.15 ms in 8 of 20
fades, and not within 2 ms in 2 of them.

The same random walk happens before the pairing unit first locks, while
pairs at a wrong offset give a noise-like signal. In the chip bench's
registers run release 1.0's integrator stood between 838,112 and 1,040,106
from 100 to 540 us after ``rst_n``, and the bench never saw two exact bit
frames in a row. With the new limit it saw them from 166 us.

A hold of the integrator while a detector sees no signal (fewer than 40 of
64 training errors within 2,048) was modelled too. It held the integrator at
values up to 720,536 (8.6% of the bit rate) that it had reached early in the
fade, and one of 20 fades took 371 us to return. The limit needs no detector
and no new state, so the unit has none.

Resets
~~~~~~

Every loop register is cleared by the unit's reset, which is the datapath
reset. The other resets do not reach the unit, and while no samples arrive
the loop holds its state.

.. list-table::
   :header-rows: 1

   * - reset
     - loop state
   * - ``rst_n``, ``SOFT_RESET[3]`` (datapath)
     - integrator and proportional term 0, step 2\ :sup:`23`, NCO phase 0,
       Farrow windows, held centre and midpoint and the pipeline cleared, so
       the first sample after the reset starts a strobe
   * - ``SOFT_RESET[0]``, ``[1]``, ``[2]``, ``[4]`` (lanes, host receiver,
       output port), ``COMMAND[2]``
     - unchanged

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
the error (symbol value minus level) >> 6 with the index of the equalizer
output sample nearest the centre. Errors of 2,048 FIR units or more are not
returned, so noise ahead of the signal does not pull the taps.

The ``EQ_TAPS`` (4) taps are ``EQ_SPACING`` (2) input samples apart, half a
bit, so tap j multiplies the sample 2j samples older than the newest, and
the filter spans 1.5 bits. Each error waits in an 8-entry queue and is
applied when its input sample is exactly 20 samples down a delay line of
20 + (``EQ_TAPS`` - 1) x ``EQ_SPACING`` + 1 = 27 input samples. Errors
arrive 8 to 17 samples after their sample (19 at most), counted in samples
that have entered the line since their sample did, and an error is applied
only when it is written before the sample 20 after its own enters the line.
The gradient
sum_k e_k x(n_k - 2j) is accumulated for each tap j over the block, only at
symbol centres, as 6-bit error times the sample >> 4 in 26-bit sums. At the
block end the taps are updated one a cycle through one shared shifter, tap
minus sum >> (shift + 3), when ``EQ_CTRL[0]`` is set. The shift is
``EQ_CTRL[5:2]`` limited to 7 to 10 (*Step range*). A tap's sum for the next
block does not start at zero but at 16 times the tap's distance from the
identity, taken from the tap before the update. This leak pulls every tap
toward the identity by 1/2\ :sup:`shift - 1` of its distance a block
(*Leak*). The identity tap is 16,384 at ``EQ_CENTRE`` (tap 1) and 0
elsewhere, so the identity output is the sample 2 samples old. The other
taps weigh the sample 2 samples after that centre and those 2 and 4 samples
before it, which reach into the neighbouring bits. Tap j is
written 516 + j cycles after a pass starts, well inside the 736 cycles of a
block. ``EQ_CTRL[1]`` makes the taps act as the identity. While ``EQ_CTRL[1]``
is set or ``EQ_CTRL[0]`` is clear no update is applied, the leak included, and
the tap registers keep their values. The sums are still formed and dropped at
each block end. The default shift is 10.

The taps read ``EQ_CTRL[1:0]`` in the cycle in which each is written, and the
shift one cycle later, through the update shift register. A write of
``EQ_CTRL`` that lands in the four update cycles of a block end therefore
applies to the taps written after it, and the taps written before it keep
the update made under the old value.

Channel set
~~~~~~~~~~~

The equalizer is specified on the channels that an IF filter and a second
propagation path give a ground receiver, and on a deviation error. Each is
defined on the complex baseband ahead of the CORDIC.

.. list-table::
   :header-rows: 1

   * - channel
     - reason
     - definition
     - values
   * - IF band limit
     - the receiver's IF filter, narrowed to reject a neighbour
     - 4-pole Butterworth low pass, the analog prototype, -3 dB at
       f\ :sub:`c` on each side of the carrier (IF bandwidth 2 f\ :sub:`c`)
     - f\ :sub:`c` = 12, 10, 9, 8.4, 7.8, 7.4, 7.0, 6.8, 6.6, 6.3 and
       6.0 MHz
   * - two-ray echo
     - a reflection from the ground or the airframe
     - x(n) + a e\ :sup:`j phi` x(n - d)
     - d = 2, 4, 6 and 8 samples (half a bit to two bits), a = 0.3, 0.5,
       0.7 and 0.8, phi = 0, 90, 180 and 270 degrees
   * - echo ahead of the IF filter
     - both at once
     - an echo, then the band limit
     - (4 samples, 0.5, 180 degrees, 8.4 MHz), (8, 0.5, 180, 8.4),
       (8, 0.3, 90, 7.4), (2, 0.5, 0, 7.4)
   * - deviation error
     - a transmitter off its nominal deviation
     - the customer's bits at 1.3 times the deviation
     - h = 0.91

The band limit runs from a filter that leaves the signal untouched down to
6.0 MHz, the first value at which the equalizer gives more wrong bits than
the bypass at every signal-to-noise ratio. Thermal noise enters ahead of the
IF filter and is filtered with the signal, while an echo leaves the noise
white. The signal-to-noise ratio is that of *Detector threshold*, and every
channel runs with no noise, at 14 dB and at 10.9 dB (3 dB above the
threshold).

Targets
~~~~~~~

Each figure comes from a run of the model from a reset at the default
``EQ_CTRL``, with the bits counted from 1 ms after the reset for 5.2 ms
(103,680 bits a point), and the bypass run on the same noise. The model's
signal is one table of 4,096 bits repeated at exactly 4 samples a bit, so
these figures cover that table's bit patterns alone. Where the gain row
gives figures with random bits, they come from 81 runs a channel at 0 and at
122 ppm, each on its own 131,072 bits (run record *Equalizer: channel set
and the release 1.3 design*, *Random bits*). A point counts as worse than
the bypass where the equalizer's wrong bits a exceed the bypass's b by more
than 1.96 sqrt(a + b), the 95% bound of the difference of two Poisson
counts. Wrong bits come in bursts, so the true bound is wider and this count
marks more points worse, not fewer. ``python3 model/channels.py`` makes the
runs, and the run record *Equalizer: channel set and the release 1.3 design*
gives every point. The figures hold from a reset. A channel that changes
under trained taps was not modelled, and the time until the bits are exact
again after such a change is not bounded. A datapath reset starts the
training again, and the figures then hold from it.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - model, release 1.3
   * - never worse: on every channel of the set and at each SNR, no more
       wrong bits than with the bypass, within the 95% bound of the
       difference
     - every point
     - **missed on 20 of 240 points** (release 1.2's rule: 16): 6.0 MHz at
       every SNR, echoes of 0.7 and 0.8 two samples late at 90 and 270
       degrees with noise, echoes four and six samples late at 0 degrees
       with noise, the echo of 0.8 six samples late at 0 degrees at no
       noise (102 wrong bits against 0) and the echo of 0.8 four samples
       late at 270 degrees at 14 dB (*Known limits*)
   * - gain: where the bypass leaves wrong bits at no noise, exact bits at
       no noise and at least ten times fewer wrong bits than the bypass at
       14 dB, on at least one band limit and one echo
     - met on a band limit and an echo
     - with random bits, met on the 7.0 MHz band limit and on the echo of
       0.5 half a bit late at 0 degrees ahead of 7.4 MHz (exact from 1 ms;
       63 to 116 times fewer wrong bits at 14 dB). With random bits
       6.8 MHz keeps up to 53 wrong bits a run at no noise in the model,
       which is more pessimistic there than the chip, and the echo of
       0.5 two bits late at 180 degrees is exact from 2 ms, with up to 3
       before. On the table alone: 6.8 MHz exact from 0.95 ms (701 wrong
       bits against 8,922 at 14 dB), that echo from 0.77 ms (36 against
       549), 7.0 MHz from 0.37 ms (36 against 3,844) and the echo ahead of
       7.4 MHz from 0.33 ms (17 against 2,737)
   * - release 1.2's behaviour: the step range and its rule outside it, every
       target of *Convergence and tracking*, the bypass without update, the
       reset table, 512 reads in the 736 cycles of a block
     - as release 1.2, except that a written shift of 11 acts as 10
     - met (``python3 model/equalizer.py check --rule 1.3``: 54 passed, 0
       failed); the chip bench's runs of release 1.2 pass unchanged

With random bits the model meets the gain target at 7.0 MHz and not at
6.8 MHz, and of the two echoes run with them, only the echo of 0.5 half a bit late ahead
of 7.4 MHz meets it. No other channel was run with random bits. On the table
alone the narrowest band limit at which the target holds is 6.8 MHz, and the
strongest echo that meets it is 0.5 at eight samples (180 degrees). At two
samples the bypass is exact at no noise on every echo of the set, so the
target does not apply there. At four and six samples no echo of the set
meets it: either the bits are not exact at no noise (0.7 and 0.8 at 90 and
270 degrees), or the gain at 14 dB is below ten (0.5 six samples late at 90
degrees: exact from 0.13 ms, 19 wrong bits against 37).

The design is the smallest that meets the gain target. Release 1.2's four
taps lay one sample apart, spanned 3/4 of a bit and could not reach the
neighbouring bits, while a band limit or an echo puts its interference a
half bit and a bit from the centre. Designs of five taps (two samples apart,
identity at tap 2) and six taps (identity at tap 3, also with the errors
saturated at a gate of 3,072) cost about 1,200 and 2,400 cells more, gave no
more gain on the band limits with noise (6.8 MHz at 14 dB: 1,037 and 1,129
wrong bits against 701) and missed the never-worse target on about as many
points. On a 7.0 MHz band limit the trained taps of release 1.3 add about
0.15 of the sample one bit older (-762, 14,756, 364, 2,381).

.. list-table::
   :header-rows: 1

   * - channel, SNR
     - bypass
     - release 1.2's rule
     - release 1.3
   * - band limit 7.0 MHz, 14 dB
     - 3,844
     - 3,877
     - 36
   * - band limit 6.8 MHz, 14 dB
     - 8,922
     - 8,435
     - 701
   * - echo 0.5, 8 samples, 180 degrees, 14 dB
     - 549
     - 210
     - 36
   * - echo 0.5, 2 samples, 0 degrees, ahead of 7.4 MHz, 14 dB
     - 2,737
     - 2,652
     - 17
   * - echo 0.8, 2 samples, 90 degrees, 14 dB
     - 157
     - 294
     - 335
   * - band limit 6.0 MHz, 14 dB
     - 13,559
     - 13,490
     - 23,122

No design of four to six taps, and no gate, error saturation or leak that was
run, met the never-worse target on the whole set, release 1.2's rule
included. Three further kinds of design were run in the model (run record
*Equalizer: designs for the never-worse target*, ``python3
model/never_worse.py``):

- Taps trained from the trellis detector's own decisions, 1 to 48 symbols
  late, or even from the sent bits, left every failing point worse than the
  bypass, within 4% of release 1.3's figures. On those channels the taps
  that bring the symbol centres nearest the eight levels give the trellis
  more wrong paths, whatever decisions pick the levels.
- A guard that puts the identity taps back when the trellis scores the
  trained taps worse than the identity's after reset, and a single path
  that probes the other one for two blocks in every 64, stayed worse than
  the bypass on several screen points.
- A selector runs both paths, filtered and identity, each with a bit
  synchronizer and a metric-only detector recursion of its own. It scores
  each path by the symbol centres at which the best state's two entering
  paths differ by less than 512, in two counters that lose 1/64 a block,
  and outputs the filtered path only where its score is at most half the
  identity's. It is never worse than the bypass on all 240 points and keeps
  release 1.3's gain (6.8 MHz at 14 dB: 771 wrong bits against 8,922), at
  noise seed 1 and again at seed 2, where release 1.3 is worse on 19 of the
  240 points.

The selector is not built. Its second bit synchronizer and two recursions
come to about 8,700 cells (120,000 um2), which would raise the starting
utilization of the outline held from RTL freeze from 0.525 to about 0.59,
outside 0.52 +- 0.01, and the outline leaves room for about 650 cells. The
guard, at about 1,200 cells, does not fit either and does not meet the
target. So the never-worse target stays missed in the chip.

An earlier selector (``python3 model/selection.py``) scored each path by
its training error and kept the filtered path in 85 to 99.8% of the blocks
on three channels where the equalizer is worse. The training error
measures the distance from the trellis levels that the tentative decisions
select, and on those channels the taps that shrink it give the trellis more
wrong paths. That script counts the wrong bits over the whole run of the
synchronizer that is output at the end instead of splicing the two paths'
outputs, so its wrong-bit figures (6.0 MHz at 14 dB: 9,043 against 5,208
with the bypass) are those of one path, not of the selector's output.

Step range
~~~~~~~~~~

One block moves the taps w by -N R (w - w\ :sub:`o`) / 2\ :sup:`shift + 27`
in tap units, where w\ :sub:`o` are the taps that the decisions ask for, N is
the number of errors applied in the block and R is the correlation matrix of
the ``EQ_TAPS`` line samples at the symbol centres, in FIR units. The 2\ :sup:`27`
collects the error's >> 6, the sample's >> 4, the sum's >> 3 and the 2\ :sup:`14`
of a unity tap. A mode of R with eigenvalue L converges when its gain a block,
g = N L / 2\ :sup:`shift + 27`, lies between 0 and 2, and without overshoot
when g is below 1.

The limiter removes the amplitude, so with the AGC holding the ADC amplitude
at its target the FIR output carries the power of the modulation itself. With
the default FIR coefficients and the customer's signal the model gives a mean
square of 2.42 x 10\ :sup:`7` on the line (FIR units squared). R then has the
eigenvalues 5.44 x 10\ :sup:`7`, 3.40 x 10\ :sup:`7`, 8.3 x 10\ :sup:`6` and
2.5 x 10\ :sup:`5` (``EQ_TAPS`` = 4, two samples apart). Release 1.2's taps,
one sample apart, gave 8.57 x 10\ :sup:`7`, 1.03 x 10\ :sup:`7`,
9.36 x 10\ :sup:`5` and 7.4 x 10\ :sup:`3`. The trace is the same, since
every tap sees the same power wherever it lies. The bound takes the trace of R,
9.69 x 10\ :sup:`7`, for the largest eigenvalue, because no spectrum can exceed
it, and 171 errors a block, because the bit synchronizer's step limit keeps
symbol centres at least 3 samples apart. The average is 128.

.. list-table::
   :header-rows: 1

   * - shift
     - g of the largest mode, 128 errors
     - bound, trace and 171 errors
   * - 4
     - 3.24
     - 7.72
   * - 5
     - 1.62
     - 3.86
   * - 6
     - 0.81
     - 1.93
   * - 7
     - 0.41
     - 0.97
   * - 10 (default)
     - 0.051
     - 0.12
   * - 11
     - 0.025
     - 0.060

The bound is below 1 from shift 7 on. At shift 6 the largest mode converges
without overshoot at the average number of errors, but the bound lies within
4% of instability. Release 1.2's taps, whose largest mode was 1.58 times
higher, overshot there.

The bound scales with the power of the FIR output, so the limits hold for the
default ``FIR_COEF`` values and the customer's deviation. At shift 7 the
bound stays below 1 up to 1.04 times the default trace, and g stays below 2 up to twice it. Noise at the
detector's threshold adds about 4% to the mean square, which leaves the bound
at about 1.0 at shift 7. Coefficients whose output has P times the default
mean square need a shift of at least 7 + log\ :sub:`2` P, rounded up, which the
host must set, because the unit's limit does not follow the coefficients.
The same rule holds for a deviation above the customer's: at 1.3 times the
deviation (the channel set's deviation error) the mean square is about 1.69
times the default, so the bound at shift 7 is 1.63 and a shift of 8 or more
is needed. The default shift of 10 covers it.
With 5 to 8 taps the trace grows with the taps, and the unit limits the low
end to 8 (``EQ_TAPS`` = 6 gives 1.45 at shift 7 and 0.72 at 8). The chip has
4 taps. The five- and six-tap designs of *Targets* were run on the channel
set only, not against these limits.

The top of the range is set by the update's resolution. The arithmetic shift
rounds toward minus infinity, so a positive sum moves a tap down only from
2\ :sup:`shift + 3` on, while any negative sum moves it up by at least 1. The
leak puts 16 times the tap's distance d from the identity into the sum
(*Leak*). For a tap above its identity value the leak alone therefore acts
only while d is at least 2\ :sup:`shift - 1`, and a tap below it moves up by
at least 1 a block. The rounding also gives every tap a bias of about half an
LSB a block upward, which the decisions take back. Release 1.2's converged
taps had a tap 1,163 above its identity value, which the leak alone reached
up to shift 11, and its top was 11. Release 1.3's converged taps have tap 0
771 below its identity value, which the leak moves at every shift, and the
taps above their identity value lie at most 474 above it, which the leak
alone moves only up to shift 9. At shifts 10 and 11 the decisions close the
rest: in the model the taps reach within 31 and 39 of the shift-7 taps and
hold there (*Convergence and tracking*). The top is the default shift, 10,
since a slower update only lengthens every return after a level step.

The update therefore converges for shifts 7 to 10. Shifts 0 to 6 act as 7 and
11 to 15 as 10, and ``EQ_CTRL`` keeps the value written. A shift of 11 that
release 1.2 took as written acts as 10 in release 1.3. Each step of the
shift above 7 halves the speed of every mode and of the leak, so the numbers
of blocks below double with it.

Release 1.0 took the shift as written. At shift 4 (``EQ_CTRL`` = 0x0011) the
largest mode is unstable. The taps swing until the signal lies far from every
level, every error then exceeds 2,048 and is dropped, and the taps stop on a
wrong set that no error can move again (design review R20).

Leak
~~~~

The two weakest modes of R hold 8.8% of its trace (release 1.2: 1%). Along
them the output hardly changes, so the decisions give them little pull,
while the bit synchronizer follows any delay that the taps add. Without a
leak the taps therefore drift along the delay: in release 1.2's model at
shift 7 the centre tap lost its lead to the last tap after 8.3 ms. The
leak's pull over the decisions' pull, 2\ :sup:`28` / (128 L) for a mode of
eigenvalue L, is 8.2 and 0.25 on the two weak modes and 0.062 and 0.039 on
the two strong ones (release 1.2: 280, 2.2, 0.21 and 0.025), so most of a
correction where the signal has its power is kept.

Convergence and tracking
~~~~~~~~~~~~~~~~~~~~~~~~

The converged taps are the taps that the model's update reaches and holds at
one input level, with the AGC settled and the default FIR and levels. The
distance between two tap sets is the largest difference of one tap.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - model
   * - converged taps at the AGC's target level
     - 
     - -771, 16,492, 474, 313 at shift 7; within 31 of them at shift 10;
       the taps stay within 26 of them over the last quarter of each run
   * - from a reset to within 128 of the converged taps
     - 128 x 2\ :sup:`shift - 7` blocks
     - 35 blocks at shift 7, 259 at 10
   * - after each level step of the tracking run (-28, -2, -40, +40 and
       0 dB), at step timings 0 to 50 us after the pairing's lock: back within
       128 of the converged taps for the new level
     - 48 x 2\ :sup:`shift - 7` blocks
     - at most 36 blocks at shift 7 (``EQ_CTRL`` = 0x0011) and 8 at 10;
       largest distance after a step 861 and 136
   * - bits after the taps are back and the AGC has settled
     - exact
     - exact in every frame, at both settings and every timing

The steps at +40 dB hold the AGC at code 0 with the ADC clipping, and those at
-40 dB at code 63, so those levels have converged taps of their own. The
model's tracking runs hold each level for 100 blocks to time each return, and
also follow the bench's own schedule, in which the bits are exact after the
last step. Release 1.0's rule fails the run at 4 of the 12 timings in the
model. Release 1.2's figures at 977 ppm and at shifts 8, 9 and 11 were not
run again for release 1.3.

In the chip bench's tracking run, with the steps 0 to 50 us after the lock,
every run passes at ``EQ_CTRL`` = 0x0011 and at the default with release
1.3 as with release 1.2. Release 1.1 failed 7 of those 12 runs at 0x0011.
The equalizer model records give the runs.

With the customer's bits sent at 1.3 times the deviation (h = 0.91) and no
noise, the symbol values at the identity taps lie about 1.3 times the levels.
The bits are exact at the identity taps and while the taps train from a reset
at the default ``EQ_CTRL``. In the model (``python3
tests/cases/wide_deviation.py``) the taps stand at -1,131, 13,799, -813 and
755 0.6 ms after the reset, keep those values through a bypass of 1 ms with
``EQ_CTRL[0]`` set, and every bit frame is exact before, during and after the
bypass.

Resets
~~~~~~

The rule adds one register, the update shift (5 bits), which holds the
limited shift plus 3 and is loaded from ``EQ_CTRL[5:2]`` in every cycle. The
leak is held in the gradient sums.

.. list-table::
   :header-rows: 1

   * - reset
     - taps
     - gradient sums
     - update shift
     - ``EQ_CTRL``
   * - datapath (``SOFT_RESET[3]``)
     - identity
     - 0
     - 13 (shift 10), then loaded in the first cycle after the reset
     - kept
   * - ``rst_n``
     - identity
     - 0
     - 13 (shift 10), then loaded in the first cycle after the reset
     - 0x0029
   * - lanes, host receiver, output port
     - kept
     - kept
     - kept
     - kept

After a reset the first block's sums open at zero, since the taps are the
identity. The first update comes when the first block is full, at least 736
cycles after the reset, so a write of ``EQ_CTRL`` in the first cycle after a
reset is always in use by then.

Known limits
~~~~~~~~~~~~

- The leak holds back the part of a correction that lies in the weak modes.
  With the FIR narrowed to 0.45 of the bit rate, the model's smallest symbol
  values (0.1% point) after 3 ms at shift 7 are 2,766 with the leak and 3,846
  without it, though the taps without it keep drifting. The bench trains the
  taps on the customer's bits at 1.3 times the deviation (``eq_bypass``) and
  on the channel tables of the equalizer runs.
- The equalizer gives more wrong bits than the bypass on some channels of
  the set (*Targets*). At 6.0 MHz the tentative decisions are wrong in about
  13% of the symbols and the taps converge to a set that doubles the wrong
  bits (23,122 against 13,559 at 14 dB). On strong echoes with noise the
  taps remove interference that the trellis already handles and add noise
  (echo of 0.8 two samples late at 90 degrees, 14 dB: 335 against 157). On
  such a channel the host should set ``EQ_CTRL[1]``.
- Below 6.8 MHz (below 7.0 MHz with random bits) and on echoes of 0.7 and
  0.8 the equalizer gives fewer wrong bits than the bypass but not exact bits
  at no noise: 1,713 at 6.6 MHz against 18,077, and 3,832 against 6,531 for
  an echo of 0.8 two bits late at 180 degrees.
- With the 4-pole Butterworth IF filter at 7.8 MHz the bits are exact from
  the first frame at no noise with the bypass, with release 1.2's rule and
  with release 1.3, and release 1.3 leaves no wrong bit at 14 and 10.9 dB,
  where the bypass leaves 1 and 24. Release 1.2's specification quoted a
  probe, whose script was not kept, that left wrong bits in every frame at
  7.8 MHz with adaptation on. The kept runs did not reproduce it. With the
  kept filter, release 1.2's rule gives more wrong bits than the bypass from
  7.0 MHz down at no noise.
- The channel runs used static channels and the default FIR, levels and
  ``EQ_CTRL``. The figures above are at noise seed 1. At seed 2 release 1.3
  is worse than the bypass on 19 of the 240 points, the same points without
  the echo of 0.8 four samples late at 270 degrees at 14 dB (run record
  *Equalizer: designs for the never-worse target*).
- The pairing search measures envelope ripple, which a band limit or an echo
  raises at the right offset too. In trial runs of the chip bench from
  ``rst_n`` on the 7.0 MHz band limit and the echo of 0.7 two bits late the
  pairing locked after 0.27 to 1.2 ms, or not within 1.4 ms, against about
  62 us on the clean signal (*Pairing*). No target covers the lock on the
  channel set.
- The taps train through a fade. The figures of this item and the next are
  from release 1.2's model and were not run again for release 1.3, whose
  chip bench passes the same fade and skew-move runs. After 5 ms at -2.1 dB
  the model's taps lie
  up to 2,580 from those of the same run without the fade at shift 7 and
  1,620 at shift 10. They come back within 128 in 81 to 91 blocks at shift 7,
  and at shift 10 not within the 1.2 ms that the runs follow, since the
  leak's time constant there is 512 blocks. The distance lies in the weak
  modes, and with the release 1.2 bit synchronizer the first exact frame left
  8 to 18 us after the fade's end. Release 1.0's rule moved the taps 7,700 to
  8,200 in the same fades, with no return.
- After a skew move of two samples at the threshold, with the pairs wrong for
  0.3 ms, the model's first exact frame left 3 to 17 us after the pairs were
  right again, at shifts 7 and 10.

Trellis detector
----------------

The detector has 4 states, (b[k-1], b[k]), and each state has 2 branches,
b[k+1] = 0 or 1, whose expected value is ``LEVEL``\ *n* with n = 4 b[k-1] +
2 b[k] + b[k+1]. Branch metrics are absolute differences, path metrics are
16 bits, kept in range by subtracting the smallest each symbol. The branch
metric is | y - level | >> 2, and the subtraction is folded into the add, so
the recursion takes 3 cycles.

Each symbol gives 4 decision bits, one a state. Every 4 symbols one 16-bit
word goes into the active survivor bank (256 words, 1,024 symbols). The newest
32 symbols of decisions are also held in flops. When a bank is full the banks
swap. Once the next 32 symbols have arrived, traceback starts from the best
state through those flops, so it enters the full bank on a merged path, and
reads the bank backwards, 256 reads, 4 symbols a cycle through the flops.
Decoded bits are written back, 16 to a word, into words already read
(decoded word j at address 4j, 64 writes), then read forward in order of
transmission for the framer (64 reads). Traceback takes 330 cycles and starts
about 430 cycles after the swap. Words still untaken when their bank fills
again are dropped, which the framer's longest wait never causes. That takes under 600 core cycles
against about 5,900 cycles to fill a bank. An output port reset that cuts a
bit frame drops the rest of that frame's 16 words and any word already
fetched for it, so that the next frame starts on a frame boundary of the bank
and the cut frame is lost with its sequence number.

A bank fills in 1,024 symbols / 20 Mb/s = 51.2 us, 5,888 core cycles, and is
written again only when the other bank is full. The first bank after a
datapath reset is traced back in full like every later one. With the pairing
locked through the reset and a clean signal, two exact bit frames in a row
therefore leave the output port within 80 us of the reset (51.2 us to fill the
bank, 6.4 us for the equalizer's first block and at most 11.3 us from the swap
to the end of its frames). The worst case, counted from
the swap, is below. The forward reads are paced by the output port.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - 32 symbols for the merged start, 32 x 5.75
     - 184
   * - traceback and write-back, 256 + 64
     - 320
   * - wait for a snapshot frame already on the port
     - 518
   * - four bit frames of 35 byte slots at 2 cycles a slot
     - 280
   * - total
     - 1,302

The bank is free after about 1,300 cycles, under a quarter of its fill time.
From the start of traceback the same sum is 1,118 cycles, the "under 1,200"
of the interface note.

Output
------

``tmrx_out_framer`` chooses frames by the priority of the interface note.
An output port reset puts the snapshot read-out back to the first word of
the frame that it cuts. While the last sample of a frame is still on the
port, that is 64 words back, and after frame 15 the unit returns to
read-out. ``STATUS[5]`` therefore stays high until ``snap_sent`` of frame
15.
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

The host handshake is four-phase, with a two-flop synchronizer each way. One
exchange takes at most 6 ``host_clk`` cycles: the request is raised at edge 0
and seen by the core within 3 core cycles (26 ns), the acknowledge is seen by
the receiver after edge 2, the request falls at edge 3, and the falling
acknowledge is seen after edge 5. The receiver holds one more good packet
while an exchange is running, so packets sent with the one idle cycle that
the interface note requires (8 cycles for the shortest packet) are never
refused, as long as the core acknowledges at once. A read whose predecessor's
register frame has not started is not acknowledged, and a packet that
completes while one packet waits in the receiver and another is in its
handshake is dropped and counted in ``PACKET_ERRORS``.

Resets and modes
----------------

``rst_n`` is asserted asynchronously and released through one
``tmrx_reset_sync`` per domain. Each soft reset pulse is made in its target
domain and joins ``rst_n`` ahead of that domain's synchronizer, so every
release is synchronous. In test mode the synchronizers pass ``rst_n``
directly. The soft reset terms are gated off in test mode, so shifting data
through the soft reset registers cannot reset a domain. The clock gates take
their test enable from ``scan_en``, so they are open in shift and follow
their own enables in capture.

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
   * - capture
     - 1
     - 0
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

The six macros cover 2 x 236.8 x 191.34 + 2 x 236.8 x 118.78 + 2 x 416.64 x
191.34 = 306,315 um\ :sup:`2`. Their signal pins are on Metal2 along the
bottom edge, and their supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run
upright on Metal4 over the full height. They block Metal1 to Metal4. The kit
has no -40 C view of them, so the fast corner reads their fast_1p32V_m55C
Liberty.

Pads
----

The ring holds 64 pads of 80 x 180 um, 16 a side, with ``sg13g2_Corner``
cells in the corners and pad fillers between the pads. Each lane and the
output port have their clock pad in the middle of their data pads. South and
north are listed left to right, west and east bottom to top.

.. list-table::
   :header-rows: 1

   * - slot
     - south
     - west
     - north
     - east
   * - 1
     - ``core_clk``
     - ``test_mode``
     - ``scan_in[1]``
     - ``u_pad_iovdd_e0`` (IOVDD)
   * - 2
     - ``u_pad_vdd_s`` (VDD)
     - ``scan_en``
     - ``u_pad_vdd_n`` (VDD)
     - ``u_pad_iovss_e0`` (IOVSS)
   * - 3
     - ``u_pad_vss_s`` (VSS)
     - ``scan_in[0]``
     - ``u_pad_vss_n`` (VSS)
     - ``u_pad_vdd_e`` (VDD)
   * - 4
     - ``host_clk``
     - ``u_pad_vdd_w`` (VDD)
     - ``adc_i_data[0]``
     - ``u_pad_vss_e`` (VSS)
   * - 5
     - ``host_frame``
     - ``u_pad_vss_w`` (VSS)
     - ``adc_i_data[1]``
     - ``out_data[0]``
   * - 6
     - ``host_data[0]``
     - ``adc_q_data[0]``
     - ``adc_i_data[2]``
     - ``out_data[1]``
   * - 7
     - ``host_data[1]``
     - ``adc_q_data[1]``
     - ``adc_i_data[3]``
     - ``out_data[2]``
   * - 8
     - ``host_data[2]``
     - ``adc_q_data[2]``
     - ``adc_i_data[4]``
     - ``out_data[3]``
   * - 9
     - ``host_data[3]``
     - ``adc_q_data[3]``
     - ``adc_i_clk``
     - ``out_clk``
   * - 10
     - ``agc_gain[0]``
     - ``adc_q_data[4]``
     - ``adc_i_data[5]``
     - ``out_data[4]``
   * - 11
     - ``agc_gain[1]``
     - ``adc_q_clk``
     - ``adc_i_data[6]``
     - ``out_data[5]``
   * - 12
     - ``agc_gain[2]``
     - ``adc_q_data[5]``
     - ``adc_i_data[7]``
     - ``out_data[6]``
   * - 13
     - ``agc_gain[3]``
     - ``adc_q_data[6]``
     - ``adc_i_data[8]``
     - ``out_data[7]``
   * - 14
     - ``agc_gain[4]``
     - ``adc_q_data[7]``
     - ``adc_i_data[9]``
     - ``out_frame``
   * - 15
     - ``agc_gain[5]``
     - ``adc_q_data[8]``
     - ``scan_out[0]``
     - ``u_pad_iovss_e1`` (IOVSS)
   * - 16
     - ``rst_n``
     - ``adc_q_data[9]``
     - ``scan_out[1]``
     - ``u_pad_iovdd_e1`` (IOVDD)

A signal pad is named ``u_pad_`` followed by its port name, with the bit of a
bus appended without brackets (``u_pad_adc_i_data3``, ``u_pad_out_clk``).
Supply pads are named in the table. The 52 signal pads and 12 supply pads use
these cells:

.. list-table::
   :header-rows: 1

   * - pads
     - cell
   * - every input, the clocks included (34)
     - ``sg13g2_IOPadIn``
   * - ``out_data``, ``out_frame``, ``out_clk``, ``scan_out`` (12)
     - ``sg13g2_IOPadOut16mA``
   * - ``agc_gain`` (6)
     - ``sg13g2_IOPadOut4mA``
   * - VDD, VSS (4 pairs, one a side)
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - IOVDD, IOVSS (2 pairs, east)
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

The core runs at 1.2 V (1.08 to 1.32 V over the corners) and the pads at
3.3 V (3.0 to 3.6 V). Both IO supply pairs are on the east side, beside the
output port that draws nearly all of the IO current.

Every output port is loaded with 8 pF in the constraints. That is above the
pads' own Liberty capacitance limit at slow (2.1 pF for
``sg13g2_IOPadOut16mA``, 0.66 pF for ``sg13g2_IOPadOut4mA``) but inside
their delay tables (15 pF and 10 pF). The outside pin of every output pad,
``agc_gain`` and ``scan_out`` included, is therefore listed in the sign-off
configuration as a macro pin held to its tables' range. At 8 pF and slow the
16 mA pad takes about 3.7 to 4.0 ns and the 4 mA pad about 7.3 ns.

Floorplan
---------

The core is square, and its side *S* follows from a starting utilization of
52% with standard cells and macros over the core area:

  *S* = sqrt((*A*\ :sub:`cells` + 306,315 um\ :sup:`2`) / 0.52)

*A*\ :sub:`cells` counts every flop at the area of its scan twin
(``sg13g2_sdfrbp_1`` is 68.9 um\ :sup:`2` against 52.6 um\ :sup:`2` for
``sg13g2_dfrbp_1``), because the flops are swapped before placement. The
width is rounded up to whole sites (0.48 um) and the height to whole rows
(3.78 um).

From release 1.3 on, *A*\ :sub:`cells` leaves out the buffers that synthesis
adds for its own wire estimate. The floorplan removes them, and the repair
after global placement buffers the nets again from their placed lengths.
Release 1.0's count, which sized the outline, still held them: its netlist
gives 0.520 with them and 0.514 without. Release 1.3 gives 0.530 with its
1,050 synthesis buffers (9,518 um\ :sup:`2`) and 0.525 without, and release
1.4 gives 0.524 without.

Each side of the die holds, from the edge in, 70 um of seal ring offset,
70 um of bond pad, 180 um of pad and about 20 um for the core ring, 340 um in
all, so the die side *D* is *S* + 680 um.

Each side of the die must also hold 16 pads, two corner cells and, at both
ends, the seal ring offset and bond pad depth: 16 x 80 + 2 x 180 + 2 x 140 =
1,920 um, plus the pad fillers. Every supply pad keeps at least
5 um of filler on each side, which is 40 um on the east side with its six
supply pads, so the pads need a die of 1,960 um. The die is core-limited
while *S* is above about 1,280 um. Should a synthesis give a smaller core,
the pads set the die and the core keeps its 52% size, centred, with the
ring joined to the pads across the wider gap. The pads are spread evenly: the
row of *D* - 640 um is cut into 16 equal slots with a pad centred in each.

The outline follows from the synthesized netlist and is held from RTL freeze
on. The floorplan stage prints the cell area, *S*, the die and the starting
utilization into ``build/layout/reports/floorplan.txt``. The last column
below is that report for the netlist at RTL freeze (40,196 cells, 4,749
flops, ``EQ_TAPS`` = 4).

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - netlist at RTL freeze
   * - standard cell area, flops at scan area
     - 620,000 um\ :sup:`2`
     - 638,950 um\ :sup:`2`
   * - macro area
     - 306,315 um\ :sup:`2`
     - 306,313 um\ :sup:`2`
   * - core
     - 1,335 um square
     - 1,348.32 x 1,349.46 um
   * - die
     - 2,015 um square
     - 2,030 x 2,030 um, set by the core (the pads need 1,960)
   * - pad slot, (die - 640) / 16
     - 85.9 um
     - 86.9 um

With the estimate, sqrt(926,315 / 0.52) = 1,334.7 um, so the die is
core-limited with 55 um to spare, and each pad has 5.9 um of filler beside
it.

A 60 um IO band along every core edge holds no macro. It carries the lane
capture clusters, the host receiver's capture flops, the ``agc_gain`` output
register, the output port cluster and the routes from the pads.

The macros form three rows, right-aligned against the east IO band, so that
their right edge is at *S* - 60. Banks in a row are 20 um apart, and every
macro has a 20 um halo free of standard cells. Where a row touches an IO
band the halo takes 20 um of it, leaving 40 um for cells there. Coordinates
are from the core's lower-left corner, with the plan estimate's values for
*S* = 1,335 um.

.. list-table::
   :header-rows: 1

   * - row
     - instances
     - orientation
     - place
     - pins face
   * - snapshot
     - ``u_snap_bank0``, ``u_snap_bank1``
     - R0
     - top edge against the north IO band, y from 1,083.7 to 1,275,
       x from 421.7
     - down, into the snapshot channel
   * - equalizer
     - ``u_eq_bank0``, ``u_eq_bank1``
     - R0
     - 80 um below the snapshot row, y from 812.3 to 1,003.7, x from 781.4
     - down, into the equalizer logic
   * - survivor
     - ``u_surv_bank0``, ``u_surv_bank1``
     - MX
     - bottom edge against the south IO band, y from 60 to 178.8,
       x from 781.4
     - up, into the trellis logic

The snapshot channel is the 80 um between the snapshot and equalizer rows. It
holds the snapshot control and the ``core_clk`` trunk to the snapshot banks,
and its placement density is held to 50% so that the routes out of the macro
pins are not crowded out. Between the equalizer row and the survivor row
there are 1,335 - 522.7 - 178.8 = 633.5 um, 593.5 um without the halos.

Logic regions follow the data:

- front end (pairing, AGC, CORDIC, discriminator, FIR) in the left half,
  upper two thirds
- bit synchronizer in the centre
- equalizer under its banks
- trellis above the survivor row
- output framer beside the output port cluster on the east edge
- host receiver and registers along the bottom, left of centre

The regions are guides for placement, and they hold their units. The front
end (about 15,400 cells, 240,000 um\ :sup:`2` of cells) needs about
400,000 um\ :sup:`2` at 60% density and has about 500,000 um\ :sup:`2`. The
right-hand column between the equalizer and survivor rows, about 608 x 593 =
360,000 um\ :sup:`2`, takes the equalizer, trellis and framer (about
325,000 um\ :sup:`2` at 60%), so the bit synchronizer sits left of it in the
centre.

Clock tree
----------

``core_clk`` enters at the bottom-left corner, opposite the equalizer, the
snapshot memory and the output port. The root buffer sits at the pad. The
trunk reaches the snapshot row through its channel from the left, about
2,100 um of route from the pad, and the output port cluster about 2,000 um
away on the east edge. The kit's fanout limit of 8 holds on clocks too.

The insertion delay from the pad pin, pad included, is at most 3.5 ns, and
the skew over registers and SRAM clock pins at most 0.6 ns. The estimate
below is taken from the kit's Liberty at slow. The tree report of the clock
tree stage replaces it.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay at slow (estimate)
   * - ``sg13g2_IOPadIn``, rising, 0.5 ns input transition
     - 1
     - 0.27 ns
   * - root buffer and trunk, ``sg13g2_buf_8`` about every 700 um
     - 4
     - 1.1 ns
   * - distribution to the clock gates
     - 2
     - 0.5 ns
   * - clock gate ``sg13g2_slgcp_1``
     - 1
     - 0.35 ns
   * - leaf levels, at most 8 sinks each
     - 2
     - 0.45 ns
   * - total
     -
     - about 2.7 ns

That leaves about 0.8 ns of the 3.5 ns. Sinks near the pad are balanced up to
the far ones within the 0.6 ns skew.

Each lane clock drives one small tree inside its capture cluster, with an
insertion of at most 3.5 ns and a skew of at most 0.5 ns. The clusters are
about 860 um long with the clock pad in the middle, and they hold about 150
registers, so a root buffer and two leaf levels reach them in about 1.0 ns.
``host_clk`` drives its receiver the same way.

The lane capture flops sit beside their data pads. Data and clock come through
identical ``sg13g2_IOPadIn`` pads, but the pad falls 0.55 to 0.73 ns slower
than it rises at slow (0.25 to 0.49 ns at fast) over the input transitions of
its tables (0.12 to 0.6 ns), and the clock uses only the rising arc. Let *b*
be how much earlier the rising data reaches the flop than the clock, and *d*
the pad's fall-rise difference. Rising data lands at -*b* and falling data at
*d* - *b*, and both must be within 0.5 ns of the clock:

  *d* - 0.5 <= *b* <= 0.5

At slow this gives 0.23 <= *b* <= 0.5, and at fast -0.01 <= *b* <= 0.5. The
data paths are therefore biased about 0.3 ns earlier than the clock rather
than matched. With *b* = 0.3 at slow, rising data lands at -0.3 ns and falling
data at +0.25 to +0.43 ns. At fast the bias shrinks with the cells that make
it, to roughly 0.15 ns, and the edges land at -0.15 and +0.10 to +0.34 ns.
The board's edge at the lane pins is held to the SDC's input transition of
0.5 ns, inside the range of the pad's tables.

The targets hold with OCV, which narrows this window. Late falling data is
judged against an early clock and early rising data against a late clock, so
the 5% derates take 10% of the clock's insertion and 5% of each data path
from the 1.0 ns. With delay cells alone, which fall a little slower than they
rise, the lanes of route_05 read 0.51 ns at slow (design review R15). Each
capture flop therefore has logic in front of it that takes back part of the
pad's difference: a NAND and NOR pair, whose data rise through both series
stacks and fall through both parallel ones, or AND gates, with their unused
inputs tied. The layout tries every choice of up to three such elements for
each bit and keeps the one with the least worst skew with OCV at slow. The
pairs are slower than the bare data path, so two buffers between each lane
clock pad and its tree raise the lane clock's insertion to about 1.0 ns at
slow, which leaves room for them. Release 1.0 reads 0.32 ns at slow and
0.28 ns at fast with OCV (run record *Skew reports of release 1.0*).

The output port cluster sits in the east IO band beside its pads. One parent
buffer feeds two matched leaf buffers of five sinks each, which clock the
``out_clk`` register and the 9 launch registers. The ``out_clk`` register
drives only its pad, and a copy of the phase register drives the load
enables, so data and clock leave through the same flop type with equal loads,
matched routes and identical pads. The skew at the pins must stay within
1.2 ns. A ``sg13g2_sdfrbp_1`` into a ``sg13g2_IOPadOut16mA`` at 8 pF, timed
alone from the kit's Liberty, leaves a falling edge 0.34 ns (slow) and 0.36 ns
(fast) ahead of a rising one. ``out_clk`` is taken on its rising edge and the
data may fall, so that asymmetry uses about 0.36 ns of the 1.2 ns. The
matched leaves and routes are allowed the rest.

The sign-off command also holds the registers on port paths near the mean
clock arrival of their clock, which the small clusters above are built to
meet. The per-lane and output skew reports, in func at slow and fast, measure
the targets of this section that the sign-off command does not.

Timing budgets
--------------

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps in every mode, with a
5% derate on cells and nets, early and late.

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pins
     - constraint
     - derivation
   * - ``adc_i_data``, ``adc_q_data``
     - valid 1.8 ns before to 1.8 ns after the lane clock's rising edge
     - input -max 10.7, -min 1.8 on the lane clock
     - with at most 0.5 ns of data-to-clock skew at the flops, setup keeps
       1.8 - 0.5 - 0.26 - 0.2 (flop setup) = 0.84 ns and hold
       1.8 - 0.5 - 0.05 - 0.1 (flop hold) = 1.15 ns. The 5% derate on the
       clock and data paths (about 1.0 and 0.7 ns) takes about 0.09 ns of
       each
   * - ``host_data``, ``host_frame``
     - 5 ns setup, 5 ns hold
     - input -max 35.0, -min 5.0 on ``host_clk``
     - capture flops beside the pads, so setup and hold each keep over 4 ns
   * - ``out_data``, ``out_frame``
     - valid 4.0 ns before and after the rising edge of ``out_clk`` at the
       receiver, 8 pF
     - output -max 4.0, -min -4.0 on ``out_clk``. Multicycle -hold 1 -start
       from ``core_clk``
     - data launched at the core edge where ``out_clk`` falls arrives half an
       ``out_clk`` period, 8.695 ns, from each rising edge, less the 1.2 ns
       skew: 7.5 ns against 4.0 ns on each side
   * - ``agc_gain``
     - changes at most once per 8 core cycles
     - output -max 12.0, -min 0.0 on ``core_clk``. Multicycle 4, hold 3
     - 4 x 8.695 - 12.0 = 22.8 ns for insertion, clock to output and the 4 mA
       pad at 8 pF (about 2.7 + 0.45 + 7.3 = 10.5 ns at slow)
   * - every port in shift and capture
     - tester strobe at mid-cycle, 25 MHz
     - input -max 20, -min 4. Output -max 20, -min 0
     - 40 ns period

The output port needs its hold multicycle because its launch registers run on
``core_clk`` with the phase as their enable. The timer sees a possible launch
at every core edge, so it checks a launch on the edge where ``out_clk`` rises
against that same edge with -min -4.0, and fails by about 4.6 ns. The
multicycle moves the hold launch one core cycle later, to the edge where
``out_clk`` falls, which is the only edge that can change the data. A bench
assertion in every run proves that the launch registers change only there.
In the same way the ``agc_gain`` multicycle rests on a bench assertion that
the word changes at most once per 8 core cycles through every reset.

A register-to-register path at slow has 8.695 - 0.26 (uncertainty) - 0.2
(setup) = 8.235 ns. The 5% late derate leaves 8.235 / 1.05 = 7.84 ns, and a
clock to output of about 0.4 ns leaves about 7.5 ns of logic. One stage holds
one 12x12 multiply or one 24-bit add, not both.

SRAM read data leaves the macro 6.25 to 6.5 ns after its clock at slow, which
is 6.8 ns with the derate. 8.235 - 6.8 = 1.4 ns remain for the route to the
register beside the macro and the skew between the macro's clock pin and that
register, so no logic goes in between.

The lane and host clocks are asynchronous to ``core_clk``. Every crossing in
either direction is bounded by set_max_delay 8.0 with
-ignore_clock_latency, and its hold check is replaced by a hold false path.
8.0 ns is below the shortest period on either side (8.695 ns), so the bits of
a Gray pointer reach the synchronizer within one receiving cycle of each other
and the FIFO storage, written at least two cycles before its pointer is seen,
is stable when it is read. ``rst_n`` and the scan inputs are bounded the same
way. No clock groups are used, because they would remove the bound.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - clocks
     - corners
   * - func
     - 0, 0 (case analysis)
     - as in *Clocks*, ``out_clk`` generated on its port
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - shift
     - 1, 1 (case analysis)
     - every clock pin at 40 ns, in phase
     - the same
   * - capture
     - 1, 0 (case analysis)
     - every clock pin at 40 ns, in phase, no ``out_clk`` clock
     - the same, timed by ``make layout-capture``

Setup and hold are checked at every corner in every mode with 5% OCV and
parasitics extracted from the routed layout. The sign-off times func and
shift. Capture is timed by the project's own run with the clocks and port
budgets of shift, because the limits give a capture mode no clock periods and
no port budgets.

In capture the tester's clocks share one edge, so every crossing between
``core_clk`` and the lane and host clocks is a path of one cycle. It keeps its
setup and hold checks with the trees propagated, and function mode's 8 ns
bounds and hold false paths are not used. The lane and host trees reach their
flops about 0.9 ns before the core tree at slow, so the crossings into
``core_clk`` need hold delay that function mode never asks for. The layout
repairs their hold against the capture constraints right after the clock
tree. The added delay, under 0.6 ns, stays far inside the 8 ns bound of
function mode.

Power grid and IR drop
----------------------

The grid uses Metal1 rails along the rows, TopMetal1 vertical straps and
TopMetal2 horizontal straps. A core ring on TopMetal1 and TopMetal2 is fed by
the four VDD/VSS pad pairs, one a side. The SRAM supply pins on Metal4 are
reached by Metal5 stripes over each macro (2 um wide every 20 um), joined to
them by Via4 and to the TopMetal1 straps above by stacked vias. Signals keep
Metal1 to Metal5.

Static IR drop is at most 3% of the supply on each rail, 36 mV at the 1.2 V
typical corner where it is checked. The design is one flat level, so the whole
3% belongs to this level. In a hierarchy the limit would be shared out between
the levels, since their drops add, and flat timing across a hierarchy does not
apply here either.

The current comes from a rough activity-based estimate at the typical corner.
It is an estimate only, and the sign-off power run on the workload replaces
it.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - power (estimate)
   * - flop clock pins and clock net
     - about 4,000 flops, clocked in 75% of cycles, about 33 fJ a flop and
       cycle (Liberty clock pin energy plus about 7 fF of net)
     - 11.5 mW
   * - logic
     - about 28,000 cells, 0.2 output transitions a cell and cycle, about
       8 fJ each
     - 5 mW
   * - equalizer banks
     - one write and one read a sample at 80 MS/s, 23.5 and 19.6 pJ
     - 3.5 mW
   * - survivor banks
     - about 12.5 million accesses a second at about 16 pJ
     - 0.2 mW
   * - snapshot banks, during a capture
     - one write a sample at 80 MS/s, 42.3 pJ
     - 3.4 mW
   * - leakage at 25 C
     -
     - under 0.1 mW
   * - total
     -
     - about 24 mW, 20 mA a rail

The grid is sized for 80 mW (67 mA), about three times the estimate, to
cover its uncertainty. The straps are given half of the 36 mV budget.

- Straps: TopMetal1 and TopMetal2 straps of each net every 75.6 um (20 rows).
  A square mesh fed all round drops 0.0737 *I* / sigma at its centre, with
  sigma = width / (pitch x ohms per square). For 18 mV at 67 mA, sigma must be
  at least 0.27 S, so a TopMetal1 strap needs 0.27 x 75.6 x 0.021 = 0.43 um.
  We use 2.2 um on both layers, a little over their minimum widths, which
  gives sigma of 1.39 S (TopMetal1) and 2.01 S (TopMetal2) and a mesh drop
  of 0.0737 x 67 mA / 1.67 S = 2.9 mV.
- Core ring: 6 um wide on each layer, VDD and VSS 5 um apart (TopMetal2 needs
  5 um between wires over 5 um wide that run side by side for 50 um), 1.5 um
  from the core, 18.5 um of the 20 um allowed. The longest stretch between two
  pads of one net is about 2,370 um, from the east pad up the east side and
  across the top to the north pad. Taken as a line fed at both ends and
  loaded evenly with *I* / 5,360 um, it drops
  (67 mA / 5,360 um) x (0.021 / 6 ohm/um) x 2,370\ :sup:`2` / 8 = 31 mV.
  That overstates the drop, because the straps also carry current from the
  pads straight into the core. At the 24 mW estimate it is 9 mV.
- Rails and vias: a Metal1 rail (0.44 um, 0.31 ohm/um) between straps
  75.6 um apart, loaded at four times the average current density, drops
  0.1 mV. A via stack from Metal1 to TopMetal1 under a 2.2 um strap has about
  four cuts a layer at 20 ohm a cut, 21 ohm in all, and carries about 43 uA,
  0.9 mV.

At 80 mW the sum is 2.9 + 31 + 0.1 + 0.9 = 35 mV with the pessimistic ring
figure, under the 36 mV budget, and at the 24 mW estimate it is about 10 mV,
under 1% of the supply. The power grid stage prints this estimate from the
core size and pad positions of its run, and the sign-off IR figure of the
routed design replaces it.

TopMetal1 and TopMetal2 need at least 25% metal in every 200 um window. The
straps cover about 6%, so the metal fill brings both layers up, and the GDS
carries that fill and the seal ring.

Scan
----

Every flop is a scan flop on one of two chains (``scan_in[1:0]``,
``scan_out[1:0]``), balanced within 5%. The chains are stitched by location
after the first global placement. Each chain holds about 2,000 flops, and
the exact figure follows from the netlist. A load at 25 MHz takes about
80 us.

- A chain changes clock domain only through a lockup latch
  (``sg13g2_dllrq_1``). In shift every clock pin is driven in phase, but the
  core tree arrives about 1.7 ns later than the lane and host trees (the
  estimates in *Clock tree*), which would break hold between domains without
  the latch.
- No chain ends on a synchronizer's first stage.
- ``scan_en`` is buffered to every scan enable and clock gate test enable,
  at most 8 loads a buffer, and is timed in shift at 40 ns.
- In test mode the reset synchronizers pass ``rst_n`` directly and the soft
  resets are gated off. The clock gates take their test enable from
  ``scan_en``, so they are open in shift and follow their enables in
  capture.
- The scan ports stand in the RTL with the outputs tied low until the chains
  are stitched.

A scan shift simulation runs a pattern through every chain of the final
netlist.
