# Vaxjo-TMRX

Vaxjo-TMRX is a PCM/FM telemetry demodulator chip in IHP SG13G2. A dual ADC
delivers 10-bit I and Q samples at 80 MS/s on two forwarded lane clocks. The
chip pairs the lanes, runs an AGC loop, a CORDIC limiter and discriminator, a
21-tap post-detection FIR, a block-LMS equalizer, a Gardner/Farrow bit
synchronizer and a 4-state trellis detector, and returns detected bits at
20 Mb/s, status, register values and I/Q snapshots as frames on an 8-bit
output port. Configuration arrives as CRC-checked packets on a 4-bit host
port. The core runs at 115 MHz, and the chip is one flat level of about
40,000 standard cells and six SRAM macros inside a 64-pad ring.

Two chips build from this repository. Release 1.0 is the RTL in `rtl/`,
described by `design.json` and signed off by `signoff/tmrx.toml`. Release
1.1 is a functional ECO of it: the pairing unit alone is replaced on the
routed database of release 1.0 by the unit in `eco/rtl/`, described by
`eco/design.json` and judged by `signoff/tmrx_eco.toml`.

![Routed chip](doc/layout.png)

## Targets and results

The figures of release 1.1 stand beside these in *Release 1.1*. Figures of
release 1.0, built by `make signoff` from a clean checkout at
commit `5f7a701`: the whole sign-off run, which ended **SIGNOFF PASS**, the
release run of the same build, which ended SIGNOFF PASS, and the
layout's own skew and clock reports on that build
(`runs/release_1_0.rst`, `runs/skew_reports_1_0.rst`). Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, and
hold at every corner (worst at the fast one, 1.32 V, -40 C).

| target | limit | measured | source |
|---|---|---|---|
| core_clk | 115 MHz (8.695 ns) | setup slack +0.835 ns at slow, func | sign-off slack |
| hold, every corner and mode | >= 0 | +0.066 ns (fast) | sign-off slack |
| shift mode | 25 MHz | setup +8.58 ns, hold +0.066 ns | sign-off slack |
| adc_i_clk, adc_q_clk, host_clk, out_clk | 80, 80, 25, 57.5 MHz | met with their port budgets, func, three corners | sign-off slack, sdc |
| lane data-to-clock skew at the capture flops, with OCV | 0.5 ns | I 0.317 / 0.283 ns, Q 0.319 / 0.276 ns (slow / fast) | skew report |
| output data-to-clock skew at the pins, with OCV | 1.2 ns | 0.771 / 0.548 ns (slow / fast) | skew report |
| core_clk insertion from the pad, pad included, with OCV | 3.5 ns | 1.87 / 0.89 ns (slow / fast) | clock report |
| core_clk skew, registers and SRAM clock pins, with OCV | 0.6 ns | 0.480 / 0.220 ns (slow / fast) | clock report |
| lane clock insertion, skew, with OCV | 3.5 ns, 0.5 ns | I 1.06, 0.148 ns; Q 1.07, 0.146 ns (slow) | clock report |
| slew, capacitance, fanout | Liberty's limits | none over | sign-off electrical |
| static IR drop per rail | 3% | 0.39% at 44.2 mW on the workload | sign-off ir, power |
| signal layers, grid layers | Metal1-5, TopMetal1-2 | no signal wire above Metal5 | sign-off routing |
| core outline | near-square, 52% start | 1,348.32 x 1,349.46 um at 52.0%, 54.4% placed | floorplan report, sign-off placement |
| die, the outline goal | at most 4,121,000 um2 | 2,030 x 2,030 um, 4,120,900 um2 | sign-off goals |
| throughput | 20 Mb/s | 20.0 Mb/s (bench_bit_rate_mbps, 2,048 bits exact) | bench run workload |
| standard cells | about 32,000 planned | 40,248 synthesized (EQ_TAPS = 4) | sign-off size |
| DRC, LVS | clean | 0 DRC markers (main and extra rules), LVS clean | sign-off drc, lvs |
| fill density | the kit's rules | every layer in its target band; Activ 36.9% (35 to 55), GatPoly 16.2% (15) | fill, sign-off drc |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

## Status

- **Release 1.0 is signed off by the command.** Commit `5f7a701` passed the
  whole sign-off and the release bars, with `signoff/pending` empty, and the
  project's own checks passed on the same build: scan shift through both
  chains, outputs known after reset in the RTL, synthesized and final
  netlists, the bench in four states, the skew and clock reports with OCV,
  utilization, the placement audit and the router's checker. The chip
  rebuilds from this checkout to the same DEF and netlist, byte for byte,
  and the same GDS.
- **Release 1.1 is not signed off.** Its ECO chip meets every pairing
  target and every layout and timing limit, but three bench runs fail for
  causes outside the pairing unit (see *Release 1.1*), so its sign-off
  cannot end SIGNOFF PASS; those runs stand in `signoff/pending`.
- **RTL freeze** at commit `5c0be76` for `rtl/`, which is still release
  1.0. Release 1.1 changes only `eco/rtl/tmrx_iq_align.v`.
- **Outline**, held from RTL freeze and kept by the ECO: core 1,348.32 x
  1,349.46 um (1.82 mm2), die 2,030 x 2,030 um (4.12 mm2), set by the core.
- **Size.** The chip has about 40,000 standard cells, not the planned 32,000.
  `EQ_TAPS` was set to 4, the value nearest 32,000 (43,300 cells at 6 taps,
  39,900 at 4; `runs/synthesis_counts.rst`), and the planned size is
  corrected to about 40,000. No unit was cut to reach a figure.
- **Open weaknesses**, listed in `doc/design_review.rst` (R14, R20 to R22,
  P2), `doc/integration.rst` (*Known limits and what was not checked*) and
  `runs/mutants.rst`: the equalizer at a fast step can settle on wrong
  taps, and the bit synchronizer's integrator winds up in a long fade, both
  in release 1.0 as well, and the bench passed 1.0 at its timing only; a
  lane clock fault before a restart can leave the pairing one sample off
  (1.1) or unlocked (1.0); the second mutant draw misses the overall bar
  (25 of 30 in 1.0, 21 of 30 in 1.1). Crosstalk was not analysed, and scan
  capture is not timed. Activ and GatPoly fill keep 1.9 and 1.2 points
  above their minimum, less than the 3 points aimed at, because the cells
  leave no more room for device fill.

## Release 1.1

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
| restart in the fade | no lock in the fade, lock once the signal is back | no lock in the fade, lock 71.4 us after the signal's return (pair_fade_restart) |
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

Release 1.0 is commit `5f7a701`. From a clean checkout of it, `make signoff`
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

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants) of release 1.0, the function checks of the ECO chip (lock, design,
bench, and coverage and mutants on its passing runs), the pairing model's
checks, the pairing unit testbench with its bad input and mutants, the bench
in four states, the output check after reset, synthesis,
the flow through detailed placement, the placement audit, equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the scan
shift through both chains, and the floorplan check with its bad input. Its
last line counts the steps passed and failed.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist, cells per unit (`build/synth/`) |
| `make layout` | floorplan, power grid, placement, scan stitching (`build/layout/`) |
| `make layout-route` | clock trees, routing and the ECO stage |
| `make layout-gds` | GDS with seal ring and fill, each layer's density against its rule |
| `make views` | every hand-off view in `build/layout/views/`: GDS, final netlist, SDC per mode, LEF, Liberty and SPEF per corner |
| `make pinout`, `make pinout-doc` | the pinout from the routed database, checked against the committed table or written to it |
| `make layout-clocks REPORT_STAGE=final` | insertion and skew per clock, data-to-clock skew per lane and at the output pins, at slow and fast, with OCV and nominal |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make defaults`, `make cases` | regenerate the RTL's reset defaults and the bench's inputs from the signal model |
| `make eco-gds` | the ECO chip of release 1.1 from release 1.0's final database, to a filled GDS in `build/eco/layout/` |
| `make eco-signoff-all` | the ECO chip's except list check, whole sign-off and own checks (scan shift, outputs known after reset, four-state bench, clock and skew reports, router's checker, pinout, equivalence) |
| `make eco-views` | the ECO chip's hand-off views in `build/eco/layout/views/`, as `make views` gives them for release 1.0 |
| `make eco-bad`, `make eco-except-bad` | the ECO stages and the except list check fed spoiled inputs, on which they must fail |
| `make eco-function-passing`, `make eco-mutants-seed2` | coverage and both mutant draws of the ECO chip on its passing runs |
| `make pairing-bench`, `make pairing-bench-verilator` | the release 1.1 pairing unit against the model, window by window, in both simulators |
| `python3 model/threshold.py`, `python3 model/pairing.py` | the detector's bit error rate against SNR, and the pairing rule's lock trials |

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
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them
- `doc/integration.rst`: notes for chip integration: views, supplies, board assumptions, simultaneous switching, reset, modes, known limits
- `doc/pinout.rst`: the 64 pads with their bond pad centres, generated from the layout database
- `runs/`: the table of runs and a record of each run that decided something
