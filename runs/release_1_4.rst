Release 1.4: output port reset, implementation and sign-off
============================================================

Release 1.4 mends the output port reset (``SOFT_RESET[4]``) alone. In
releases 1.0 to 1.3 the reset abandoned the frame on the port, but the
sources behind the framer did not step back to a frame boundary:

- The trellis read-out counts a survivor bank's 64 decoded words with no
  frame boundary, and the framer takes one word every second byte of a bit
  frame. A cut frame's words already taken were lost, and the rest of its 16
  words stayed at the head of the queue, so the next frames of the bank
  started inside the cut frame's bits under consecutive sequence numbers. The
  bank's last words no longer filled a frame and were dropped at the next
  bank swap. The framer had counted the cut frame at its second byte, so no
  gap showed.
- The snapshot read-out rewound only the low six bits of its address while
  it was reading. The framer takes a frame's 64th word at byte 253, so a cut
  in bytes 254 to 257 found the address on the next frame and the cut frame
  was never sent again. After frame 15 ``reading`` was already clear, and
  ``STATUS[5]`` fell about 4 bytes before the frame ended.

The fix (``325ccdb``) drops the rest of a cut bit frame's words and any word
fetched for it, so the next frame starts on a frame boundary of the bank and
the cut frame is lost with its number. The snapshot unit holds a new state,
``sending``, from a frame's last word until the framer launches its last
byte (``snap_sent``). A rewind in that state goes back 64 words and to
reading, and ``STATUS[5]`` stays high until frame 15 has left whole, so a
snapshot command in that window is ignored. The chip keeps release 1.3's
outline, pinout, macro placement, power grid, clock structure and scan
architecture, and the flow implemented it again from the RTL at 8 layout
threads.

Tests that fail on release 1.3
------------------------------

The bench gained ``out_cut_bits@0`` to ``@3``, which cut frame 0 to 3 of a
bank's burst at each of its bytes 0 to 33, one cut per bank, and check every
whole bit frame against one bit position for the run (bits = anchor + 256
times the unwrapped sequence number, never realigned after a cut);
``out_cut_snapshot``, which cuts bytes 250 to 258 of raw and post-detection
snapshot frames, frame 15 at bytes 254 to 257, and checks that every index
arrives whole once and that ``STATUS[5]`` reads 1 until frame 15 has been
sent whole; and ``out_late_command``, which places a snapshot command on
bytes 254 to 256 of frame 15 and after it. Each test steers its reset to the
byte aimed at from the write's measured landing time and fails for a byte
that it never cut.

On the release 1.3 RTL (``fc81c2e``) in the four-state simulator, each test
alone:

::

    == out_cut_bits@0: BENCH FAIL: 93 errors (out_cut_bits@0)
    BENCH ERROR 268058.5 ns: bit frame 17 holds the bits 128 before the place its sequence number gives
    == out_cut_bits@1: BENCH FAIL: 60 errors (out_cut_bits@1)
    BENCH ERROR 422012.5 ns: bit frame 30 holds the bits 240 before the place its sequence number gives
    == out_cut_bits@2: BENCH FAIL: 30 errors (out_cut_bits@2)
    == out_cut_bits@3: BENCH PASS
    == out_cut_snapshot: BENCH FAIL: 26 errors (out_cut_snapshot)
    BENCH ERROR 199551.5 ns: snapshot frame 10 follows frame 8
    == out_late_command: BENCH FAIL: 6 errors (out_late_command)
    BENCH ERROR 472255.9 ns: a snapshot command placed on byte 254 of frame 15 started a snapshot

``out_cut_bits@3`` passes on release 1.3 because a cut in a burst's last
frame loses only words that the bank swap drops anyway, and the cut frame's
number leaves a gap. On the release 1.4 RTL all six pass alone in the
four-state simulator, and inside the bench's twelve runs in both simulators.
The sign-off allows twelve runs, so the six tests follow existing entries
(``02e41c6``). The runs took 346 s in all in the sign-off's bench check,
against the 40 s that it suggests.

Not tested: a cut of frame 15 at bytes 250 to 253 and 258 (those bytes are
cut on the other odd frames), and cuts of even snapshot frames.

Recording run
-------------

The figures of ``runs/signoff.csv`` come from ``signoff run
signoff/tmrx.toml --record --only
bench,size,placement,routing,power,slack,sdc,exceptions,constrained,goals``
on the build of ``02e41c6`` (``f1d8c36``):

::

    figures: bench_bit_rate_mbps=20 bench_bit_latency_us=49.29 synth_cells=41511 die_area_um2=4.1209e+06
             core_area_um2=1.8195e+06 cell_area_um2=7.0642e+05 wire_length_um=1.7221e+06 power_mw=46.97
             period_ns=8.695 setup_slack_ns=0.81336 hold_slack_ns=0.052711 timed_endpoints=26859
             exceptions=29 excepted_endpoints=1484 max_delays_ns=8 multicycles=8

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``710d3eb``)
     - release 1.4
   * - synthesized cells (sign-off size)
     - 41,330
     - 41,511
   * - cell area
     - 707,498 um2
     - 706,417 um2
   * - setup, func, slow
     - +0.801 ns
     - +0.813 ns
   * - hold, worst corner (fast)
     - +0.065 ns
     - +0.053 ns
   * - power on the workload
     - 46.44 mW
     - 46.97 mW
   * - wire length
     - 1.720 m
     - 1.722 m
   * - excepted endpoints
     - 1,486
     - 1,484

Global routing ended with no overflow after one extra round (1,978 tracks
over at the first routes). The router's checker found 18 markers after the
ECO stage, and the patch stage closed them (18 patches, 0 markers left).

Sign-off from a clean checkout
------------------------------

A clean checkout of ``f1d8c36`` ran ``make signoff``: the flow from the RTL
to a filled GDS, the whole sign-off run and the project's own checks, in
5,580 s (a second mutant draw ran beside it, below). Its synthesized
netlist and final DEF are byte for byte those of the recording run's build
(SHA-1 ``c2c17d9d`` and ``6662356d``).

::

    PASS  bench        18 of 18 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 2067 s
    PASS  lvs          24 of 24 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 3341 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable there, since the checkout has no locked
copy of the limits beside it; ``--only lock`` in the project's own folder
passed on the same limits. Slack at each corner (ns), where release 1.3's
clean-checkout run gave setup +0.801 and hold +0.065 ns:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - 0.813
     - 0.957
     - 1.057
   * - hold, func
     - 0.266
     - 0.117
     - 0.053
   * - setup, shift
     - 8.236
     - 12.601
     - 14.921
   * - hold, shift
     - 0.266
     - 0.117
     - 0.053

The worst setup path is still a lane input into its capture flop
(``adc_q_data[3]``), a port budget path. The worst hold at typical and fast
is the snapshot's FIR delay register into a snapshot SRAM's data pin
(``u_snapshot.disc_delay3[4]`` to ``A_DIN[20]``), which the fix does not
touch; the placement of the snapshot unit moved with its new state. Coverage
reached 99.8% of lines and 99.2% of branches, and the default mutant draw
caught 27 of 30 and 20 of 20 with release 1.3's three survivors (run record
*Mutants*, *Release 1.4*).

The own checks passed on the same build:

::

    floorplan: start utilization          0.524
    utilization report: 0 failures
    route check: 0 markers in build/layout/final.def
    SCAN chain 0: 2703 bits returned after 2447 cycles, inverted, as the chain file gives
    SCAN chain 1: 2703 bits returned after 2446 cycles, inverted, as the chain file gives
    xcheck: rtl: PASS / netlist: PASS / placed: PASS
    bench-fourstate: 0 runs failed
    capture summary: 3 corners, 0 failing endpoints
    pinout: build/layout/final.def gives doc/pinout.rst
    crosstalk summary: 4 sessions, 0 failing endpoints under the bound
    register path slow_1p08V_125C: slack 1.260 ns, 23 cells from u_core.u_lane_i_fifo.read_pointer[3] to u_core.u_iq_align.smooth_i[10]

Both equivalence runs (the RTL against the synthesized netlist, and the
synthesized against the final netlist) ended equivalent. Under the crosstalk
bound, func setup at slow fell from +0.813 to +0.373 ns (release 1.3: +0.790
ns) on the lane I FIFO's read pointer into the pairing unit, and hold at fast
from +0.053 to +0.033 ns on the snapshot address into a snapshot SRAM. No
endpoint fails. Release 1.3's trial build had given +0.398 ns under the
bound (on another path, the host packet address into the frame register)
and its final build +0.790 ns, so this margin moves from build to build. It
was not analysed further.

Second mutant draw
------------------

``signoff run signoff/tmrx.toml --only mutants --seed 2`` on the sources of
``f1d8c36`` caught 26 of 30 and 18 of 20 (1,039 s) and passed its bars,
where release 1.3's draw missed the overall bar at 25 of 30. The RTL
changed, so the draw differs (run record *Mutants*, *Release 1.4*).

Release run
-----------

``signoff run signoff/tmrx.toml --release`` on the same build, with its own
output folder, after ``make signoff`` had ended:

::

    PASS  mutants      2 of 2 items passed, 2293 s
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS tmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 2,299 s, and its figures equal the recording run's. Its DRC check
notes that the kit's extra rules were not run, since the release has over
10,000 cells.

Views
-----

``make views`` in the same checkout wrote every hand-off view, one corner a
session:

::

    views: slow_1p08V_125C worst slack setup 0.614 hold 0.276
    views: typ_1p20V_25C worst slack setup 0.771 hold 0.120
    views: fast_1p32V_m40C worst slack setup 0.897 hold 0.054

Landing checks
--------------

``.ci/run`` on a clean clone of ``c923e42`` with an empty home folder passed
21 steps of 21 in 1,911 s. The longest steps were the sign-off's function
checks (1,054 s), the four-state bench (1,395 s), the pairing unit bench
(818 s) and the equalizer unit bench (684 s).

Release 1.0 in the same checkout
--------------------------------

Release 1.0 and the release 1.1 ECO now read their own copies of the
trellis, snapshot and output framer units (``release_1_0/rtl/``,
``cd015d3``). After the runs above, ``make signoff-1.0`` in the same checkout
took 4,801 s. Its synthesized netlist and final DEF have the SHA-1 sums of
the earlier builds (``f79aef57`` and ``dd098eb4``), so release 1.0 still
rebuilds byte for byte:

::

    SIGNOFF PASS tmrx_1_0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    bench-fourstate: 0 runs failed
    crosstalk summary: 4 sessions, 0 failing endpoints under the bound
