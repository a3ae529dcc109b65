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

Figures from the whole sign-off run on route_05, the routed chip of the
RTL-freeze netlist, which ended **SIGNOFF PASS** (`runs/signoff_01.rst`), and
from the layout's own skew and clock reports on the same database
(`runs/skew_reports.rst`). Timing is at the slow corner (1.08 V, 125 C) with
5% OCV and the specification's uncertainty, and hold at every corner (worst at
the fast one, 1.32 V, -40 C).

| target | limit | measured | source |
|---|---|---|---|
| core_clk | 115 MHz (8.695 ns) | setup slack +0.708 ns at slow, func | sign-off slack |
| hold, every corner and mode | >= 0 | +0.063 ns (fast) | sign-off slack |
| shift mode | 25 MHz | setup +8.64 ns, hold +0.063 ns | sign-off slack |
| adc_i_clk, adc_q_clk, host_clk, out_clk | 80, 80, 25, 57.5 MHz | met with their port budgets, func, three corners | sign-off slack, sdc |
| lane data-to-clock skew at the capture flops | 0.5 ns | I 0.441 / 0.384 ns, Q 0.448 / 0.381 ns (slow / fast) | skew report |
| output data-to-clock skew at the pins | 1.2 ns | 0.293 / 0.354 ns (slow / fast) | skew report |
| core_clk insertion from the pad, pad included | 3.5 ns | 1.69 / 0.73 ns (slow / fast) | clock report |
| core_clk skew, registers and SRAM clock pins | 0.6 ns | 0.326 / 0.138 ns (slow / fast) | clock report |
| lane clock insertion, skew | 3.5 ns, 0.5 ns | I 0.70, 0.047 ns; Q 0.71, 0.046 ns (slow) | clock report |
| slew, capacitance, fanout | Liberty's limits | none over | sign-off electrical |
| static IR drop per rail | 3% | 0.39% at 44.2 mW on the workload | sign-off ir, power |
| signal layers, grid layers | Metal1-5, TopMetal1-2 | no signal wire above Metal5 | sign-off routing |
| core outline | near-square, 52% start | 1,348.32 x 1,349.46 um at 52.0%, 54.4% placed; die 2,030 x 2,030 um | floorplan report, sign-off placement |
| throughput | 20 Mb/s | 20.0 Mb/s (bench_bit_rate_mbps, 2,048 bits exact) | bench run workload |
| standard cells | about 32,000 planned | 40,248 synthesized (EQ_TAPS = 4) | sign-off size |
| DRC, LVS, density | clean | 0 DRC markers, LVS clean, density met | sign-off drc, lvs |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

## Status

- **Signed off by the command.** The whole sign-off run on route_05, both
  modes at the three corners, ended SIGNOFF PASS with `signoff/pending`
  empty. The run before it (route_04) failed only on two SRAM data pins over
  their slew limit, which slew and load margins in the layout's limit repair
  mended (`runs/signoff_01.rst`). The project's own checks (scan shift, outputs
  known after reset, the bench in four states, the skew and clock reports,
  the placement audit) pass on the same build. Fill density passes with
  little margin (Activ 35.2% against 35%). The release bars (`--release`)
  and crosstalk were not run.
- **RTL freeze** at commit `5c0be76`. From there on an RTL change needs a
  reason from a report, a review or a failing test.
- **Outline**, held from RTL freeze: core 1,348.32 x 1,349.46 um
  (1.82 mm2), die 2,030 x 2,030 um (4.12 mm2), set by the core.
- **Size.** The chip has about 40,000 standard cells, not the planned 32,000.
  `EQ_TAPS` was set to 4, the value nearest 32,000 (43,300 cells at 6 taps,
  39,900 at 4; `runs/synthesis_counts.rst`), and the planned size is
  corrected to about 40,000. No unit was cut to reach a figure.
- **Open weaknesses**, listed in `doc/design_review.rst` (R13, R14) and
  `runs/mutants.rst`: the pairing unit needs about 20 dB of signal-to-noise
  to lock; a lane clock fault before a restart can leave the pairing outside
  its range; a second mutant draw (`--seed 2`) has five survivors that no
  test at the pins can catch and misses the overall bar at 25 of 30.
- The figures in the table come from the commit that holds this README; the
  runs that made them are named in the table.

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
