Equalizer: designs for the never-worse target
=============================================

Release 1.3's equalizer gives more wrong bits than the bypass on 20 of the
240 points of the channel set (specification, *Equalizer*, *Targets*). We
tried three further kinds of design in the model: taps trained from the
trellis detector's own decisions, an output selector scored by the trellis,
and a guard that puts the identity taps back when training does not help.
A selector that outputs the filtered path only where the trellis scores it
clearly better than the identity meets the never-worse target on all 240
points and keeps the gain target. None of it is in the RTL, and no RTL was
written or run.

All figures come from ``model/never_worse.py`` at the commit of this record,
run with 5 processes. The script drives the receiver of ``model/channels.py``
with its channels, its noise record (seed 1) and its frame count, so every
design sees the same noise on the same pairs as the bypass and release 1.3,
and a point counts as worse exactly as in the run record *Equalizer: channel
set and the release 1.3 design*: more wrong bits than the bypass by over
1.96 sqrt(a + b). Its bypass and ``1.3`` figures equal that record's on all
240 points (150 listed rows compared, the other 90 points have no wrong bit
in either). The script adds no hook to ``model/equalizer.py`` or
``model/channels.py``, and ``python3 model/equalizer.py check --rule 1.3``
still ends ``54 passed, 0 failed``.

The designs
-----------

Every design keeps release 1.3's taps, spacing, step shift (10), leak and
update. The names are those that ``never_worse.py`` takes.

.. list-table::
   :header-rows: 1

   * - name
     - design
   * - ``late:D``
     - Taps trained on errors whose pattern (b[k-1], b[k], b[k+1]) is the best
       path's of a 4-state recursion like the detector's (in full precision),
       D symbols after the centre. The line holds the samples as long as needed, and an error
       decided after its block's end goes into the next block's update.
   * - ``late:known``
     - As ``late:D`` with the pattern of the sent bits, aligned with the bit
       table after 2,048 centres (85 to 100% of the decided bits matched).
   * - ``late:D:32768:c``, ``tentative:32768:c``
     - No gate: every error is kept and saturated to 6 bits, with the
       detector's decisions or with release 1.3's tentative ones
       (``channels.py``'s ``4:2:1:32768:c``).
   * - ``select:SCORE:W``
     - Both paths, filtered and identity, run all the time, each with its own
       bit synchronizer and its own detector recursion for the score. The taps
       train on the filtered path's errors. After each block the output of
       the next is the path with the lower score over the last W blocks.
       ``We`` uses two counters that lose 1/W a block instead, and ``Wf``
       one choice every W blocks.
   * - ``select:...:bB``
     - The filtered path is output only where its score is below
       (100 - B)% of the identity's, so a tie keeps the identity.
   * - ``select:...:t32768c``
     - The filtered path's synchronizer keeps every error, saturated to
       6 bits.
   * - ``shared:SCORE:N:P:W``
     - One synchronizer and one recursion. Every N blocks, P blocks go out
       through the path not in use, and the output moves to it when its score
       over its last W such blocks is lower.
   * - ``guard:SCORE:R:W:J:M:H``
     - Identity taps held for R blocks after reset while the score is taken.
       From J blocks of training on, a score over the last W blocks worse
       than that reference by more than the fraction M puts the identity
       taps back and holds them H blocks, whose last R blocks give a new
       reference, and training starts again.

The scores are counted over a block's symbol centres:

- ``growth``: the growth of the best path metric, which the detector
  subtracts each symbol.
- ``mL``: centres whose bit b[k] has a margin below L, the margin being the
  difference of the best metrics with b[k] = 0 and b[k] = 1 at the centre's
  own symbol.
- ``aL``: centres at which the best state's two entering paths, which differ
  in b[k-1], differ in metric by less than L.

The selector sends the chosen path's centres from half a bit after the last
centre sent, looking at that path's previous pass as well. A first version
took only the chosen path's centres of the current pass, which dropped a
centre that a path had sent at the end of the pass before. Each such switch
slipped a frame (about 64 wrong bits), and on a whole-set run the selector
was worse than the bypass on 18 points instead of 9, for example on the echo
of 0.5 four samples late at 0 degrees at 14 dB (134 wrong bits against 0).
Those figures are not used here.

The screen
----------

The screen holds the points where release 1.3 fails and the points of its
gain, with 2 ms counted from 1 ms (39,680 bits a point). The training takes
about 1.7 ms at shift 10, so the screen sees the converged taps for about
1.3 ms.

- failing: 6.0 MHz at every SNR, echo 2 x 0.8 at 90 at 14 dB, echo 2 x 0.7
  at 270 at 10.9 dB, echo 4 x 0.8 at 0 at 14 dB, echo 6 x 0.8 at 0 at no
  noise and 14 dB
- gain: 7.0 and 6.8 MHz at no noise and 14 dB, echo 8 x 0.5 at 180 at no
  noise and 14 dB

A bold count is worse than the bypass's beyond the bound. In brackets, the
share of the counted blocks that went out through the identity.

Training from the detector's decisions
---------------------------------------

.. code-block:: text

   python3 model/never_worse.py grid --screen --us 2000 --designs bypass,1.3,late:1,late:16,late:48,late:known,late:1:32768:c,late:16:32768:c,late:known:32768:c,tentative:32768:c

.. csv-table::
   :header: "channel", "SNR", "bypass", "``1.3``", "``late:1``", "``late:16``", "``late:48``", "``late:known``", "``late:1:32768:c``", "``late:16:32768:c``", "``late:known:32768:c``", "``tentative:32768:c``"

   "band 6 MHz", "none", "5,126", "**9,113**", "**9,083**", "**9,072**", "**9,066**", "**9,091**", "**7,377**", "**7,691**", "485", "2,894"
   "band 6 MHz", "14 dB", "5,208", "**9,039**", "**9,073**", "**9,080**", "**9,086**", "**9,183**", "**6,988**", "**7,492**", "763", "2,822"
   "band 6 MHz", "10.9 dB", "5,560", "**8,938**", "**8,986**", "**8,991**", "**8,986**", "**9,188**", "**6,486**", "**7,105**", "1,088", "2,753"
   "echo 2 x 0.8 at 90", "14 dB", "65", "**182**", "**182**", "**182**", "**182**", "**187**", "**170**", "**142**", "**169**", "**140**"
   "echo 2 x 0.7 at 270", "10.9 dB", "491", "**691**", "**690**", "**687**", "**691**", "**690**", "530", "535", "535", "525"
   "echo 4 x 0.8 at 0", "14 dB", "871", "**1,226**", "**1,181**", "**1,177**", "**1,176**", "**1,142**", "101", "101", "101", "97"
   "echo 6 x 0.8 at 0", "none", "0", "**51**", "**52**", "**53**", "**49**", "**53**", "**49**", "**43**", "**35**", "**50**"
   "echo 6 x 0.8 at 0", "14 dB", "5,247", "**6,824**", "**6,767**", "**6,826**", "**6,807**", "**6,635**", "**6,212**", "**6,226**", "5,036", "**6,092**"
   "band 7 MHz", "none", "797", "0", "0", "0", "0", "0", "0", "0", "0", "0"
   "band 7 MHz", "14 dB", "1,405", "14", "13", "13", "13", "15", "0", "0", "0", "0"
   "band 6.8 MHz", "none", "2,793", "0", "0", "0", "0", "0", "0", "0", "0", "0"
   "band 6.8 MHz", "14 dB", "3,309", "237", "234", "235", "233", "236", "3", "3", "3", "2"
   "echo 8 x 0.5 at 180", "none", "9", "0", "0", "0", "0", "0", "0", "0", "0", "0"
   "echo 8 x 0.5 at 180", "14 dB", "191", "32", "32", "32", "32", "32", "21", "21", "22", "21"

The depth changes nothing: from 1 to 48 symbols the detector's decisions
give release 1.3's figures within 4% on every failing point. Even the
sent bits (``late:known``) leave every failing point worse than the bypass.
The decisions therefore are not what makes the taps wrong. The taps converge
to the set that brings the centres nearest the eight levels, and on these
channels that set gives the trellis more wrong paths, whichever decisions
pick the levels.

The gate matters more. About half of the centres of a band-limited channel
lie 2,048 or more from their level, and release 1.3 drops their errors. With
every error kept and saturated, the gain grows (6.8 MHz at 14 dB: 2 or 3
wrong bits against 237) and the echoes of 0.8 four samples late at 0 degrees
come below the bypass (97 to 101 against 871). With the sent bits and no
gate, 6.0 MHz comes to 485 to 1,088 against 5,126 to 5,560, but the echo of
0.8 two samples late at 90 degrees and the echo six samples late at no noise
stay worse. With the detector's decisions and no gate 6.0 MHz stays worse
(6,486 to 7,691), while the tentative decisions without the gate bring it to
2,753 to 2,894. Over the whole set, ``tentative:32768:c`` is worse than the
bypass on 28 points (*Whole set*), 18 of them echoes six samples late. At
90 and 270 degrees there it gives up to 8 times the bypass's wrong bits
(5,603 against 683 for 0.7 at 90 degrees at no noise), as ``5:2:2:32768:c``
did in the runs for release 1.3.

A detector for training needs D symbols of delay. With the register
exchange that the model uses, the hardware is:

- 4 (D + 3) flops and 2:1 multiplexers, fed by the detector's four decision
  bits a symbol and its best state,
- the centre value held D symbols (16 D flops),
- 4 D more line samples of 16 bits (64 D flops, about 3,200 D um2) and an
  error delay of about 20 + 4 D samples instead of 20,
- about D more entries of 11 bits in the training queue.

That is about 110 flops (5,500 um2) at a depth of 1 and 1,530 flops
(77,000 um2) at 16, at 50 um2 a flop. The equalizer's banks cannot hold the delayed samples
instead. They are single-port (``RM_IHPSG13_1P_512x16``), the FIR writes one
while the other is read once in 512 of the 736 cycles of a block, and a
second pass for the delayed errors would need 1,024 reads a block. Only the
last 4 D + 6 samples of a block could be read again in the 224 spare cycles.
Since the depth gains nothing, none of this is worth building for the
never-worse target.

Scores from the trellis
-----------------------

Before running a selector we measured each score on the bypass and on
release 1.3 over the whole counted time (103,680 bits a point). The share of
centres is given per thousand.

.. code-block:: text

   python3 model/never_worse.py probe --screen

.. csv-table::
   :header: "channel", "SNR", "wrong bits, bypass / 1.3", "growth a symbol", "m512 (per 1,000)", "a512 (per 1,000)"

   "band 6 MHz", "none", "13,388 / 23,049", "2,902 / 2,746", "123.3 / 153.0", "78.0 / 152.5"
   "band 6 MHz", "14 dB", "13,559 / 23,122", "2,934 / 2,748", "**151.1 / 147.6**", "105.3 / 134.4"
   "band 6 MHz", "10.9 dB", "14,601 / 22,747", "2,954 / 2,755", "**156.1 / 142.3**", "119.7 / 129.7"
   "echo 2 x 0.8 at 90", "14 dB", "157 / 335", "1,008 / 882", "0.3 / 0.6", "0.2 / 0.6"
   "echo 2 x 0.7 at 270", "10.9 dB", "1,001 / 1,398", "1,188 / 1,170", "2.0 / 2.7", "1.5 / 2.1"
   "echo 4 x 0.8 at 0", "14 dB", "2,342 / 3,472", "2,620 / 2,656", "62.7 / 78.2", "42.0 / 57.0"
   "echo 6 x 0.8 at 0", "none", "0 / 102", "1,232 / 937", "0.0 / 0.2", "0.0 / 0.1"
   "echo 6 x 0.8 at 0", "14 dB", "13,390 / 18,007", "2,618 / 2,605", "**18.4 / 16.7**", "**17.0 / 15.7**"
   "band 7 MHz", "none", "2,114 / 0", "2,725 / 2,383", "59.4 / 0.0", "71.8 / 0.0"
   "band 7 MHz", "14 dB", "3,844 / 36", "2,732 / 2,419", "61.3 / 12.8", "68.5 / 4.3"
   "band 6.8 MHz", "none", "7,302 / 0", "2,846 / 2,513", "107.7 / 19.2", "141.6 / 0.2"
   "band 6.8 MHz", "14 dB", "8,922 / 701", "2,847 / 2,545", "112.9 / 52.8", "117.1 / 29.4"
   "echo 8 x 0.5 at 180", "none", "25 / 0", "1,954 / 1,226", "1.4 / 0.0", "1.7 / 0.0"
   "echo 8 x 0.5 at 180", "14 dB", "549 / 36", "1,999 / 1,179", "7.2 / 0.4", "8.1 / 0.4"

The metric growth is lower for release 1.3 on every point but one, so like
the training error it prefers the taps that give the trellis more wrong
paths. The margin of b[k] ranks the paths wrongly (bold) on three points,
and the entering-path margin ``a512`` on one, the echo of 0.8 six samples
late at 0 degrees at 14 dB, where the filtered path scores 8% better and
gives 34% more wrong bits. A margin taken later, where the survivors still
disagree on a bit 4 or 16 symbols back, was below 512 on at most 0.8 centres
in 1,000 on any point, since the four survivors merge within a few symbols.
It carries no information.

Selectors, shared probe and guard
---------------------------------

.. code-block:: text

   python3 model/never_worse.py grid --screen --us 2000 --designs bypass,1.3,select:growth:64,select:m512:64,select:a512:64,select:a512:64f,select:a512:64:b25,select:a512:64:b50,select:a512:64e:b50,select:a512:64:t32768c:b25,shared:a512:64:2:8,guard:a512:32:32:32:0.1:512,guard:a512:64:64:64:0:1024

.. csv-table::
   :header: "channel", "SNR", "bypass", "``1.3``", "``select:growth:64``", "``select:m512:64``", "``select:a512:64``", "``select:a512:64f``", "``select:a512:64:b25``", "``select:a512:64:b50``", "``select:a512:64e:b50``", "``select:a512:64:t32768c:b25``", "``shared:a512:64:2:8``", "``guard:a512:32:32:32:0.1:512``", "``guard:a512:64:64:64:0:1024``"

   "band 6 MHz", "none", "5,126", "**9,113**", "**9,113** (0.00)", "5,126 (1.00)", "5,126 (1.00)", "5,126 (1.00)", "5,126 (1.00)", "5,126 (1.00)", "5,126 (1.00)", "5,126 (1.00)", "5,182 (0.97)", "5,125 (1.00)", "5,123 (1.00)"
   "band 6 MHz", "14 dB", "5,208", "**9,039**", "**9,039** (0.00)", "**6,087** (0.74)", "5,208 (1.00)", "5,208 (1.00)", "5,208 (1.00)", "5,208 (1.00)", "5,208 (1.00)", "3,329 (0.51)", "**5,616** (0.78)", "5,205 (1.00)", "5,208 (1.00)"
   "band 6 MHz", "10.9 dB", "5,560", "**8,938**", "**8,938** (0.00)", "**6,798** (0.61)", "5,560 (1.00)", "5,560 (1.00)", "5,560 (1.00)", "5,560 (1.00)", "5,560 (1.00)", "3,307 (0.43)", "**6,029** (0.78)", "5,563 (1.00)", "5,555 (1.00)"
   "echo 2 x 0.8 at 90", "14 dB", "65", "**182**", "**182** (0.00)", "65 (0.87)", "76 (0.72)", "**121** (0.80)", "65 (0.97)", "65 (0.98)", "65 (1.00)", "65 (0.92)", "64 (0.70)", "**178** (0.00)", "**139** (0.00)"
   "echo 2 x 0.7 at 270", "10.9 dB", "491", "**691**", "**654** (0.51)", "551 (0.97)", "495 (0.94)", "491 (1.00)", "491 (1.00)", "491 (1.00)", "491 (1.00)", "491 (0.98)", "**598** (0.32)", "**671** (0.00)", "**664** (0.00)"
   "echo 4 x 0.8 at 0", "14 dB", "871", "**1,226**", "871 (1.00)", "871 (1.00)", "871 (1.00)", "871 (1.00)", "871 (1.00)", "871 (1.00)", "871 (1.00)", "97 (0.00)", "**1,052** (0.30)", "870 (1.00)", "856 (1.00)"
   "echo 6 x 0.8 at 0", "none", "0", "**51**", "**51** (0.00)", "0 (1.00)", "**30** (0.43)", "**25** (0.52)", "0 (1.00)", "0 (1.00)", "0 (1.00)", "0 (1.00)", "**49** (0.03)", "**49** (0.00)", "**44** (0.00)"
   "echo 6 x 0.8 at 0", "14 dB", "5,247", "**6,824**", "**6,375** (0.27)", "**6,544** (0.09)", "**6,532** (0.16)", "**6,471** (0.32)", "**5,699** (0.80)", "5,247 (1.00)", "5,247 (1.00)", "5,247 (1.00)", "**5,792** (0.60)", "**6,775** (0.00)", "**6,634** (0.00)"
   "band 7 MHz", "none", "797", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "50 (0.03)", "0 (0.00)", "0 (0.00)"
   "band 7 MHz", "14 dB", "1,405", "14", "14 (0.00)", "14 (0.00)", "14 (0.00)", "14 (0.00)", "14 (0.00)", "14 (0.00)", "14 (0.00)", "0 (0.00)", "76 (0.03)", "12 (0.00)", "22 (0.00)"
   "band 6.8 MHz", "none", "2,793", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "98 (0.03)", "2,793 (1.00)", "2 (0.00)"
   "band 6.8 MHz", "14 dB", "3,309", "237", "237 (0.00)", "237 (0.00)", "237 (0.00)", "237 (0.00)", "237 (0.00)", "237 (0.00)", "322 (0.03)", "2 (0.00)", "362 (0.03)", "3,302 (1.00)", "268 (0.00)"
   "echo 8 x 0.5 at 180", "none", "9", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "1 (0.03)", "0 (0.00)", "1 (0.00)"
   "echo 8 x 0.5 at 180", "14 dB", "191", "32", "32 (0.00)", "32 (0.00)", "32 (0.00)", "32 (0.00)", "32 (0.00)", "32 (0.00)", "32 (0.00)", "21 (0.00)", "56 (0.03)", "32 (0.00)", "34 (0.00)"

The scores act as the probe foretold. Scored by the metric growth, the
selector keeps the filtered path on 6.0 MHz in every block, and 7 of the 14
points stay worse. The margin of b[k] leaves 6.0 MHz with noise worse. The
entering-path margin puts out the identity on 6.0 MHz and on the echo four
samples late in every block, but on the echo of 0.8 six samples late at
0 degrees the paths differ by less than one centre a block. A choice made
on such counts goes either way, and every block sent through the filtered
path there adds wrong bits.

The bias settles those ties. The filtered path must score 25% or 50% below
the identity to be sent, so where the score cannot tell the paths apart the
output is the bypass. On the channels of the gain target the filtered path
scores several times better (band 7.0 MHz: 4.3 against 68.5 centres in
1,000 at 14 dB), and the bias does not move the choice. With 25% the echo
six samples late at 14 dB still went out through the filtered path on a
fifth of the blocks, and with 50% the screen has no point worse than the
bypass. The same holds with the leaky counters (``64e``) in place of the
sliding window. A choice made only every 64 blocks (``64f``) switches too
late and left three points worse.

The time-shared probe cannot keep the gain target. Its probe blocks go out
through the identity, 3% of the blocks, and on 7.0 MHz the bypass leaves 2%
of the bits wrong at no noise, so the probe leaves 50 wrong bits there. It
also left 6 of the 14 points worse than the bypass.

The guards trip on 6.0 MHz and on the echo four samples late at 0 degrees
and hold the identity in every counted block, but never trip on the echoes
two and six samples late, where the converged taps change the score by less
than one centre in 1,000 or lower it. The guard that compared 32 blocks with
a margin of 10% also tripped on 6.8 MHz and lost its gain there (2,793 wrong
bits at no noise against 0). A guard compares the trained taps with a
reference taken on other blocks before the taps moved, so it needs a change
of the score far larger than the noise of its count. The selector compares
both paths on the same blocks.

Whole set
---------

Each design of this table ran on all 240 points at the run record's length
(103,680 bits a point). The bypass and ``1.3`` columns come from the first
run below, whose two selectors had the splice fault and are not reported.
The leaky counters of the third run had no fraction bits, so a count below
64 never decayed, and the fourth run replaces them.

.. code-block:: text

   python3 model/never_worse.py grid --groups band,echo,combined,deviation --designs bypass,1.3,select:a512:64,select:a512:64:d16c
   python3 model/never_worse.py grid --groups band,echo,combined,deviation --designs select:a512:64,select:a512:64:t32768c,tentative:32768:c
   python3 model/never_worse.py grid --groups band,echo,combined,deviation --designs select:a512:64:t32768c:b25,select:a512:64e:t32768c:b25,select:a512:64:b50
   python3 model/never_worse.py grid --groups band,echo,combined,deviation --designs select:a512:64e:b50,select:a512:64e:t32768c:b25
   python3 model/never_worse.py grid --groups band,echo,combined,deviation --designs select:a512:64e:t32768c:b50

.. csv-table::
   :header: "channel", "SNR", "bypass", "``1.3``", "``tentative:32768:c``", "``select:a512:64``", "``select:a512:64:b50``", "``select:a512:64e:b50``", "``select:a512:64:t32768c:b25``", "``select:a512:64e:t32768c:b25``", "``select:a512:64e:t32768c:b50``"

   "band 7 MHz", "none", "2,114", "0", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "band 7 MHz", "14 dB", "3,844", "36", "0", "36 (0.00)", "36 (0.00)", "36 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "band 7 MHz", "10.9 dB", "4,932", "381", "7", "381 (0.00)", "381 (0.00)", "381 (0.00)", "7 (0.00)", "7 (0.00)", "7 (0.00)"
   "band 6.8 MHz", "none", "7,302", "0", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "band 6.8 MHz", "14 dB", "8,922", "701", "0", "701 (0.00)", "701 (0.00)", "738 (0.01)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "band 6.8 MHz", "10.9 dB", "10,040", "2,072", "50", "2,072 (0.00)", "2,681 (0.08)", "3,449 (0.17)", "50 (0.00)", "50 (0.00)", "50 (0.00)"
   "band 6.6 MHz", "none", "18,077", "1,713", "0", "1,713 (0.00)", "2,602 (0.06)", "3,387 (0.11)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "band 6.6 MHz", "14 dB", "17,289", "4,631", "30", "4,631 (0.00)", "17,289 (1.00)", "17,289 (1.00)", "30 (0.00)", "30 (0.00)", "30 (0.00)"
   "band 6.6 MHz", "10.9 dB", "17,265", "6,484", "203", "6,484 (0.00)", "17,265 (1.00)", "17,265 (1.00)", "203 (0.00)", "203 (0.00)", "203 (0.00)"
   "band 6 MHz", "none", "13,388", "**23,049**", "4,554", "13,388 (1.00)", "13,388 (1.00)", "13,388 (1.00)", "13,388 (1.00)", "13,388 (1.00)", "13,388 (1.00)"
   "band 6 MHz", "14 dB", "13,559", "**23,122**", "4,893", "13,559 (1.00)", "13,559 (1.00)", "13,559 (1.00)", "5,405 (0.21)", "5,759 (0.25)", "10,889 (0.73)"
   "band 6 MHz", "10.9 dB", "14,601", "**22,747**", "5,048", "**16,148** (0.80)", "14,601 (1.00)", "14,601 (1.00)", "5,647 (0.18)", "5,892 (0.20)", "7,839 (0.39)"
   "echo 2 x 0.7 at 90", "10.9 dB", "1,331", "**1,493**", "**1,468**", "1,342 (0.76)", "1,331 (1.00)", "1,331 (1.00)", "1,336 (0.89)", "1,332 (1.00)", "1,331 (1.00)"
   "echo 2 x 0.7 at 270", "10.9 dB", "1,001", "**1,398**", "**1,108**", "1,021 (0.79)", "1,001 (1.00)", "1,001 (1.00)", "1,005 (0.88)", "1,001 (0.98)", "1,001 (1.00)"
   "echo 2 x 0.8 at 90", "14 dB", "157", "**335**", "**295**", "**199** (0.82)", "190 (0.98)", "157 (1.00)", "190 (0.85)", "190 (0.96)", "158 (0.99)"
   "echo 2 x 0.8 at 90", "10.9 dB", "2,194", "**3,167**", "**2,618**", "2,281 (0.93)", "2,194 (1.00)", "2,194 (1.00)", "2,198 (0.99)", "2,194 (1.00)", "2,194 (1.00)"
   "echo 2 x 0.8 at 270", "14 dB", "141", "**197**", "**184**", "**181** (0.80)", "174 (0.95)", "141 (0.99)", "174 (0.81)", "173 (0.93)", "173 (0.95)"
   "echo 2 x 0.8 at 270", "10.9 dB", "1,936", "**2,563**", "**2,184**", "**2,075** (0.86)", "1,936 (1.00)", "1,936 (1.00)", "1,936 (1.00)", "1,936 (1.00)", "1,936 (1.00)"
   "echo 4 x 0.7 at 0", "14 dB", "304", "**628**", "8", "304 (1.00)", "304 (1.00)", "304 (1.00)", "8 (0.00)", "8 (0.00)", "8 (0.00)"
   "echo 4 x 0.7 at 0", "10.9 dB", "2,098", "**3,486**", "362", "2,098 (1.00)", "2,098 (1.00)", "2,098 (1.00)", "362 (0.00)", "362 (0.00)", "362 (0.00)"
   "echo 4 x 0.7 at 90", "none", "6,871", "7,082", "**7,505**", "**7,113** (0.53)", "6,871 (1.00)", "6,871 (1.00)", "**7,556** (0.15)", "**7,569** (0.19)", "6,869 (0.99)"
   "echo 4 x 0.8 at 0", "14 dB", "2,342", "**3,472**", "323", "2,342 (1.00)", "2,342 (1.00)", "2,342 (1.00)", "323 (0.00)", "323 (0.00)", "323 (0.00)"
   "echo 4 x 0.8 at 0", "10.9 dB", "6,369", "**9,010**", "1,634", "6,369 (1.00)", "6,369 (1.00)", "6,369 (1.00)", "1,634 (0.00)", "1,634 (0.00)", "1,634 (0.00)"
   "echo 4 x 0.8 at 90", "none", "13,265", "13,507", "**13,899**", "13,371 (0.15)", "13,265 (1.00)", "13,265 (1.00)", "13,509 (0.23)", "13,519 (0.25)", "13,555 (0.30)"
   "echo 4 x 0.8 at 90", "10.9 dB", "24,964", "25,346", "**26,306**", "24,998 (0.95)", "24,964 (1.00)", "24,964 (1.00)", "24,964 (1.00)", "24,964 (1.00)", "24,964 (1.00)"
   "echo 4 x 0.8 at 270", "14 dB", "22,287", "**22,863**", "21,704", "22,280 (0.97)", "22,287 (1.00)", "22,287 (1.00)", "22,287 (1.00)", "22,287 (1.00)", "22,287 (1.00)"
   "echo 4 x 0.8 at 270", "10.9 dB", "24,030", "24,400", "**25,933**", "24,030 (1.00)", "24,030 (1.00)", "24,030 (1.00)", "24,030 (1.00)", "24,030 (1.00)", "24,030 (1.00)"
   "echo 6 x 0.5 at 0", "10.9 dB", "338", "**505**", "**448**", "364 (0.77)", "339 (0.99)", "338 (1.00)", "384 (0.84)", "350 (0.91)", "338 (1.00)"
   "echo 6 x 0.7 at 0", "14 dB", "1,722", "**3,273**", "**2,289**", "1,722 (1.00)", "1,722 (1.00)", "1,722 (1.00)", "1,722 (1.00)", "1,722 (1.00)", "1,722 (1.00)"
   "echo 6 x 0.7 at 0", "10.9 dB", "10,171", "**13,760**", "**11,448**", "**11,505** (0.69)", "10,171 (1.00)", "10,171 (1.00)", "10,171 (1.00)", "10,171 (1.00)", "10,171 (1.00)"
   "echo 6 x 0.7 at 90", "none", "683", "479", "**5,603**", "479 (0.00)", "572 (0.47)", "602 (0.61)", "683 (1.00)", "683 (1.00)", "683 (1.00)"
   "echo 6 x 0.7 at 90", "14 dB", "2,700", "2,145", "**5,882**", "2,185 (0.08)", "2,700 (1.00)", "2,700 (1.00)", "2,700 (1.00)", "2,700 (1.00)", "2,700 (1.00)"
   "echo 6 x 0.7 at 90", "10.9 dB", "5,328", "4,951", "**7,657**", "5,241 (0.72)", "5,328 (1.00)", "5,328 (1.00)", "5,328 (1.00)", "5,328 (1.00)", "5,328 (1.00)"
   "echo 6 x 0.7 at 270", "none", "986", "670", "**5,903**", "670 (0.00)", "986 (1.00)", "986 (1.00)", "986 (1.00)", "986 (1.00)", "986 (1.00)"
   "echo 6 x 0.7 at 270", "14 dB", "2,811", "2,230", "**6,008**", "2,325 (0.16)", "2,811 (1.00)", "2,811 (1.00)", "2,811 (1.00)", "2,811 (1.00)", "2,811 (1.00)"
   "echo 6 x 0.7 at 270", "10.9 dB", "5,322", "4,898", "**7,720**", "5,120 (0.46)", "5,322 (1.00)", "5,322 (1.00)", "5,322 (1.00)", "5,322 (1.00)", "5,322 (1.00)"
   "echo 6 x 0.8 at 0", "none", "0", "**102**", "**98**", "**76** (0.40)", "0 (1.00)", "0 (1.00)", "0 (1.00)", "0 (1.00)", "0 (1.00)"
   "echo 6 x 0.8 at 0", "14 dB", "13,390", "**18,007**", "**14,940**", "**16,622** (0.26)", "13,390 (1.00)", "13,390 (1.00)", "13,391 (1.00)", "13,390 (1.00)", "13,390 (1.00)"
   "echo 6 x 0.8 at 0", "10.9 dB", "24,266", "**27,582**", "**25,600**", "**27,487** (0.04)", "24,266 (1.00)", "24,266 (1.00)", "24,266 (1.00)", "24,266 (1.00)", "24,266 (1.00)"
   "echo 6 x 0.8 at 90", "none", "3,815", "2,481", "**10,956**", "3,815 (1.00)", "3,815 (1.00)", "3,815 (1.00)", "3,815 (1.00)", "3,815 (1.00)", "3,815 (1.00)"
   "echo 6 x 0.8 at 90", "14 dB", "7,754", "7,566", "**11,867**", "7,754 (1.00)", "7,754 (1.00)", "7,754 (1.00)", "7,754 (1.00)", "7,754 (1.00)", "7,754 (1.00)"
   "echo 6 x 0.8 at 90", "10.9 dB", "11,192", "11,252", "**13,899**", "11,192 (1.00)", "11,192 (1.00)", "11,192 (1.00)", "11,192 (1.00)", "11,192 (1.00)", "11,192 (1.00)"
   "echo 6 x 0.8 at 270", "none", "3,694", "2,805", "**11,550**", "3,694 (1.00)", "3,694 (1.00)", "3,694 (1.00)", "3,694 (1.00)", "3,694 (1.00)", "3,694 (1.00)"
   "echo 6 x 0.8 at 270", "14 dB", "7,974", "7,831", "**12,366**", "7,970 (0.97)", "7,974 (1.00)", "7,974 (1.00)", "7,974 (1.00)", "7,974 (1.00)", "7,974 (1.00)"
   "echo 6 x 0.8 at 270", "10.9 dB", "11,243", "11,208", "**14,220**", "11,269 (0.88)", "11,243 (1.00)", "11,243 (1.00)", "11,243 (1.00)", "11,243 (1.00)", "11,243 (1.00)"
   "echo 8 x 0.5 at 180", "none", "25", "0", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "echo 8 x 0.5 at 180", "14 dB", "549", "36", "18", "36 (0.00)", "36 (0.00)", "36 (0.00)", "18 (0.00)", "18 (0.00)", "18 (0.00)"
   "echo 8 x 0.5 at 180", "10.9 dB", "2,004", "885", "731", "885 (0.00)", "885 (0.00)", "885 (0.00)", "731 (0.00)", "731 (0.00)", "731 (0.00)"
   "echo 8 x 0.7 at 90", "none", "506", "0", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "echo 8 x 0.7 at 90", "14 dB", "2,590", "1,620", "1,204", "1,620 (0.00)", "2,590 (1.00)", "2,590 (1.00)", "1,206 (0.00)", "1,204 (0.00)", "2,420 (0.90)"
   "echo 8 x 0.7 at 90", "10.9 dB", "6,111", "4,941", "4,056", "4,968 (0.03)", "6,111 (1.00)", "6,111 (1.00)", "4,485 (0.19)", "4,454 (0.18)", "6,111 (1.00)"
   "echo 8 x 0.5 at 180, band 8.4 MHz", "none", "3,076", "1", "0", "1 (0.00)", "1 (0.00)", "1 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "echo 8 x 0.5 at 180, band 8.4 MHz", "14 dB", "4,610", "516", "290", "516 (0.00)", "516 (0.00)", "516 (0.00)", "290 (0.00)", "290 (0.00)", "290 (0.00)"
   "echo 8 x 0.5 at 180, band 8.4 MHz", "10.9 dB", "5,747", "1,894", "1,419", "1,894 (0.00)", "2,018 (0.03)", "2,113 (0.05)", "1,419 (0.00)", "1,419 (0.00)", "1,419 (0.00)"
   "echo 2 x 0.5 at 0, band 7.4 MHz", "none", "910", "0", "0", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "echo 2 x 0.5 at 0, band 7.4 MHz", "14 dB", "2,737", "17", "0", "17 (0.00)", "17 (0.00)", "17 (0.00)", "0 (0.00)", "0 (0.00)", "0 (0.00)"
   "echo 2 x 0.5 at 0, band 7.4 MHz", "10.9 dB", "3,872", "306", "4", "306 (0.00)", "306 (0.00)", "306 (0.00)", "4 (0.00)", "4 (0.00)", "4 (0.00)"

Rows where no design is worse than the bypass are left out, except those of
the channels that the text below cites for the gain.

Second noise seed
-----------------

The two selectors with a bias of 50% ran again with noise seed 2 on the 20
points where release 1.3 is worse at seed 1, on the four gain channels at no
noise and 14 dB, and on the echo of 0.7 four samples late at 90 degrees at no
noise:

.. code-block:: text

   python3 model/never_worse.py grid --seed 2 --points band:6.0@none,band:6.0@14,band:6.0@10.9,echo:2:0.7:90@10.9,echo:2:0.7:270@10.9,echo:2:0.8:90@14,echo:2:0.8:90@10.9,echo:2:0.8:270@14,echo:2:0.8:270@10.9,echo:4:0.7:0@14,echo:4:0.7:0@10.9,echo:4:0.8:0@14,echo:4:0.8:0@10.9,echo:4:0.8:270@14,echo:6:0.5:0@10.9,echo:6:0.7:0@14,echo:6:0.7:0@10.9,echo:6:0.8:0@none,echo:6:0.8:0@14,echo:6:0.8:0@10.9,band:7.0@none,band:7.0@14,band:6.8@none,band:6.8@14,echo:8:0.5:180@none,echo:8:0.5:180@14,echo_band:2:0.5:0:7.4@none,echo_band:2:0.5:0:7.4@14,echo:4:0.7:90@none --designs bypass,1.3,select:a512:64:b50,select:a512:64e:b50

Release 1.3 was worse than the bypass on 19 of these 29 points (the echo of
0.8 four samples late at 270 degrees at 14 dB was not), and neither selector
on any. Their largest excess was 164 and 159 wrong bits against 152 on the
echo of 0.8 two samples late at 270 degrees at 14 dB, and they kept the gain
of release 1.3 on the four channels (6.8 MHz at 14 dB: 588 and 631 against
8,674).

The selector with leaky counters then ran with seed 2 on the whole set, in
two runs of 5 processes side by side (15 minutes):

.. code-block:: text

   python3 model/never_worse.py grid --groups echo --seed 2 --designs bypass,1.3,select:a512:64e:b50 --save seed2_echo.jsonl
   python3 model/never_worse.py grid --groups band,combined,deviation --seed 2 --designs bypass,1.3,select:a512:64e:b50 --save seed2_band.jsonl
   python3 model/never_worse.py report --load seed2_band.jsonl,seed2_echo.jsonl --designs bypass,1.3,select:a512:64e:b50

::

    1.3: worse than the bypass on 19 of 240 points: band 6 MHz, none; band 6 MHz, 14 dB; ...
    select:a512:64e:b50: worse than the bypass on 0 of 240 points
    1.3: gain target met on band 7 MHz, band 6.8 MHz, echo 2 x 0.5 at 0, band 7.4 MHz, echo 8 x 0.5 at 180
    select:a512:64e:b50: gain target met on band 7 MHz, band 6.8 MHz, echo 2 x 0.5 at 0, band 7.4 MHz, echo 8 x 0.5 at 180

Release 1.3's 19 points are those of seed 1 without the echo of 0.8 four
samples late at 270 degrees at 14 dB, and no other point. The selector's
count exceeds the bypass's on two points, by 7 (159 against 152, bound 35)
on the echo of 0.8 two samples late at 270 degrees at 14 dB and by 1 (574
against 573) on that echo at 180 degrees. At 6.8 MHz and 10.9 dB it gives
3,066 wrong bits where release 1.3 gives 1,901 and the bypass 9,710.

Targets
-------

.. list-table::
   :header-rows: 1

   * - design
     - points worse than the bypass, of 240
     - gain target
   * - ``1.3``
     - 20
     - met on 7.0 and 6.8 MHz, the echo of 0.5 eight samples late at 180
       degrees and the echo ahead of 7.4 MHz
   * - ``tentative:32768:c``
     - 28, among them every echo of 0.7 and 0.8 six samples late at 90 and
       270 degrees (5,603 against 683 at 0.7, 90 degrees, no noise)
     - met as ``1.3`` and on 6.6 MHz and the echo ahead of 8.4 MHz
   * - ``select:a512:64``
     - 9: 6.0 MHz at 10.9 dB, echoes of 0.8 two samples late at 90 and
       270 degrees, the echo of 0.7 four samples late at 90 degrees at no
       noise, echoes six samples late at 0 degrees
     - met as ``1.3``
   * - ``select:a512:64:b50``
     - **0**
     - met as ``1.3``, with the same figures: 7.0 MHz exact, 36 wrong bits
       against 3,844 at 14 dB; 6.8 MHz exact, 701 against 8,922; echo of 0.5
       eight samples late at 180 degrees exact, 36 against 549; echo ahead
       of 7.4 MHz exact, 17 against 2,737
   * - ``select:a512:64e:b50``
     - **0**
     - met as ``1.3``, with the same figures except 6.8 MHz at 14 dB (771
       against 8,922)
   * - ``select:a512:64e:t32768c:b50``
     - **0**
     - met as ``tentative:32768:c``: 7.0, 6.8 and 6.6 MHz, the echo of 0.5
       eight samples late at 180 degrees (18 against 549 at 14 dB), the
       echoes ahead of 7.4 MHz (0 against 2,737) and 8.4 MHz (exact, 290
       against 4,610)
   * - ``select:a512:64:t32768c:b25``, ``select:a512:64e:t32768c:b25``
     - 1: the echo of 0.7 four samples late at 90 degrees at no noise
       (7,556 and 7,582 against 6,871)
     - met as ``tentative:32768:c``, with no wrong bit at 14 dB on 7.0 and
       6.8 MHz and 30 against 17,289 at 6.6 MHz

``select:a512:64:b50`` and ``select:a512:64e:b50`` meet the never-worse
target on the whole set and keep release 1.3's gain on the four channels
where release 1.3 meets the gain target. The second needs only two counters
for its window (*Hardware*). ``select:a512:64e:t32768c:b50`` meets it too,
with the gate removed from the filtered path's errors, and gains on six
channels, among them 6.6 MHz (30 wrong bits against 17,289 at 14 dB) and
6.0 MHz with noise (10,889 and 7,839 against 13,559 and 14,601). Its
training error is not release 1.3's, so its convergence and tracking were
not checked (*Not checked*). The bias costs gain where the filtered path is better but
scores only a little better: at 6.6 MHz and 14 dB it keeps the identity and
gives the bypass's 17,289 wrong bits (release 1.3: 4,631), and on the echoes
of 0.7 six samples late at 90 and 270 degrees and eight samples late at 90
degrees it gives up release 1.3's 20 to 36% fewer wrong bits. Without the
bias the selector switches to the filtered path on too many blocks where the
score cannot tell the paths apart, and 9 points stay worse.

With the gate removed (``t32768c``) the filtered path is much better on band
limits and on echoes four samples late at 0 degrees, so at a bias of 25% the
selector keeps it there and gains far more (6.0 MHz at 14 dB: 5,405 against
13,559). The one miss is an echo at which the bypass already gives 6.6% wrong
bits at no noise.

Hardware
--------

The cell counts are those of release 1.3's netlist (run record *First
synthesis: cells per unit and the equalizer size*). Areas use that record's
565,043 um2 for 39,946 cells, about 14 um2 a cell, and 50 um2 a flop. A line
sample costs 16 flops, as the 48 flops that release 1.3's three extra
samples added. None of these designs was written in RTL or synthesized, so
every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - design
     - added logic
     - second synchronizer or detector
     - delay
     - memory reads a block
   * - ``late:D``
     - register exchange 4 (D + 3) flops, centre values 16 D, line 4 D
       samples (64 D flops), queue about 11 D: about 110 flops (5,500 um2)
       at D = 1, 1,530 flops (77,000 um2) at D = 16
     - none; the register exchange takes the detector's four decision
       bits and best state each symbol
     - D symbols; errors applied 20 + 4 D samples down the line
     - 512 of 736 cycles, unchanged; the banks cannot hold the delayed
       samples (a second pass needs 1,024 reads)
   * - no gate (``32768:c``, ``t32768c``)
     - the bit synchronizer's gate becomes a 6-bit saturation, a few cells
     - none
     - none
     - unchanged
   * - ``select:a512:64e:b50``
     - a second bit synchronizer (``u_bitsync``: 6,497 cells, 575 flops),
       two metric-only detector recursions (4 path metrics of 16 bits and 4
       add-compare-selects each, estimated at 1,000 cells, against
       ``u_trellis``'s 3,408 with its decision flops and traceback), the
       score (a compare with 512 and a leaky counter of about 20 bits a
       path), the bias compare and the splice (a 5-bit index compare and the
       multiplexer in front of the detector): about 8,700 cells, 21% of
       release 1.3's 41,278, and 120,000 um2
     - both
     - the choice acts one block later
     - 512, unchanged: the identity output is the line's sample two back,
       read in the same pass, and the second synchronizer takes it in the
       same burst
   * - ``shared``, ``guard``
     - a metric-only recursion on the output, two counters, a reference
       register, a hold counter and the control: about 1,200 cells
     - no second synchronizer
     - none
     - unchanged

The sliding window of 64 blocks that ``select:a512:64`` uses would hold 64
block counts of 8 bits a path, about 1,000 flops more. The leaky counters
(``64e``) need two counters of about 20 bits (a block count of up to 171
centres, 6 fraction bits and a window of 64 blocks), and with them the
selector is still never worse on the whole set (*Whole set*).

Not checked
-----------

- Noise seeds 1 and 2 were run on the whole set for ``select:a512:64e:b50``
  and seed 2 on 29 points for ``select:a512:64:b50`` (*Second noise seed*).
  The bound treats wrong bits as independent. Two
  points of ``select:a512:64:b50`` at seed 1 lie just inside it, with 174
  wrong bits against 141 (the bound allows 175) and 190 against 157 (193) on
  the echoes of 0.8 two samples late at 270 and 90 degrees at 14 dB. With
  the leaky counters and release 1.3's training the largest excess over the
  bypass is one wrong bit (12 against 11). ``select:a512:64e:t32768c:b50``
  ran at seed 1 only.
- The guards and the shared probe ran on the screen only.
- The selector's taps train as release 1.3's, so its rule's targets of
  *Convergence and tracking* are release 1.3's. With ``t32768c`` the
  training error changes, and ``model/equalizer.py check`` was not run for
  it.
- The channels are static. A channel that changes while the selector holds a
  path was not run, and neither was a switch during a level step, a fade or
  a skew move.
- The hardware figures are estimates from the cell counts of release 1.3's
  netlist (run record *First synthesis: cells per unit and the equalizer
  size*). Nothing was synthesized.
