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

![Routed chip](doc/layout.png)

## Targets and results

Figures of release 1.0, built by `make signoff` from a clean checkout at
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

- **Signed off by the command.** Release 1.0 (commit `5f7a701`) passed the
  whole sign-off and the release bars, with `signoff/pending` empty, and the
  project's own checks passed on the same build: scan shift through both
  chains, outputs known after reset in the RTL, synthesized and final
  netlists, the bench in four states, the skew and clock reports with OCV,
  utilization, the placement audit and the router's checker.
- **RTL freeze** at commit `5c0be76`. No RTL has changed since.
- **Outline**, held from RTL freeze: core 1,348.32 x 1,349.46 um
  (1.82 mm2), die 2,030 x 2,030 um (4.12 mm2), set by the core.
- **Size.** The chip has about 40,000 standard cells, not the planned 32,000.
  `EQ_TAPS` was set to 4, the value nearest 32,000 (43,300 cells at 6 taps,
  39,900 at 4; `runs/synthesis_counts.rst`), and the planned size is
  corrected to about 40,000. No unit was cut to reach a figure.
- **Open weaknesses**, listed in `doc/design_review.rst` (R13, R14),
  `doc/integration.rst` (*Known limits and what was not checked*) and
  `runs/mutants.rst`: the pairing unit needs about 20 dB of signal-to-noise
  to lock; a lane clock fault before a restart can leave the pairing outside
  its range; a second mutant draw (`--seed 2`) has five survivors that no
  test at the pins can catch and misses the overall bar at 25 of 30.
  Crosstalk was not analysed, and scan capture is not timed. The lane skews
  take the board's 0.5 ns edge at each input pad, as the sign-off does; the
  flow's extraction of the bond pad joins (60 ohms of cuts where the bond pad
  abuts its pad) would stretch it to 0.9 ns and put the lanes at 0.54 ns
  (`runs/release_1_0.rst`, *Skews and clocks*). Activ and
  GatPoly fill keep 1.9 and 1.2 points above their minimum, less than the 3
  points aimed at, because the cells leave no more room for device fill.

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
mutants), the bench in four states, the output check after reset, synthesis,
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
