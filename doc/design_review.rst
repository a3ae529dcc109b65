Vaxjo-TMRX design review
========================

The plan was reviewed before any design work, against the requirements alone.
Each finding below comes with a failing case worked step by step through the
plan. The plan, now the specification, was fixed as shown. A second review of the fixed plan gave
R1 to R5, R6 to R10 came up while the budgets of the specification were
derived, R11 and R12 while the pairing unit was simulated, and R13 and R14 are
weaknesses that the testbench's probes found. R15 to R19 came from reading
the signed-off layout of route_05 as a hand-off, P1 to P15 from the review of
the release 1.1 pairing rule, R20 to R22 from the release 1.1 bench, and B, S
and E from the review of the release 1.2 changes.

The last column names the bench run (selected by name in the top-level
testbench) or the sign-off check that covers each case. The results stand in
the run table in ``runs/``. This table records what covers a case, not that it
passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - DR1
     - Each lane takes a restart on its own clock. With the Q edge 5 ns after
       the I edge, a restart that lands between the two edges pairs I(k+1)
       with Q(k), in about 40% of restarts. One sample of offset at 7 MHz
       deviation is a 31.5 degree quadrature error that no later stage
       removes.
     - serious
     - Lanes and FIFO read sides run through a datapath reset. After
       ``rst_n`` or a lane reset the pairing searches offsets -3 to +3 for
       the least envelope ripple, reports lock and accepts a forced offset.
     - bench run align_restart
   * - DR2
     - 8-deep lane FIFOs overflow. A slip of 3 samples, with registered flags
       and a late-resolving synchronizer stage each way, needs up to 10
       entries, so a sample is dropped and the pairing moves.
     - serious
     - FIFOs are 16 deep, and the offset is applied in the core-side
       alignment buffer.
     - bench run fifo_skew (3 samples of board skew, overflow count 0, high
       water under 16)
   * - DR3
     - Output port hold fails by about 4.6 ns at every corner. The launch
       registers run on ``core_clk`` with a phase enable, so the timer checks
       a launch on the edge where ``out_clk`` rises against that same edge
       with -min -4.0.
     - serious
     - Multicycle -hold 1 -start from ``core_clk`` to ``out_data`` and
       ``out_frame``, with its reason, resting on an assertion that the
       launch registers change only where ``out_clk`` falls.
     - the ``out_clk`` edge assertion in every bench run, sign-off
       output_hold in func at all three corners
   * - DR4
     - A datapath reset 1 to 7 cycles after a window update drops
       ``agc_gain`` to its reset value inside the 4-cycle multicycle window,
       so the amplifier can take a mixed code.
     - serious
     - The ``agc_gain`` register is reset by ``rst_n`` only and holds its
       word through a datapath reset. Any two changes are at least 8 cycles
       apart.
     - the ``agc_gain`` assertion in every bench run, bench run agc_reset
       (datapath reset 0 to 8 cycles after an update)
   * - DR5
     - ``sg13g2_IOPadIn`` falls 0.55 to 0.73 ns slower than it rises at slow,
       and the clock uses only its rising arc. With matched paths, falling
       data misses the 0.5 ns lane skew budget.
     - serious
     - Data paths are biased about 0.3 ns earlier than the capture clock, and
       the SDC bounds the board edge at 0.5 ns.
     - the per-lane skew report, rising and falling data apart, func, slow
       and fast
   * - DR6
     - A host receiver reset held as a register level ignores the packet that
       would clear it, so the host port locks up.
     - serious
     - Every soft reset is a self-timed pulse of 16 cycles of its domain,
       started after the requesting write's handshake.
     - bench run host_reset (reset in mid-packet, then a packet in the first
       cycle after it)
   * - DR7
     - With 70 um of seal ring offset, 70 um of bond pad and 180 um of pad a
       side, a 1,840 um die holds neither 16 pads a side (1,920 um) nor a
       1,260 um core.
     - serious
     - Die = core + 680 um. The die is core-limited only while the core side
       is above about 1,260 to 1,280 um, with the fillers beside supply pads
       counted (specification, *Floorplan*).
     - the floorplan check in CI, sign-off placement
   * - DR8
     - The output port clock buffer drove 10 clock pins, over the fanout
       limit of 8, and the phase register would drive the pad and 9 enables,
       so ``out_clk`` would not leave through a flop loaded like the data
       flops.
     - serious
     - One parent buffer and two matched leaf buffers of five sinks. The
       ``out_clk`` register drives only its pad, and a copy drives the
       enables.
     - sign-off electrical check, the output skew report at slow and fast
   * - DR9
     - The single-port SRAMs have no ``B_DLY`` pin, so a wrapper that ties it
       does not elaborate.
     - minor
     - Tie ``A_DLY`` only.
     - sign-off design check
   * - DR10
     - Cell estimates were low. The kit has no adder cell, so a 12x15 product
       costs about 460 cells, the FIR about 9,000 and each equalizer tap
       about 1,200, about 36,600 in all at six taps.
     - minor
     - Estimates corrected. ``EQ_TAPS`` and the outline are fixed from a trial
       synthesis of each unit.
     - first synthesis, cell counts per unit recorded in ``runs/``
   * - DR11
     - SRAM read data leaves the macro 6.25 to 6.5 ns after the clock at
       slow, about 1.3 ns short of a full stage.
     - minor
     - Every read is registered beside the macro with no logic between.
     - placed timing at slow

Second review and later cases
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - With ``rst_n`` released before the transmitter is on, the pairing
       locked onto noise. An unnormalised variance could also prefer a
       window measured while the AGC was still raising the gain, because the
       signal was weaker then.
     - serious
     - Ripple is normalised (variance over squared mean). Lock needs one
       offset lowest by a factor of 4 and below 1/16 in two passes in a row,
       else the search goes on. A locked unit restarts when the ripple at
       its offset stays above 1/16 for four windows.
     - bench run noise_first
   * - R2
     - The equalizer's block LMS had no training target. It sits before the
       bit synchronizer, and slicing to +-1 at 4 samples a bit is wrong and
       trains out the symbol memory that the trellis relies on.
     - serious
     - At symbol centres the bit synchronizer returns tentative three-bit
       decisions, which select the programmed trellis level, and the error.
       The gradient is accumulated only there, from a delay line of input
       samples, within the 736-cycle block.
     - bench run workload (bits correct with adaptation on). No bench run
       yet trains the equalizer on a distorted channel, so adaptation itself
       is unchecked and listed as a miss
   * - R3
     - One long snapshot frame could hold the output port until a survivor
       bank is overwritten.
     - serious
     - Snapshots go as 16 frames of 256 payload bytes, and a bit frame has
       priority at every frame boundary, so it waits at most 259 byte slots
       (518 core cycles). The survivor budget counts that wait (specification,
       *Trellis detector*).
     - bench run snapshot_load
   * - R4
     - A lane reset left stale FIFO words that paired samples 7 apart,
       outside the +-3 search.
     - serious
     - The lane's read side is held in reset with the lane. When the lane's
       first new sample reaches the core, the other lane's backlog is
       discarded and the search restarts.
     - bench run lane_reset
   * - R5
     - After an output port reset the rest of a cut frame could appear as a
       new frame.
     - serious
     - The framer abandons the cut frame and keeps ``out_frame`` low until a
       new frame starts. ``out_clk`` and the phase register are reset by
       ``rst_n`` only, and the launch registers change only where
       ``out_clk`` falls.
     - bench run out_reset
   * - R6
     - AGC steps restart a locked pairing. The signal drops by 30 dB while
       locked, so the AGC window mean stays below 1/4 of the target for four
       windows and the gain rises by 6 dB in each. A 6 dB step inside a
       256-pair window makes P two-level with ratio 4, and its ripple
       9f(1-f) / (1+3f)\ :sup:`2` (f the part of the window after the step)
       is 0.36 at mid-window and above 1/16 unless the step falls within a
       few tens of pairs of the window's edges. Aligning the windows does
       not help, because the amplifier and ADC latency puts the step inside.
       Four windows in a row above 1/16 restart the search at the right
       offset, and bits are lost for at least two passes (14 windows,
       45 us, about 900 bits).
     - serious
     - A window in which ``agc_gain`` changed is not counted, in the search
       or when locked (interface note, *Pairing*).
     - bench run agc_step makes a 28 dB drop while locked, but does not yet
       check that the pairing stays locked
   * - R7
     - A held read makes the host receiver drop a later packet. While a
       snapshot frame (518 core cycles) and a bit frame (70) are ahead on the
       port, the host sends R1, R2, W3 and W4 with one idle cycle between.
       R1 is acknowledged and its frame queued. R2 is not acknowledged until
       R1's frame starts, up to about 590 core cycles (128 host cycles). W3
       waits in the receiver's one spare slot, and W4 starts while W3 waits,
       so it is dropped and counted in ``PACKET_ERRORS``. The interface note
       says that no packet is ever refused for being too close to the
       previous one.
     - serious
     - The interface note states the host rule: at most one read
       outstanding, the next read after its register frame. A packet that
       ends while one waits and another is in its handshake is dropped and
       counted in ``PACKET_ERRORS``.
     - no bench run yet (R, R, W, W during a snapshot frame)
   * - R8
     - The interface note gives 4 ``host_clk`` cycles for the handshake. A
       four-phase handshake with two-flop synchronizers each way takes 6
       (specification, *Clocks*).
     - minor
     - None needed in the design: 6 cycles is under the 8 of the shortest
       packet and its idle cycle, and the receiver holds one spare packet.
       The interface note gives 6 cycles.
     - bench runs registers (packets one idle cycle apart) and host_reset
   * - R9
     - The sign-off limits load every port with 8 pF, not only the output
       port. ``sg13g2_IOPadOut4mA`` allows 0.66 pF at slow and
       ``sg13g2_IOPadOut16mA`` 2.1 pF, so ``agc_gain`` and ``scan_out`` fail
       the electrical check as well, and the plan named no pad for
       ``scan_out``.
     - minor
     - ``scan_out`` uses ``sg13g2_IOPadOut16mA``, and every output pad's
       outside pin is listed as a macro pin held to its tables' range. At
       8 pF the 4 mA pad takes about 7.3 ns, inside the 22.8 ns of the
       ``agc_gain`` budget.
     - sign-off electrical check
   * - R10
     - The 20 um ring depth holds two rings. TopMetal2 wires over 5 um wide
       that run side by side for 50 um need 5 um between them, so two rings
       that fill the depth at the usual 2 um spacing (7 um wide each) break
       the rule along both horizontal sides.
     - minor
     - Rings 6 um wide, 5 um apart and 1.5 um from the core, 18.5 um in all.
       The pessimistic ring drop at 80 mW is then 31 mV, within 36 mV.
     - sign-off DRC and routing checks
   * - R11
     - A restart at a board skew of 3 cannot relock. Each lane takes
       ``rst_n`` or its own reset on its own clock, so the first samples of
       the two lanes can start one sample apart. With Q 3 samples late on the
       board, the offset needed after such a restart is 4, outside the
       search range of -3 to +3, and the unit never locks. In unit
       simulation 3 of 6 restarts at a skew of 3 did not relock.
     - serious
     - The search range is -4 to +4 with alignment buffers of 5 samples a
       lane. ``ALIGN_CTRL`` and ``STATUS`` carry a 4-bit offset.
     - bench run align_restart (skews 0 to 3, restarts at many phases)
   * - R12
     - A lane reset overflows the other lane's FIFO. While lane I is in
       reset (18 lane cycles and the read side's release), the pairing unit
       pops nothing, because it pops both lanes together, so lane Q's FIFO
       fills and drops 13 to 16 samples a reset (unit simulation).
       ``OVERFLOW_Q`` then counts, although the backlog is discarded anyway.
     - minor
     - While a lane's read side is held, the pairing unit reads and
       discards the other lane's samples.
     - bench runs lane_reset and resets (overflow counters read 0)
   * - R13
     - The pairing unit needs about 20 dB of signal-to-noise in the ADC
       bandwidth to lock. Its rule asks for the best offset to be 4 times
       lower in ripple than the next. In the reference model at 17 dB, the
       offsets one sample either side of the right one are only about 3.6
       times worse, so the unit never locks and keeps searching.
     - open
     - None yet. A lower factor trades lock on noise (R1) against lock at low
       signal-to-noise; the telemetry link budget should set it. The
       ``noise_first`` run uses 23 dB.
     - bench run noise_first at 23 dB only
   * - R14
     - One lane clock cycle far outside tolerance (24 ns in place of 12.5)
       two cycles before a lane Q restart left the pairing 2 samples off the
       board skew (offset 4 at a skew of 2). At a skew of 3 that would need
       an offset of 5, outside the search range, and the unit would not lock.
       With lane clock phases that move within tolerance, every restart in
       the bench lands within one sample of the skew.
     - open in 1.0 and 1.1, closed in 1.2 for an offset of 5
     - None in 1.0 and 1.1: the ADC's clock is specified within tolerance,
       and a clock fault needs ``rst_n`` or a lane reset after the clock is
       good. In 1.2 the lock check reaches -5 to +5, so a fault that needs
       offset 5 locks on 4 and then moves to 5 (P2). A fault that needs 6
       or more stays a known limit.
     - pairing unit testbench (beyond_23, outside_23); no chip run

Findings on the signed-off layout
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R15
     - The skew reports read nominal delays, while the targets hold with
       OCV. Their extraction also kept a tenth of the cut resistances, and
       the bond pad's join to the pad (1.6 pF behind 60 ohms) turned the
       board's 0.5 ns edge into 0.9 ns at the pad. Read with the derates in
       the adverse direction, the technology's cut resistances and the
       board's edge at the pad, route_05's lanes are at 0.508 ns (I) and
       0.514 ns (Q) at slow, over the 0.5 ns limit. The input pad falls
       0.7 ns behind its rise, and the delay cells that centred the data
       added to that.
     - serious
     - The reports give every skew and insertion with OCV beside the
       nominal figure and fail on the OCV one. Each capture flop gets a NAND
       and NOR pair (or AND gates) with tied inputs, which rise through
       their series stacks and fall through the parallel ones, chosen for the
       least worst skew with OCV. Two buffers between each lane clock pad
       and its tree make room for the pair.
     - skew and clock reports on the release build, slow and fast
   * - R16
     - Fill density had no margin (Activ 35.2% against a minimum of 35%), so
       a rebuild or an ECO could turn it into a DRC failure.
     - minor
     - The fill aims at a stated target with margin on every layer with a
       density rule, and fails when a layer lands outside its band.
     - fill density record, sign-off drc
   * - R17
     - The release bars of the sign-off had never been run.
     - minor
     - The release run is part of the release procedure.
     - release run record
   * - R18
     - The README's figures named no commit or run, only "the commit that
       holds this README".
     - minor
     - The README names the commit that the signed-off build was made from
       and the run that gave each figure.
     - README
   * - R19
     - The per-corner SPEF views were the nominal extraction scaled by 1.12
       and 0.88, and the integration notes did not say so.
     - minor
     - None in the method. The kit's minimum, nominal and maximum rule files
       put 1.6 to 2.0 times the capacitance of the flow's rules on this
       layout, and the sign-off times with the flow's rules scaled the same
       way. The views now extract in each corner's own session with the
       technology's cut resistances, and the integration notes state how
       each file is made.
     - ``make views``, integration notes (*Views*)

Review of the release 1.1 pairing rule
--------------------------------------

The new lock rule of ``tmrx_iq_align`` (specification, *Pairing*) was reviewed
from its draft and the specification alone, before its RTL was written, by an
engineer who had no part in it. The failing cases were worked on the signal
model with 12-bit mantissas where noted. The rule in the specification is the
one after the fixes below. P2 is declined and stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - P1
     - An unmodulated carrier locks on a random offset. Its ripples are not
       tied but small, so v is a small integer and a step of 1 beats every
       margin. At 30 dB, 379 of 1,000 level-0 passes qualified, 338 of them
       on a wrong offset. At 23 dB the search climbed to level 3, where 17
       of 60 passes qualified on a wrong offset.
     - serious
     - A pass qualifies only if the second-best ripple is at least 1/16. One
       sample off reads at least 0.10 with modulation, and a carrier about
       0.005.
     - carrier scenario of the pairing model and of the unit testbench
   * - P2
     - A lane clock fault of R14 that needs offset 5 now locks on +4, one
       sample off, with ``STATUS[0]`` at 1 (983 of 1,000 level-1 passes at
       23 dB qualified on +4). In 1.0 the same fault showed as no lock.
     - serious
     - Declined. Measuring -5 to +5 and locking only inside -4 to +4 needs a
       seventh buffer sample a lane and lengthens every pass by 2/9, which
       1.0's lock time at 23 dB does not allow. R14 stays open, and the
       specification's *Known limits* of *Pairing* says what the host sees.
     - scenario beyond_23 of the unit testbench. Closed in release 1.2,
       whose lock check reaches -5 to +5 with a seventh buffer sample a lane
       and moves the lock from +4 to +5 (model, 100 of 100 trials), and whose
       search is unchanged, so its lock times are 1.1's
   * - P3
     - A lock is never checked again, so a wrong lock (P1, P2, P10) lasts
       until the host restarts the search, and ``STATUS`` reads locked. The
       1.0 bench run lane_reset, in which the board skew moves by two
       samples without a restart, failed on the unit without a check.
     - serious
     - While locked, the unit checks the locked offset and its neighbours
       by the pass rule through a measuring path of its own, and moves the
       lock by one sample after two qualified passes on one neighbour. A
       fade moves nothing, because no pass qualifies above the 1/4 guard.
     - bench run lane_reset; move, edge, hold and fade scenarios of the
       pairing model and the unit testbench
   * - P4
     - A gain step can land in a window that is not flagged, because no
       document bounds the latency from ``agc_gain`` to the samples. A 6 dB
       step 15 pairs into a 256-pair window adds 0.36 of ripple, against
       0.15 at the right offset at 7.9 dB.
     - serious
     - A window is measured again when the gain changed during it or within
       the 64 pairs before it. The interface note (*AGC output*) requires
       the gain to reach the samples within 64 sample periods.
     - bench run pair_agc; gain-step scenario of the unit testbench
   * - P5
     - The draft's limit of 0.5 ms at 7.9 dB does not hold. A level-1 pass
       that fails to confirm (about 0.2% of passes) sends the search to
       4,096-pair windows, and the lock comes after 1.07 to 1.22 ms.
     - serious
     - The limit is 1.5 ms, which covers a decision at level 2. The share of
       searches longer than 0.5 ms comes from 1,000 model restarts at
       threshold.
     - bench run pair_threshold; pairing model record
   * - P6
     - The level never fell while the best ripple stayed under the guard, so
       a carrier, a slowly rising signal or the edge of a fade left the
       search at 16,384-pair windows, and a strong signal then took up to
       5.5 ms to lock.
     - serious
     - After a level-3 pass that does not qualify, the next pass is at
       level 0.
     - carrier scenarios of the pairing model and the unit testbench,
       which run through level 3 and back to level 0
   * - P7
     - A level-3 window may never complete when the channel's power moves
       the AGC every 200 us or so.
     - minor
     - The level cycle of P6 returns to short windows. Not run.
     - none
   * - P8
     - "Two passes of 256 from 11 dB" described 28 trials, not the rule. At
       11 dB 1 to 2% of searches need 1,024-pair windows.
     - minor
     - The specification gives 14 dB, where every level-0 pass qualified.
     - bench run pair_strong (23 dB)
   * - P9
     - The draft drained the lanes after every restart, which can move a
       forced offset by one sample, and did not say what ``ALIGN_CTRL[0]``
       and ``STATUS[0]`` do.
     - minor
     - Only ``rst_n`` and a lane restart drain, as in 1.0. ``STATUS[0]``
       reads 0 while forced, and clearing the force starts a search.
     - bench runs align_restart, registers; forced-offset scenario of the
       unit testbench
   * - P10
     - With noise confined to +-10 MHz the lowest ripple of 400,000 windows
       was 0.396, about 6e-7 a window below the draft's guard of 3/8.
     - minor
     - The guard is 1/4, more than 0.14 below that lowest reading.
     - bench run noise_first; noise scenario of the pairing model
   * - P11
     - An input more than about 3 dB above full scale does not lock, as in
       1.0.
     - note
     - None. The AGC takes the level down first.
     - none
   * - P12
     - P needs 14 bits when a lane presents -512.
     - note
     - P is 14 bits.
     - unit testbench
   * - P13
     - The margin sum wraps in 24 bits above a product of about 11.2 M, which
       only the guard keeps away.
     - note
     - The sum is 25 bits wide (``held``).
     - unit testbench
   * - P14
     - The first window after a drain mixes up to 5 old pairs, about 0.005
       of ripple.
     - note
     - None. It matters only at threshold with -4 as the right offset.
     - none
   * - P15
     - Most of the rule (level, ripples, margins) cannot be seen at the pins,
       and a wrong lock looks like a right one.
     - note
     - None in the registers. The rule is checked against the model at the
       unit's ports.
     - unit testbench against the pairing model

Findings from the release 1.1 bench
-----------------------------------

Three bench runs fail on the ECO chip of release 1.1. Probes with the
offset forced, or with the events moved in time, showed that each fails on
release 1.0 as well at other timings, and that the 1.0 bench passed them by
the timing of its lock. None lies in the pairing unit, so the ECO cannot fix
them, and they stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R20
     - With ``EQ_CTRL`` at 0x0011 (a step 64 times the default) the
       equalizer can settle on wrong taps (about -5,600, -6,400, 10,000,
       -5,200) after the level steps of the tracking run and never recover.
       With the offset forced to the right value from ``rst_n``, 1.0 and 1.1
       give the same taps and both fail. Moving the level steps by 0 to 50 us
       fails 1.0 at 4 of 12 timings and 1.1 at 5 of 12.
     - serious
     - None in release 1.1. Release 1.2 limits the step shift to 7 to 11
       (8 to 11 above four taps), the range over which the block update is
       stable at the power that the AGC holds, and adds a leak toward the
       identity taps (specification, *Equalizer*). 1.0 and 1.1 keep the
       fault (integration notes, *Errata of earlier releases*).
     - bench run tracking at 12 step timings; equalizer unit testbench
       against the model
   * - R21
     - In a 5 ms fade to 10 dB below the threshold the bit synchronizer's
       integrator wanders on noise and can end near its clamp (951,235 of
       1,048,575), and no exact bit frame returns within 0.9 ms of the fade's
       end, or within 6 ms. With the offset forced, 1.0 misses the 0.9 ms at
       2 of 5 fade timings.
     - serious
     - None in release 1.1. Release 1.2 saturates the integrator at
       +-2^14 (+-1,953 ppm), about twice the clock tolerance of +-1,000 ppm
       that the specification now states, and bounds the return of exact
       frames after a fade at 0.3 ms (specification, *Bit synchronizer
       loop*). 1.0 and 1.1 keep the fault.
     - bench runs pair_fade and pair_fade_restart at 5 fade timings each;
       bit synchronizer unit testbench against the model
   * - R22
     - The lane_reset run checks every bit across a board skew that moves
       by two samples without a restart, though the bits are paired wrong
       until the unit has followed. 1.0 fails that check at 8 of 12 move
       timings, and 1.1, whose lock follows in two one-sample moves, at 7 of
       12. At one timing the second move came 161 us after the skew moved,
       past the run's 150 us, and the specification gives no bound for
       following a skew.
     - minor
     - None in release 1.1. Release 1.2 bounds the time to follow a move of
       one and two samples at 7.9 and 14 dB and the span of wrong bits
       around it (specification, *Skew following*), with a lock check that
       keeps to short windows while locked. The lane_reset run checks that
       bound and every bit outside the span, because the specification says
       that a move drops or repeats a sample. The old check, every bit
       across the move, failed 1.0 at 8 of 12 move timings and 1.1 at 7 of
       12, and is not kept.
     - bench run lane_reset at 12 move timings, with moves of one and two
       samples at 7.9 and 14 dB; pairing unit testbench against the model

Review of the release 1.2 changes
---------------------------------

The changes for R20 to R22 went, each as its specification text and a
description of the change, to an engineer who had no part in them, before
their RTL was written. The findings and what became of them are below. S1
changed the skew-following rule before its RTL. The rest changed the
specification, the testbenches or the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - B1
     - The fade target quoted the bench's 49.3 us bit latency as a bound.
       The first symbol of a survivor bank takes about 60 us from the bit
       synchronizer to its frame (bank fill, merge, traceback and a snapshot
       frame ahead of it).
     - minor
     - The latency is derived from the trellis table (about 69 us from the
       equalizer's input), and frames leave the port within about 0.12 ms
       of the return in the model. The 0.3 ms target stands.
     - specification, *Fades*; bench run pair_fade
   * - B2
     - The integrator's noise of 1,200 ppm rms and the time it spends off
       the new limit (95%) do not agree for a Gaussian integrator.
     - note
     - The 1,200 ppm is release 1.0's integrator in the model. The time at
       the limit is now given as measured with the new limit (4 to 5% of
       symbols at 0 ppm, 7% at +-1,000 ppm).
     - bit synchronizer model, tolerance runs
   * - B3
     - The 0.3 ms rested on a model whose equalizer keeps its reset taps.
       A fade on noise can shrink the centre tap by about 23%.
     - note
     - Measured on the chip bench with the new loop: the second exact frame
       came 40 to 87 us after the return, the centre tap about 11% low.
     - bench run pair_fade at 5 timings
   * - B4
     - The loop register count could read nothing where the step or the
       proportional term is clamped in both copies.
     - note
     - A trial moves a centre only inside both limits, and a trial that
       sees no change fails the run.
     - bit synchronizer unit testbench, loop count and its bad copy
   * - S1
     - With the check at level 2 or 3 a one-sample move took 308 us to
       1.8 ms at 7.9 dB, over the limits.
     - serious
     - While locked the check keeps to levels 0 and 1 and a raise from level
       1 goes back to level 0. The 14 dB limits ask for 0.1 ms of signal at
       14 dB before the move. A dip to 6.5 dB ending at the move gave 178 and
       339 us in the model, inside 0.3 and 0.5 ms.
     - pairing unit testbench (low_6, dip_7.9), mutant check_top
   * - S2
     - The 8-bit bound on the bit shift after a two-sample move rested on
       probes of release 1.1 with shorter spans of wrong pairs.
     - minor
     - The shift after a two-sample move, or any move below 14 dB, is not
       bounded. The bits after the span must be exact at some alignment.
     - bench run lane_reset
   * - S3
     - No range was stated. A move outward from a lock on +-5 needs +-6 and
       stays one sample off.
     - minor
     - The limits hold within the interface's board skew of three samples.
       Moves beyond it are a known limit.
     - pairing unit testbench (beyond_23, outside_23)
   * - S4
     - A move pass could keep its level if the lock signal meant only the
       first lock.
     - note
     - None needed: every confirmation, a move included, returns the check
       to level 0.
     - pairing unit testbench, mutant confirm_kept
   * - S5
     - STATUS can read +-5 while a forced offset is clamped to +-4.
     - note
     - Documented in the interface note. The force range is release 1.0's.
     - pairing unit testbench (force), bench run registers
   * - S6
     - The bit count after a one-sample move at 7.9 dB was not stated.
     - note
     - Below 14 dB the shift is not bounded, and the host aligns again.
     - specification, *Skew following*
   * - E1
     - The step limit protects the default FIR coefficients with four taps
       only. Coefficients with 2.25 times the output power, or six taps, can
       make the strongest mode unstable at shift 7.
     - minor
     - The specification gives the host the rule (a shift of at least
       7 + log2 P for P times the default power), and the unit's low end is
       8 for five to eight taps.
     - equalizer model, bound table. Other coefficients and tap counts were
       not run.
   * - E2
     - With adapt and bypass both set it was not stated whether the update
       and the leak run.
     - note
     - No update runs while bypass is set or adapt is clear. The
       specification says so.
     - equalizer unit testbench (settings)
   * - E3
     - The leak statement held only for taps above their identity value,
       since the shift rounds toward minus infinity.
     - note
     - The specification is reworded. No rounding was added, and the model,
       bit-exact to the RTL, carries the bias.
     - equalizer unit testbench
   * - E4
     - The limits covered shifts 7 to 11 but were run at 7 and 10 only, and
       not off the nominal bit rate.
     - minor
     - Runs added at shifts 8, 9 and 11 and at +-977 ppm, all inside the
       limits, and with release 1.2's bit synchronizer.
     - equalizer model runs
   * - E5
     - The taps keep training through a fade and while the pairs are wrong
       after a move, and must come back.
     - note
     - Model runs at 7.9 dB: after a 5 ms fade the first exact frame came 8
       to 18 us after the fade's end, and after a two-sample move 3 to 17 us
       after the pairs were right again.
     - equalizer model runs; bench runs pair_fade and lane_reset

Review of the release 1.3 equalizer
-----------------------------------

The release 1.3 equalizer, as its specification text (*Equalizer*), its RTL
change and the model's rule, went to an engineer who had no part in it. The
review came after the model had chosen the design and the RTL had been
written, so every finding changed the specification, a comment or a
parameter range the chip does not use. The reviewer matched the unit, at the
chip's parameters and at eight other parameter sets, with a model of its
own written from the specification, and found no fault at the pins.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - Q1
     - The step range table still gave release 1.2's gain of the largest
       mode (5.11 at shift 4 down to 0.040 at 11). With the new largest
       eigenvalue it is 3.24 to 0.025, and shift 6 no longer overshoots at
       the average number of errors.
     - minor
     - Column recomputed, and the shift-6 sentence reworded.
     - ``python3 model/equalizer.py derive --rule 1.3``
   * - Q2
     - The top of 10 was argued from a tap 771 from the identity, but that
       tap lies below its identity value, which the leak moves at every
       shift. The taps above it lie at most 474 above, which the leak alone
       moves only up to shift 9. From the converged taps, 60 blocks of leak
       alone at shift 10 moved tap 0 only.
     - minor
     - The top is now argued from the convergence runs at shifts 10 and 11
       (within 31 and 39 of the shift-7 taps), and set at the default
       shift, since a slower update only lengthens the returns.
     - ``check --rule 1.3`` (convergence at 7, 10 and 11)
   * - Q3
     - The targets called the step range "as release 1.2", but a written
       shift of 11 acts as 10 in release 1.3.
     - minor
     - The target row and *Step range* say so.
     - equalizer unit testbench, ``settings`` scenario (shifts 0 to 15)
   * - Q4
     - The channel set has 80 channels, so 240 points, not the 246 that the
       targets quoted.
     - minor
     - Corrected to 240 in the specification and the run record. The
       model's report now prints the count of points with each verdict.
     - ``python3 model/channels.py report``
   * - Q5
     - "Within the 95% bound of the difference" was not defined.
     - minor
     - *Targets* states the statistic: a point is worse where the
       equalizer's count a exceeds the bypass's b by more than
       1.96 sqrt(a + b), on the same noise. Bursts make this count
       pessimistic.
     - ``model/channels.py`` (``no_worse``)
   * - Q6
     - At 1.3 times the deviation the mean square is about 1.69 times the
       default, so the bound at shift 7 is 1.63, above 1.
     - minor
     - *Step range* now states that its limits hold at the customer's
       deviation, and that a deviation of 1.3 times needs a shift of 8 or
       more. The default of 10 covers it. No run at shift 7 on that channel
       was made.
     - ``eq_bypass`` at the default shift
   * - Q7
     - The low end was 8 for every tap count above 4, but the bound at
       shift 8 is 1.08 for 9 taps and 1.20 for 10. A centre index at or
       beyond the tap count elaborates without complaint.
     - minor
     - The low end is 9 for 9 and 10 taps. The synthesized netlist of the
       chip (4 taps) is byte for byte the same. No elaboration check was
       added for the centre index, since only the chip's parameters are
       built and signed off.
     - synthesized netlist compared; unit testbench
   * - Q8
     - The specification did not say from where an error's 8 to 19 samples
       are counted. An error written 17 cycles after its output in a burst
       is dropped without a trace.
     - minor
     - *Equalizer* now counts them in samples entering the line and states
       when an error is applied. The model is bit-exact to the RTL and
       drops the same errors, so the channel runs include any such drop.
     - equalizer unit testbench against the model
   * - Q9
     - An error 33 samples late aliases onto a newer sample, and nine
       pending errors overrun the 8-entry queue, while the RTL comment said
       that overdue errors are dropped.
     - note
     - Outside the specified inputs (at most 19 late, centres at least 3
       samples apart, so at most 7 pending). The comment is corrected.
     - none; the unit testbench drives only specified inputs
   * - Q10
     - A write of ``EQ_CTRL`` during the four update cycles of a block end
       gives a partial update: clearing adapt at tap 2's cycle left taps 2
       and 3 unchanged.
     - note
     - *Equalizer* states that each tap reads the control bits in its own
       update cycle and the shift one cycle later.
     - equalizer unit testbench, ``settings`` scenario
   * - Q11
     - The 16 x 16 product is more than the plan's one 12 x 12 multiply a
       stage, and a synthesis without placement gave -0.8 to -0.95 ns on
       the product registers and -3.0 ns on two gradient sums.
     - note
     - The structure is release 1.2's. The signed-off timing of the routed
       chip decides (*Implementation* in the release record).
     - sign-off slack; ``make layout-register-paths``
