# Vaxjo-TMRX

Vaxjo-TMRX is a PCM/FM telemetry demodulator chip in IHP SG13G2. A dual ADC
delivers 10-bit I and Q samples at 80 MS/s on two forwarded lane clocks. The
chip pairs the lanes, runs an AGC loop, a CORDIC limiter and discriminator, a
21-tap post-detection FIR, a block-LMS equalizer, a Gardner/Farrow bit
synchronizer and a 4-state trellis detector, and returns detected bits at
20 Mb/s, status, register values and I/Q snapshots as frames on an 8-bit
output port. Configuration arrives as CRC-checked packets on a 4-bit host
port. The core runs at 115 MHz, and the chip is one flat level of about
41,000 standard cells and six SRAM macros inside a 64-pad ring.

Release 1.4 is the current design: the RTL in `rtl/`, described by
`design.json`, built by `make signoff` into `build/` and signed off by
`signoff/tmrx.toml`. It mends the output port reset alone: a bit frame cut
by it is now lost with its sequence number, and a cut snapshot frame is
sent again in full, as the interface note states. Releases 1.2 and 1.3
build from their own commits, `0abc862` and `710d3eb` (`make signoff` in a
checkout of either). Release 1.0 keeps the units that later releases
changed, and its bench, in `release_1_0/`, and builds from
`release_1_0/design.json` into `build/r1_0/` with `make signoff-1.0`
(`signoff/tmrx_1_0.toml`). Release 1.1 is a functional ECO of release 1.0
(`eco/`, `signoff/tmrx_eco.toml`) and is superseded.

![Routed chip, release 1.4](doc/layout.png)

## Targets and results

Release 1.4, built by `make signoff` from a clean checkout at commit
`f1d8c36` (`runs/release_1_4.rst`): the sign-off's whole run, its release
run, and the layout's own clock, skew, capture and crosstalk reports on the
same build. Release 1.3's figures, from its clean-checkout run at `710d3eb`
(`runs/release_1_3.rst`), stand beside them. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, and hold at
every corner (worst at the fast one, 1.32 V, -40 C).

| target | limit | release 1.4 | release 1.3 | source |
|---|---|---|---|---|
| core_clk | 115 MHz (8.695 ns) | setup +0.813 ns at slow, func | +0.801 ns | sign-off slack |
| hold, every corner and mode | >= 0 | +0.053 ns (fast) | +0.065 ns | sign-off slack |
| shift mode | 25 MHz | setup +8.24 ns, hold +0.053 ns | +8.55, +0.065 ns | sign-off slack |
| capture mode (own run) | 25 MHz | setup +6.87 ns, hold +0.276 / +0.120 / +0.054 ns (slow / typ / fast) | +7.21, +0.259 / +0.133 / +0.067 ns | `make layout-capture` |
| adc_i_clk, adc_q_clk, host_clk, out_clk | 80, 80, 25, 57.5 MHz | met with their port budgets, func, three corners | met | sign-off slack, sdc |
| lane data-to-clock skew at the capture flops, with OCV | 0.5 ns | I 0.301 / 0.268 ns, Q 0.344 / 0.294 ns (slow / fast) | I 0.311 / 0.267, Q 0.357 / 0.294 ns | skew report |
| output data-to-clock skew at the pins, with OCV | 1.2 ns | 0.786 / 0.555 ns (slow / fast) | 0.770 / 0.549 ns | skew report |
| core_clk insertion from the pad, pad included, with OCV | 3.5 ns | 2.01 / 0.94 ns (slow / fast) | 1.97 / 0.93 ns | clock report |
| core_clk skew, registers and SRAM clock pins, with OCV | 0.6 ns | 0.515 / 0.216 ns (slow / fast) | 0.460 / 0.222 ns | clock report |
| lane clock insertion, skew, with OCV | 3.5 ns, 0.5 ns | I 1.12, 0.153 ns; Q 1.04, 0.163 ns (slow) | I 1.11, 0.154; Q 1.04, 0.157 ns | clock report |
| crosstalk bound (own run) | no failing endpoint | setup +0.373 ns with coupling counted twice (slow), hold +0.033 ns with none (fast) | +0.790, +0.043 ns | `make crosstalk` |
| slew, capacitance, fanout | Liberty's limits | none over | none over | sign-off electrical |
| static IR drop per rail | 3% | 0.39% at 47.0 mW on the workload | 0.37% at 46.4 mW | sign-off ir, power |
| signal layers, grid layers | Metal1-5, TopMetal1-2 | no signal wire above Metal5 | the same | sign-off routing |
| core outline | near-square, 52% start | 1,348.32 x 1,349.46 um held from RTL freeze; 52.4% at start without synthesis's buffers (band 51 to 53%), 55.7% placed | 52.5%, 55.7% | floorplan report, utilization report |
| die, the outline goal | at most 4,121,000 um2 | 2,030 x 2,030 um, 4,120,900 um2 | the same | sign-off goals |
| throughput | 20 Mb/s | 20.0 Mb/s (bench_bit_rate_mbps) | 20.0 Mb/s | bench run workload |
| standard cells | about 32,000 planned | 41,511 synthesized (sign-off size) | 41,330 | sign-off size |
| DRC, LVS | clean | 0 DRC markers (the deck's 863 rules and density), LVS clean | the same | sign-off drc, lvs |
| fill density | the kit's rules | every layer in its target band; Activ 36.9% (35 to 55), GatPoly 16.0% (15) | 36.9%, 16.0% | fill, sign-off drc |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | 99.8%, 99.2% | sign-off coverage |
| mutants, default draw | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants |
| mutants, second draw | the same bars | 26 of 30, 18 of 20 (four survivors with no test at the pins, listed with their reasons) | **25 of 30**, 18 of 20 | sign-off mutants, `--seed 2` |
| equalizer gain: exact bits at no noise and ten times fewer wrong bits than the bypass at 14 dB | a band limit and an echo | with random bits, the 7.0 MHz band limit and the echo of 0.5 half a bit late ahead of 7.4 MHz (63 to 116 times fewer wrong bits at 14 dB); 6.8 MHz keeps up to 53 wrong bits a run in the model, which is more pessimistic there than the chip, and the echo of 0.5 two bits late is exact from 2 ms after the reset; bench runs eq_band and eq_echo pass | the same | model, `runs/equalizer_channels.rst`; bench |
| equalizer never worse than its bypass | every point of the channel set | **missed on 20 of 240 points**: 6.0 MHz and strong echoes with noise | the same | model |
| equalizer after level steps (R20) | taps back within 128 of the converged taps, bits exact | tracking at 12 step timings: passes at each | the same | bench, model |
| bits after a 5 ms fade to 10 dB below threshold (R21) | two exact frames within 0.3 ms | pair_fade at 5 timings and pair_fade_restart at 5: pass | the same | bench |
| following a skew move of one and two samples (R22) | 40 / 60 us at 14 dB, 0.3 / 0.5 ms at 7.9 dB | lane_reset at 12 move timings and move_threshold, move_strong: pass | the same | bench |
| output port reset | a cut bit frame lost with its number, a cut snapshot frame sent again whole | out_cut_bits@0 to @3 at every byte, out_cut_snapshot at bytes 250 to 258, out_late_command: pass | **missed** (all but out_cut_bits@3 fail) | bench |

## Status

- **Release 1.4 is signed off.** From a clean checkout of `f1d8c36`,
  `make signoff` rebuilt release 1.4 from the RTL to a filled GDS and its
  whole sign-off run ended SIGNOFF PASS (29 passed; the lock check, which
  needs the locked limits beside the checkout, passed in the project's own
  folder) with nothing of release 1.4 in `signoff/pending`. The release run
  on the same build (`signoff run signoff/tmrx.toml --release`) ended
  SIGNOFF PASS (29 passed; mutants 90% against the release bar of 85%) in
  38 minutes, and
  `make views` made every hand-off view, one corner a session (view timing
  +0.614 / +0.771 / +0.897 ns at slow, typical and fast). The project's own
  checks on the same build passed: scan shift through both chains, outputs
  known after reset in the RTL, synthesized and final netlists, the bench
  in four states (12 runs), the clock and skew reports with OCV, the
  utilization report (starting utilization 0.524), the placement audit, the
  router's checker, scan capture timing at three corners, the pinout against
  `doc/pinout.rst`, the equivalence of the final netlist, the crosstalk bound
  and the register path report (`runs/release_1_4.rst`).
- **Release 1.3 is signed off** at `710d3eb`, and builds from that commit: a
  clean checkout of it ran `make signoff`, the release run and `make
  signoff-1.0`, each SIGNOFF PASS with its own checks, and rebuilt both
  releases' final DEFs byte for byte (`runs/release_1_3.rst`). Its errata
  (the output port reset) are in `doc/integration.rst`.
- **Release 1.2 is signed off** at `0abc862`, and builds from that commit: a
  clean checkout of it rebuilt the final DEF of its sign-off byte for byte.
  Its erratum (the equalizer on a band limit) is in `doc/integration.rst`.
- **Release 1.0 is signed off.** It keeps release 1.3's trellis, snapshot
  and output framer as copies in `release_1_0/rtl/`. In the clean checkout
  of `f1d8c36`, after release 1.4's runs, `make signoff-1.0` rebuilt its
  synthesized netlist and final DEF byte for byte as before (those of
  `a36d7d4`), its sign-off ended SIGNOFF PASS (29 passed, the lock check not
  applicable there) and its own checks passed, in 80 minutes.
- **Release 1.1 is superseded.** Its three failing bench runs are fixed in
  release 1.2. They stay listed in `signoff/pending` for the ECO chip, whose
  description and bench are frozen, so that its targets still run.
- **Outline**, held from RTL freeze: core 1,348.32 x 1,349.46 um (1.82 mm2),
  die 2,030 x 2,030 um (4.12 mm2), placed at 55.7%.
- **Size.** The chip has about 41,000 standard cells, not the planned
  32,000, with `EQ_TAPS` at 4 (`runs/synthesis_counts.rst`). No unit was cut
  to reach a figure.
- **Open**, listed in the specification (*Equalizer*, *Known limits*),
  `doc/design_review.rst`, `runs/mutants.rst` and `doc/integration.rst`
  (*Known limits and what was not checked*):
  - the equalizer's never-worse target, missed on 20 of the 240 points of
    its channel set (6.0 MHz and strong echoes with noise); the model's
    selector that meets it needs about 8,700 more cells, and the outline
    has room for about 650;
  - the pairing's lock on a band limit or an echo, 0.27 to 1.2 ms or none
    within 1.4 ms in bench trials, against 62 us on the clean signal;
  - the second mutant draw's survivors (26 of 30 and 18 of 20 on release
    1.4, which meets its bars; release 1.3's draw missed at 25 of 30): one
    SRAM read register, the snapshot's fetch guard, a CORDIC stage gate held
    open and `pair_valid` change nothing that a pin shows in function mode
    (`runs/mutants.rst`);
  - the output port reset tests cut snapshot frame 15 only at bytes 254 to
    257, where releases 1.0 to 1.3 failed; bytes 250 to 253 and 258 are cut
    on other odd frames only, and even frames are not cut;
  - a lane clock fault that needs an offset of 6 or more; the equalizer's
    limits hold for the default FIR coefficients only; crosstalk is bounded
    (`make crosstalk`), not analysed with timing windows, and glitches are
    not checked; Activ and GatPoly fill keep 1.9 and 1.0 points above their
    minimum, less than the 3 points aimed at; the bench's runs took 346 s in
    all in the sign-off's bench check against the 40 s that it suggests.
- **Landing checks.** `.ci/run` on a clean clone of `c923e42` with an empty
  home folder passed 21 steps of 21 in 31.9 minutes (1,911 s). Its three
  groups (the sign-off runs and the flow, 1,879 s; the four-state bench,
  1,395 s; the models and unit benches, 1,910 s) run side by side and share
  the machine's cores. The landing at `b478a84` took 798 s; the output port
  reset tests lengthen the sign-off's bench and mutant runs and the
  four-state bench.

## Release 1.4

Releases 1.0 to 1.3 lost data across an output port reset (`SOFT_RESET[4]`).
A cut bit frame left the rest of its words at the head of the trellis
read-out, so the next frames of the survivor bank started inside its bits
under consecutive sequence numbers, and the bank's last words were never
sent. A snapshot frame cut in its last sample (bytes 254 to 257) was never
sent again, and after frame 15 `STATUS[5]` fell about 4 bytes early. In
release 1.4 the read-out drops the rest of a cut bit frame, so the loss
shows as a gap in the sequence numbers, and the snapshot unit steps back a
whole frame until the framer has launched the frame's last byte
(specification, *Trellis detector* and *Output*; interface note, *Where
requests meet*). The integration notes list both faults for older chips
(*Errata of earlier releases*).

The bench gained `out_cut_bits@0` to `@3`, which cut each frame of a bank's
burst at each of its 34 bytes and check every whole frame against one bit
position for the run, `out_cut_snapshot`, which cuts bytes 250 to 258 of
snapshot frames, frame 15 included, and `out_late_command`. On release
1.3's RTL all but `out_cut_bits@3` fail; on release 1.4 all pass
(`runs/release_1_4.rst`). The fix adds 181 synthesized cells and one flop.

## Release 1.3

Release 1.3 makes the equalizer work on the channels that a ground
receiver's user turns it on for: a narrow IF filter and multipath. Release
1.2's four taps lay one sample apart and spanned 3/4 of a bit, so they could
not cancel interference from the neighbouring bits, and with adaptation on
(the reset value) a release 1.2 chip gives more wrong bits than its bypass
on an IF band limit of 7.0 MHz or narrower (the erratum in
`doc/integration.rst`). Release 1.3's four taps lie two samples apart with
the identity at tap 1 and span 1.5 bits. The training rule, the leak and the
block LMS are release 1.2's, and the step shift acts within 7 to 10.

The specification now states the channel set (IF band limits from 12 down
to 6.0 MHz, two-ray echoes of 0.3 to 0.8 at half a bit to two bits and four
phases, the two together, and a deviation error), each with no noise, at
14 dB and at 10.9 dB, noise filtered by the IF filter, and three targets
with the model's figures (`python3 model/channels.py`,
`runs/equalizer_channels.rst`):

| channel, SNR | bypass | release 1.2's rule | release 1.3 |
|---|---|---|---|
| band limit 7.0 MHz, no noise | 2,114 | 2,606 | 0 (exact from 0.37 ms) |
| band limit 7.0 MHz, 14 dB | 3,844 | 3,877 | 36 |
| band limit 6.8 MHz, 14 dB | 8,922 | 8,435 | 701 |
| echo 0.5 two bits late at 180 degrees, 14 dB | 549 | 210 | 36 |
| echo 0.8 half a bit late at 90 degrees, 14 dB | 157 | 294 | 335 |
| band limit 6.0 MHz, 14 dB | 13,559 | 13,490 | 23,122 |

Wrong bits in 103,680 bits counted from 1 ms after a reset at the default
`EQ_CTRL`, on one 4,096-bit table repeated. There the gain target (exact at
no noise, ten times fewer wrong bits at 14 dB) is met on band limits down to
6.8 MHz and on echoes of 0.5 two bits late. With random bits (81 runs a
channel at 0 and at 122 ppm) it is met on the 7.0 MHz band limit and on the
echo of 0.5 half a bit late ahead of 7.4 MHz. 6.8 MHz then keeps up to 53
wrong bits a run (148 of 162 runs), though the model is more pessimistic
there than the chip, and the echo of 0.5 two bits late is
exact from 2 ms after the reset, with up to 3 wrong bits before. The
never-worse target is missed on 20 of the 240 points (release 1.2's rule:
16): at 6.0 MHz, where both leave over 10% of the bits wrong, and
on strong echoes with noise. Designs of five and six taps, tighter gates,
saturated errors, stronger leaks, training from the detector's decisions and
a guard did not remove these misses. In the model, a selector that runs the
identity path beside the filtered one, each with its own bit synchronizer,
and outputs the filtered path only where the trellis scores it clearly
better, is never worse on all 240 points and keeps the gain. It would add
about 8,700 cells, which the outline held from RTL freeze cannot take at its
starting utilization, so it is not built (specification, *Equalizer*,
*Targets*; `runs/equalizer_never_worse.rst`).

The chip bench runs the model's 7.0 MHz band limit and echo of 0.7 two bits
late, where the trained taps must give only exact frames and the bypass must
not, the 7.8 MHz band limit, and a datapath reset in training
(`eq_band`, `eq_echo`, `eq_narrow`, `eq_band_reset`). The equalizer unit
matches the model bit for bit in its own testbench, which also fails on eight
mutants of its update. The change was reviewed by an engineer who had no
part in it (design review, Q1 to Q11).

Cells per unit, synthesized (`runs/synthesis_counts.rst`): the equalizer has
8,893 cells against release 1.2's 8,852, and the chip 41,278 against
41,372. A trial with six taps two samples apart had 12,866 in the equalizer
and placed and routed in the same outline, but gained nothing in the model.
The worst flop-to-flop path in `core_clk` is a sum in the bit
synchronizer's Farrow filter into its coefficient register, +1.446 ns at
slow with 34 cells (`make layout-register-paths`, `runs/release_1_3.rst`).
On the first build it was a lane FIFO pointer into the pairing unit, +1.186
ns with 28 cells, and on release 1.2 an equalizer tap product, +1.268 ns
with 36 cells.

## Release 1.2

Release 1.2 fixes three weaknesses that the release 1.1 bench found and
that release 1.0 shares (design review R20 to R22). Each fix was modelled
first, set down in the specification with the model's run, reviewed before
its RTL was written (design review, B, S and E rows), and checked by a unit
testbench against its model:

- Equalizer (R20): the step shift acts only within 7 to 11, the range over
  which the block update is stable at the power that the AGC holds, and a
  leak pulls the taps toward the identity taps. After every level step of
  the tracking run the taps come back within 128 of the model's converged
  taps within 48 x 2^(shift - 7) blocks (`model/equalizer.py`,
  `runs/equalizer_model.rst`).
- Bit synchronizer (R21): the loop integrator saturates at +-2^14
  (+-1,953 ppm), about twice the clock tolerance of +-1,000 ppm, so noise in
  a fade can no longer leave it at a rate the loop cannot pull in from. Two
  exact bit frames leave the port within 0.3 ms after a 5 ms fade to 10 dB
  below threshold. The loop stays 7 registers from the interpolator output
  to the NCO phase, which a unit testbench count checks
  (`model/bitsync.py`, `runs/bitsync_model.rst`).
- Skew following (R22): the lock check keeps to short windows while locked
  and reaches -5 to +5. A move of one or two samples is followed within 40
  and 60 us from 14 dB and 0.3 and 0.5 ms from 7.9 dB, and only bits sent
  from four bit periods before the move until 20 us after the limit may be
  wrong (`runs/skew_following.rst`). This also closes design review P2 and
  R14 for an offset of 5.

The chip bench runs tracking, lane_reset, pair_fade and pair_fade_restart at
every event timing of the probes that found the weaknesses (12, 12, 5 and 5
timings) or more, as runs of the sign-off's bench, and `make bench-timings`
runs each timing alone on releases 1.0, 1.1 and 1.2 (`runs/bench_timings.rst`).
Scan capture (test_mode 1, scan_en 0, 25 MHz) is timed at three corners on
the final database by the project's own run, because the locked limits give
the sign-off no capture mode, and the layout now holds its hold
(`runs/scan_capture.rst`).

The chip was implemented again from the floorplan by the project's flow,
keeping the outline, the pinout, the macro placement, the power grid, the
clock structure and the scan architecture. Cells per unit, synthesized:

| unit | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| pairing (`u_iq_align`) | 3,079 | 4,034 | 4,123 |
| equalizer | 8,787 | 8,838 | 8,852 |
| bit synchronizer | 6,582 | 6,669 | 6,528 |
| registers | 2,136 | 2,127 | 2,177 |
| post-detection FIR | 9,963 | 10,045 | 10,037 |
| all standard cells (units.txt) | 40,196 | 41,331 | 41,372 |

Slack per mode and corner from the sign-off (ns):

| check | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| setup, func, slow / typ / fast | 0.835 / 0.973 / 1.067 | 0.379 / 0.973 / 1.067 | 0.824 / 0.968 / 1.065 |
| hold, func, slow / typ / fast | 0.272 / 0.147 / 0.066 | 0.268 / 0.145 / 0.065 | 0.246 / 0.130 / 0.064 |
| setup, shift, slow / typ / fast | 8.582 / 12.843 / 15.078 | 8.578 / 12.841 / 15.077 | 8.560 / 12.778 / 15.008 |
| hold, shift, slow / typ / fast | 0.272 / 0.147 / 0.066 | 0.268 / 0.145 / 0.065 | 0.246 / 0.130 / 0.064 |

The worst setup path at slow in release 1.2 is, as in 1.0, the lane input
`adc_q_data[8]` to its capture flop, a port budget path. The worst hold at
fast is the FIR output register `fir_data[6]` into a snapshot SRAM's data
pin (1.0: `fir_data[4]`). Release 1.1's worst setup path ran into its new
pairing unit (`smooth_i[9]`), which the placement of release 1.2 relieves.

The first clean checkout, at `ea471c4` (`runs/release_1_2.rst`), `make
signoff` rebuilt release 1.2 from the RTL to a filled GDS, the same DEF and
netlist byte for byte as the trial build, and its whole sign-off run ended
**SIGNOFF FAIL** with 29 checks passed and mutants failed. Every own check
passed. The release run on the same build (`signoff run
signoff/tmrx.toml --release`) ended SIGNOFF FAIL on the same check, with
the release bar of 85% against 76.7%, and every other check passed. `make views` in the same checkout made
every hand-off view. Its view sessions read setup +0.621, +0.780 and +0.905
ns at slow, typical and fast, 0.20 ns below the sign-off's +0.824 ns at slow,
about the gap that release 1.0's views showed (0.19 ns, explained in the
integration notes, *Views*); it was not traced again on release 1.2. In the same checkout release 1.0's
layout rebuilt to the DEF and netlists of `a36d7d4`, byte for byte, whose
sign-off ended SIGNOFF PASS. Release 1.0's sign-off was not run again in
that checkout.

The bench then gained tests for the mutant survivors (`runs/mutants.rst`):
post-detection snapshots checked exactly against an integer CORDIC that the
specification now states (*Number formats*), with `make cordic-exhaustive`
comparing the unit with it over all 2^20 input pairs; the first
discriminator sample after a reset (`disc_reset`); the Farrow interpolator
on a constant (`farrow_tone`); the first survivor bank after a datapath
reset (`first_bank`); an equalizer bypass with adaptation on (`eq_bypass`);
a lane reset stepped edge by edge (`lane_steps`); FIR overdrive and a lane
held in reset. The RTL and the layout did not change. From a clean checkout
of `0abc862`, `make signoff` rebuilt the same DEF and netlists as at
`ea471c4` and ended **SIGNOFF PASS** (30 passed), default draw 27 of 30 and
19 of 20, coverage 99.8% and 99.2%, every other figure as in the table
above, and every own check passed. The release run on the same build ended **SIGNOFF PASS** (30 passed, mutants 90% against the release bar of 85%). `make views` gave the same view timing as at `ea471c4`. The second draw (`--seed 2`) on the same checkout caught 24 of 30 and 18 of 20, and release 1.0's target ended SIGNOFF PASS there too.

Closed in this release: R20, R21 and R22 (with the bench checking each at
every event timing), P2, R14 for an offset of 5, the untimed scan capture,
the default mutant draw, and review findings S1 to S6, B1 to B4 and E1 to
E5 as the design review records them.

Open: the second mutant draw catches 24 of 30 against its bar of 26 (18 of 20 in control logic); its six survivors change nothing that a pin shows in function mode or, for the equalizer's training error sign, nothing that a channel tried in the model showed, and the limits listed under *Status*.

## Release 1.1

Release 1.1 is superseded by release 1.2, which carries its pairing unit and
fixes the three runs that it left open.

Release 1.1 replaces the pairing unit (`tmrx_iq_align`), which needed about
20 dB of signal-to-noise ratio in the ADC bandwidth to lock (design review
R13). At the signal levels where a telemetry receiver matters, at the end of
the link or in a fade after a restart, release 1.0 paired I and Q only if the
host forced the offset. The new unit sums each lane over two samples before
it forms the envelope, lengthens its windows from 256 up to 16,384 pairs when
a pass does not decide, judges the best offset by a margin that shrinks with
the window, guards against noise and unmodulated carriers, holds its lock
through fades and checks it against the two neighbouring offsets
(specification, *Pairing*). The rule was modelled first (`model/pairing.py`),
reviewed before its RTL was written (design review, P1 to P15), and its RTL
matches the model window by window in the unit testbench.

The unit is replaced by a scripted ECO on release 1.0's final database
(`make eco-gds`, `flow/eco_*.tcl`): the old unit's cells and the 161 cells
of 1.0 that served it alone (its logic as 1.0's repairs rebuilt it, and
repair and tree buffers) are removed, the new unit's cells
come from the ECO chip's synthesis under the same settings, its registers
keep their old places, the rest is placed in the unit's region with every
other cell locked, its flops hang on core_clk leaves (14 new clock leaves
where a leaf was full), its scan flops take the old unit's chain slots, and the
touched nets are routed incrementally. No other cell moved or was resized.

Pairing targets, from the pairing model (`runs/pairing_model.rst`), the
unit testbench and the chip bench (`runs/bench_pairing.rst`), on the unit
of commit `5bf9992`:

| target | limit | measured |
|---|---|---|
| detector threshold, BER 1e-4 at 20 Mb/s, pairing forced | stated in the specification | 7.9 dB in the ADC bandwidth (model, 4,189,184 bits a point, 95% interval 7.89 to 8.00 dB); the chip bench counted 56 errors in 399,872 bits at 7.9 dB (1.4e-4) |
| lock on the right offset at 7.9 dB, skews -3 to +3 | 1.5 ms | 68 to 302 us in the bench (pair_threshold); model: 10,003 restarts, none wrong, median 268 us, longest 1,427 us, 0.64% above 0.5 ms |
| lock from 14 dB up | 71 us, as 1.0 | 61.4 to 63.9 us at 14, 23 and 30 dB and without noise (pair_strong); 1.0 took 62 to 71 us |
| no lock on noise alone | never | no lock in 1 ms of noise (noise_first, pair_threshold); model: 0 in 203 searches, lowest best ripple 0.547 against the 1/4 guard |
| no lock on a window in which the AGC moved | never | no lock while the gain changed in every window (pair_agc, 312 changes in 1 ms) |
| hold through a 5 ms fade to 10 dB below threshold | lock and offset kept | kept in every one of 9,955 reads in the fade (pair_fade); model: 231 trials each at 7.9 and 23 dB |
| restart in the fade | no lock in the fade, lock once the signal is back: within 0.27 ms of its return from 14 dB up and 1.53 ms from 7.9 dB, plus 13 us for each AGC step | no lock in the fade, lock 71.4 us after the signal's return (pair_fade_restart) |
| skew that moves while locked | followed | two one-sample moves in 38 us (lane_reset) |

![ECO chip of release 1.1](doc/layout_1_1.png)

The picture is the ECO chip's final DEF from the clean checkout below, drawn
by `scripts/layout_picture.tcl` as for release 1.0. Layout of the ECO chip,
from the ECO runs on that unit (`runs/eco_1_1.rst`) and the whole run of
`runs/release_1_1.rst`:

| figure | release 1.0 | release 1.1 |
|---|---|---|
| pairing unit, synthesized | 3,079 cells, 384 flops | 4,034 cells, 459 flops |
| chip, synthesized | 40,248 cells | 41,383 cells |
| frozen check against 1.0: cells added, removed, resized, moved, nets rerouted | | 2,129, 1,082, 1,532, 1,684, 4,762 (the unit's own cells and the 161 cells of 1.0 listed in the configuration) |
| setup slack, func, slow | +0.835 ns | +0.379 ns |
| hold slack, fast | +0.066 ns | +0.065 ns |
| core_clk skew with OCV, slow / fast (0.6 ns) | 0.480 / 0.220 ns | 0.509 / 0.223 ns |
| core_clk insertion with OCV, slow / fast (3.5 ns) | 1.87 / 0.89 ns | 1.90 / 0.89 ns |
| lane data-to-clock skew with OCV, I and Q, slow / fast (0.5 ns) | 0.317, 0.319 / 0.283, 0.276 ns | 0.318, 0.315 / 0.284, 0.275 ns |
| output skew with OCV, slow / fast (1.2 ns) | 0.771 / 0.548 ns | 0.771 / 0.548 ns |
| power on the workload | 44.2 mW | 44.8 mW |
| coverage, lines and branches (90%) | 100%, 99.6% | 99.8%, 99.0% on the ten passing runs |
| mutants, default draw (26 of 30, 14 of 20) | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 on the ten passing runs |
| mutants, second draw | 25 of 30, 20 of 20 | 21 of 30, 19 of 20 on the ten passing runs |

From one clean checkout of commit `ecb75d4` (`runs/release_1_1.rst`),
`make signoff` rebuilt release 1.0 to the same DEF, netlist and GDS and
ended **SIGNOFF PASS** (30 passed), with every own check passing. `make
eco-signoff-all` built the ECO chip on it and its whole run ended
**SIGNOFF OPEN** (27 passed; open: bench, coverage, mutants, gatesim): DRC,
LVS, frozen, equivalence, timing, clocks, IR and the rest passed, and the
open items are the three bench runs below and the three checks that the
sign-off makes only on a passing bench. Every own check passed except the
four-state bench, which fails on the same three runs. The release run on the
same build ended SIGNOFF FAIL on the same four checks, since nothing may stay
open at a release, so release 1.1 is not signed off.

Closed in this release:

- R13: the pairing unit locks at the detector's threshold and above.
- Review P3: a wrong lock or a moved skew is corrected by the lock check.
- The bond pad join of 60 ohms and 1.6 pF that the flow's extraction gives
  is shown from the drawn shapes to be an artifact: the bond pad's plates
  abut the pad cell's pin on six metals with no cut in the path (a few
  milliohms and about 0.1 pF). The lanes stay within 0.5 ns for board edges
  of 0.1 to 0.8 ns at the pin (`runs/hand_off_findings.rst`).
- The integration notes name the sign-off's rule file (the kit's reference
  OpenRCX set) and how it makes its corners, give the slack with the kit's
  nominal rule set (-2.80 ns at slow, 69% of the worst path in wire load)
  beside the maximum set's (-3.67 ns; the -3.19 ns quoted before was not
  reproduced), explain the views' 0.19 ns below the sign-off's slack (the
  artifact pad joins and the layout tool's extraction), and say what the
  sign-off's `clock_skew_ns` of 0.759 ns measures (the lane clock's arrival
  at a scan lockup latch).

Open:

- Three bench runs fail on the ECO chip, each for a cause outside the
  pairing unit, and each fails on release 1.0 too at other timings
  (design review R20 to R22): tracking (the equalizer at a fast step settles
  on wrong taps), pair_fade (the bit synchronizer's integrator winds up in a
  long fade, so bits return later than the bench's 0.9 ms) and lane_reset
  (its bit check across a skew move, which the lock check follows in two
  moves). They stand in `signoff/pending`, with the coverage, mutant and
  gate-level checks that the sign-off makes only on a passing bench; `make
  eco-function-passing` measures coverage and the default draw on the runs
  that pass.
- The second mutant draw misses its bar (21 of 30); the unit testbench
  catches the three survivors in the new unit (`runs/mutants.rst`).
- R14 and review P2: a lane clock fault before a restart that needs offset 5
  now locks on +4, one sample off, where 1.0 did not lock.

## Release 1.0

Release 1.0 is commit `5f7a701`, and it now builds from its own
description with `make signoff-1.0`. From a clean checkout of it, `make signoff`
rebuilt the chip from the RTL to GDS in about 7 minutes and ended SIGNOFF
PASS with every own check passing (46 minutes in all), and
`signoff run signoff/tmrx.toml --release` on the same build ended
SIGNOFF PASS. `make views` builds the hand-off views from the same
checkout: GDS with seal ring and fill, the final netlist with pads and
stitched scan chains, SDC per mode, LEF, and Liberty and SPEF at the three
corners; the integration notes say how each is made and used.

Closed in this release:

- Lane skew is judged with OCV. The reports give every skew and insertion
  with the derates in the adverse direction beside the nominal figure. Read
  that way, route_05's lanes were at 0.51 ns. NAND and NOR pairs with tied
  inputs in front of the capture flops take back most of the input pad's
  rise and fall asymmetry, and the lanes are now at 0.32 ns (design review
  R15).
- Fill works to a target band on every layer with a density rule (R16).
- The release bars were run and passed (R17).
- This README names the commit and runs of its figures (R18).
- The views are built by `make views`, SPEF per corner as the sign-off makes
  its corners (R19). The pinout is generated from the layout database
  (`doc/pinout.rst`) and checked on every landing.
- The integration notes give the output port's simultaneous switching
  estimate and the decoupling it asks for, and the known limits.

Open: the weaknesses listed under Status.

## Use

The test command, which CI runs on every landing:

    make check

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) of release 1.4, the bench of release 1.0, the function
checks of the ECO chip of release 1.1 (lock, design, bench, and coverage and
mutants on its passing runs), the model checks of the pairing rule, the
equalizer and the bit synchronizer, the unit testbenches of those three
units with their bad inputs and mutants, the bit synchronizer's loop
register count, the CORDIC against the specification's integer reference
over every input pair and on a bad copy, the bench in four states, the output check after reset,
synthesis, the flow through detailed placement, the placement audit,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the scan shift through both chains, and the floorplan check with
its bad input. The steps run in three groups side by side, each into its
own log, and are printed in order at the end. The last line counts the steps
passed and failed.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist, cells per unit (`build/synth/`) |
| `make layout` | floorplan with its region report, power grid, placement, scan stitching (`build/layout/`) |
| `make layout-route` | clock trees, routing and the ECO stage |
| `make layout-gds` | GDS with seal ring and fill, each layer's density against its rule |
| `make views` | every hand-off view in `build/layout/views/`: GDS, final netlist, SDC per mode, LEF, Liberty and SPEF per corner |
| `make pinout`, `make pinout-doc` | the pinout from the routed database, checked against the committed table or written to it |
| `make layout-clocks REPORT_STAGE=final` | insertion and skew per clock, data-to-clock skew per lane and at the output pins, at slow and fast, with OCV and nominal |
| `make layout-capture`, `make layout-capture-bad` | scan capture timing at three corners on the final database, and the same run on bad inputs |
| `make signoff` | release 1.4 from a clean checkout to GDS, then the sign-off command and the project's own checks, the crosstalk bound and the register path report among them |
| `make signoff-1.0` | the same for release 1.0, from `release_1_0/design.json` into `build/r1_0/` (`RELEASE=1.0` gives any other target of release 1.0) |
| `make bench-timings` | tracking, lane_reset, pair_fade and pair_fade_restart at every event timing, each alone, on releases 1.0, 1.1 and 1.4 |
| `make crosstalk`, `make crosstalk-bad` | setup at slow with every coupling capacitance counted twice to ground and hold at fast with none, on the final DEF, and the filter and summary on bad inputs |
| `make layout-register-paths` | the worst flop-to-flop path in core_clk and the worst into the equalizer, with their slack and depth |
| `make defaults`, `make cases` | regenerate the RTL's reset defaults and the bench's inputs from the signal model |
| `make eco-gds`, `make eco-signoff-all`, `make eco-views` | the ECO chip of release 1.1 on release 1.0's final database, its sign-off and own checks, and its views |
| `make eco-bad`, `make eco-except-bad` | the ECO stages and the except list check fed spoiled inputs, on which they must fail |
| `make eco-function-passing`, `make eco-mutants-seed2` | coverage and both mutant draws of the ECO chip on its passing runs |
| `make pairing-bench`, `make pairing-bench-1-1` | the pairing unit of release 1.2 (and of 1.1) against the model, window by window |
| `make equalizer-bench`, `make equalizer-model-check` | the equalizer against its model block by block, and the model's targets |
| `python3 model/channels.py grid`, `python3 model/channels.py random`, `python3 tests/cases/eq_channels.py` | the equalizer's channel set in the model, the same on random bits, and the bench's channel tables with their model check |
| `make cordic-exhaustive`, `make cordic-exhaustive-bad` | the CORDIC against the specification's integer reference for all 2^20 input pairs, and the same on a copy with one angle constant wrong |
| `make bitsync-bench`, `make bitsync-model`, `make bitsync-loop-bad` | the bit synchronizer against its model, the model's targets, and the loop register count on a copy with one register more |
| `python3 model/threshold.py`, `python3 model/pairing.py`, `python3 model/equalizer.py`, `python3 model/bitsync.py` | the detector's bit error rate, and the model runs of the three units |

## Tools

The project needs the installed sign-off command, `signoff`, which judges the
design: only its verdict SIGNOFF PASS signs the chip off. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
steps each runs are listed in [tools/README.rst](tools/README.rst); everything
that names them stays in `tools/`. The layout scripts in `flow/` and the
constraints in `constraints/` use OpenROAD's commands only. The IHP SG13G2
kit is read from `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: units, pipeline, memories, clocks, resets, floorplan, clock tree, power grid and scan, with the budgets derived
- `doc/interface.rst`: ports, host packets, registers, frames and what happens where requests meet
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them, the review of each release's changes included
- `doc/integration.rst`: notes for chip integration: views, supplies, board assumptions, simultaneous switching, reset, modes, known limits
- `doc/pinout.rst`: the 64 pads with their bond pad centres, generated from the layout database
- `runs/`: the table of runs and a record of each run that decided something
