Skew following
==============

These runs set the limits of the specification's *Skew following* and chose
the lock check of release 1.2 (design review R22). They were made on the
model as committed in f64e2c9 (``model/pairing.py``) with 3 processes, and
on a scratch copy of the chip bench that ran release 1.1's pairing unit.
The rule went to review as ``follow_open`` (commit 28767e1). Review finding
S1 added the limit of the check to levels 0 and 1, which made the rule
``follow``, and every figure below was run again on it.

The failing case
----------------

Release 1.1's unit follows a board skew that moves without a restart one
sample a move. The lane_reset run of the chip bench moved the skew by two
samples at 12 timings and saw the two moves after 17.5 to 24.6 us and 37.9
to 45.0 us, and at one timing the second after 161 us. The specification gave
no limit, and the run's check of every bit across the move failed.

The model's move trials of release 1.1 moved the skew exactly 100 us after
the lock, so every move fell at the same point of a pass (42 us at 23 dB in
every trial). With ``--jitter-us 250`` a move comes up to 250 us later again,
at any point of a pass, and with ``--hold-us 5000`` the lock is held for 5 ms
first. Then the model gives the chip's figures and their tail. The rule
``new_sum2`` is release 1.1's, and each point has 150 trials at each skew -3
to +3 (1,050 moves, toward zero):

.. code-block:: none

   python3 model/pairing.py move1 --rules new_sum2 --snr 7.9 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 6000 --bound-us 1000
   python3 model/pairing.py move1 --rules new_sum2 --snr 14 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 1000 --bound-us 100

and the same for ``move2``.

.. list-table:: Release 1.1, time to follow a move
   :header-rows: 1

   * - SNR
     - move
     - median
     - 99%
     - longest
     - followed later than
   * - 14 dB
     - one sample
     - 21.3 us
     - 86.0 us
     - 86.7 us
     -
   * - 14 dB
     - two samples
     - 42.0 us
     - 163.4 us
     - 164.1 us
     - 100 us: 259 of 1,050
   * - 7.9 dB
     - one sample
     - 275 us
     - 1,752 us
     - 2,346 us
     - 1 ms: 68 of 1,050
   * - 7.9 dB
     - two samples
     - 471 us
     - 3,151 us
     - 3,970 us
     - 1 ms: 75 of 1,050

Three things make it slow:

- The pass that straddles the move reads some windows before it and some
  after it, and often does not qualify. That raises the level, so at 14 dB
  the next passes use 1,024-pair windows and the move comes after about 80
  or 160 us in place of 20 or 40.
- The check keeps the level of the lock, raises it after every pass that
  does not qualify and never lowers it. At 7.9 dB a lock held for 5 ms was
  checked at level 2 in 349 of the 1,050 trials, where a pass of three
  4,096-pair windows takes 154 us, and its level climbs further with time.
- At 7.9 dB the first step of a two-sample move starts two samples off. The
  neighbour one off then reads about 0.24, at the guard of 1/4, which often
  sends the check back to level 0, where the margin of 1/2 is rarely met.

Rules compared
--------------

Each rule below searches as ``new_sum2`` and checks its lock another way.
``span2`` checks the locked offset and two neighbours on each side and can
move by two samples at once. ``patient`` raises the level only after two
passes in a row that did not qualify, and ``confirm`` goes back to level 0
after a qualified pass on the locked offset. ``span1_follow`` is patient and
confirm on three offsets, in the first form of patient (two failed passes in
a row at any level). ``follow`` is the rule chosen: patient with a strike
per level, confirm, three offsets, a check that reaches -5 to +5, and
checking levels 0 and 1 only. ``follow_open`` is the same without the last
limit. Each point has 6 trials at each skew (42 moves), after a hold of
10 ms:

.. code-block:: none

   python3 model/pairing.py move1 --rules new_sum2,span2,span2_patient,span2_confirm,span1_follow,span2_follow,follow_open,follow --snr 14 --trials 6 --processes 3 --hold-us 10000 --jitter-us 250 --after-us 6000

and the same for ``move2`` and for 7.9 dB.

.. list-table:: Median and longest time to follow, 42 moves a cell (us)
   :header-rows: 1

   * - rule
     - 14 dB, one sample
     - 14 dB, two samples
     - 7.9 dB, one sample
     - 7.9 dB, two samples
   * - ``new_sum2`` (1.1)
     - 21.7, 85.6
     - 42.9, 163.2
     - 240, 1,764
     - 586, 2,736
   * - ``span2``
     - 30.9, 140.3
     - 33.7, 145.8
     - 396, 2,771
     - 284, 2,771
   * - ``span2_patient``
     - 30.9, 44.3
     - 33.4, 49.8
     - 130, 465
     - 135, 465
   * - ``span2_confirm``
     - 30.9, 140.3
     - 33.7, 145.8
     - 143, 598
     - 143, 598
   * - ``span2_follow``
     - 30.9, 44.3
     - 33.4, 49.8
     - 129, 548
     - 132, 537
   * - ``span1_follow``
     - 21.7, 28.0
     - 42.9, 48.0
     - 85.1, 376
     - 108, 468
   * - ``follow_open``
     - 21.7, 28.0
     - 42.9, 48.0
     - 83.6, 158
     - 97.0, 209
   * - ``follow`` (1.2)
     - 21.7, 28.0
     - 42.9, 48.0
     - 83.6, 158
     - 97.0, 209

Checking five offsets helps a two-sample move at 7.9 dB, because the right
offset is measured at once, but each pass takes 5/3 as long, and it gains
nothing once the level stays low. Patient alone fixes the straddling pass
and confirm alone the creeping level. Three offsets with both are the
fastest at both SNRs and need no wider multiplexer, and were chosen.

The strike
----------

The first form of patient counted two failed passes in a row at any level
(``span1_follow_r5`` in the model, otherwise the rule ``follow_open``). In 1,050
two-sample moves at 7.9 dB it followed within 1,646 us at the longest, with
2 moves later than 1 ms. In the slowest trial a failed level-0 pass and a
failed level-1 pass just before the move had raised the check to level 2,
the level-2 pass that straddled the move failed as well, and the level-3
passes that followed take 615 us each. With a strike per level, the rule
``follow``, the same trials followed within 288 us:

.. code-block:: none

   python3 model/pairing.py move2 --rules span1_follow_r5 --snr 7.9 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 6000 --bound-us 1000

.. list-table:: Two-sample moves at 7.9 dB, 1,050 a rule
   :header-rows: 1

   * - rule
     - median
     - 99%
     - longest
     - later than 1 ms
     - checking passes at level 2 and 3
   * - ``span1_follow_r5`` (any level)
     - 114.2 us
     - 462.0 us
     - 1,646 us
     - 2
     - 586 and 4
   * - ``follow`` (strike per level)
     - 110.6 us
     - 243.1 us
     - 288.0 us
     - 0
     - 0 and 0

The rule of release 1.2
-----------------------

``follow`` in the model (specification, *Lock, hold and restart*):

- a checking pass covers the locked offset and its two neighbours within
  -5 to +5
- two qualified passes in a row on one neighbour move the lock to it
- a qualified pass whose best offset is locked after it, the lock itself
  included, is followed by level 0
- a pass that does not qualify with its best below 1/4 sets the strike and
  keeps its level, or raises the level if the strike was set
- the check uses levels 0 and 1 only, and a raise from level 1 goes back to
  level 0
- a pass with its best at 1/4 or above goes to level 0, and every restart
  clears the strike

.. code-block:: none

   python3 model/pairing.py move1 --rules follow --snr 7.9 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 6000 --bound-us 1000
   python3 model/pairing.py move2 --rules follow --snr 7.9 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 6000 --bound-us 1000
   python3 model/pairing.py move1 --rules follow --snr 14 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 1000 --bound-us 100
   python3 model/pairing.py move2 --rules follow --snr 14 --trials 150 --processes 3 --hold-us 5000 --jitter-us 250 --after-us 1000 --bound-us 100

.. list-table:: Release 1.2, time to follow a move, 1,050 moves a point
   :header-rows: 1

   * - SNR
     - move
     - median
     - 99%
     - longest
     - first move, longest
     - limit
   * - 14 dB
     - one sample
     - 21.3 us
     - 28.4 us
     - 29.1 us
     -
     - 40 us
   * - 14 dB
     - two samples
     - 42.0 us
     - 48.2 us
     - 48.9 us
     - 28.6 us
     - 60 us
   * - 7.9 dB
     - one sample
     - 80.5 us
     - 144.9 us
     - 203.6 us
     -
     - 0.3 ms
   * - 7.9 dB
     - two samples
     - 110.6 us
     - 243.1 us
     - 288.0 us
     - 160.9 us
     - 0.5 ms

No move went away from the new skew, and every trial ended on it. Before
the move the check ran at level 0 in 946 of the 1,050 trials at 7.9 dB and
at level 1 in the rest, and none of its 773,320 checking passes at 7.9 dB
(one-sample runs) was above level 1.

The limits of the specification are these figures rounded up with some
margin. At 14 dB, once the check is at level 0, the structure gives at most
the straddling pass and two passes of three windows of 265 to 278 pairs
(31.3 us with the longest gaps) for one sample, and two passes more
(52.1 us) for two. A window measured again after a gain step adds 3.5 us.
At 7.9 dB the limits of 0.3 and 0.5 ms are 1.5 and 1.7 times the longest of
1,050 trials. Each is below the lock time after a restart at the same SNR
(71 us and 1.5 ms).

Dips before a move
------------------

Review finding S1: the rule as reviewed could raise the check to level 2
and 3 after two failed passes at level 1, for example during a dip of the
signal below the threshold with its best ripple still below 1/4, and then
take far longer than the limits. ``--dip-db`` lowers the signal to that SNR
for ``--dip-us`` and ends the dip ``--dip-gap-us`` before the move, 30
trials at each skew (210 moves a point):

.. code-block:: none

   python3 model/pairing.py move1 --rules follow_open,follow --snr 7.9 --trials 30 --processes 3 --hold-us 3000 --jitter-us 250 --after-us 3000 --dip-db 6.5 --dip-us 3000
   python3 model/pairing.py move1 --rules follow --snr 14 --trials 30 --processes 3 --hold-us 3000 --jitter-us 250 --after-us 1000 --dip-db 8 --dip-us 3000
   python3 model/pairing.py move1 --rules follow --snr 14 --trials 30 --processes 3 --hold-us 3200 --jitter-us 250 --after-us 1000 --dip-db 8 --dip-us 3000 --dip-gap-us 100

and the same for ``move2``.

.. list-table:: Time to follow a move right after a 3 ms dip, 210 moves a cell
   :header-rows: 1

   * - SNR, dip
     - rule
     - check level at the move (0, 1, 2)
     - one sample, median and longest
     - two samples, median and longest
   * - 7.9 dB, dip to 6.5 dB ending at the move
     - ``follow_open``
     - 158, 50, 2
     - 94.4, 506.5 us
     - 128.8, 604.8 us
   * - 7.9 dB, dip to 6.5 dB ending at the move
     - ``follow``
     - 165, 45, 0
     - 91.6, 178.3 us
     - 133.1, 338.8 us
   * - 14 dB, dip to 8 dB ending at the move
     - ``follow``
     - 188, 22, 0
     - 37.0, 105.8 us
     - 57.0, 136.9 us
   * - 14 dB, dip to 8 dB ending 0.1 ms before the move
     - ``follow``
     - 210, 0, 0
     - 21.4, 29.1 us
     - 42.7, 48.3 us

With checking levels 0 and 1 only, a dip leaves the 7.9 dB limits intact.
At 14 dB a move that comes while the check is still at level 1 after a dip
takes passes of 39 us, so the specification's 14 dB rows ask for 0.1 ms of
signal at 14 dB before the move, after which the check is back at level 0.
The edges of a dip are level steps inside a window. The passes that
straddled them qualified on a neighbour 45 to 67 times per 210 trials at
14 dB, never twice in a row, and no lock moved.

The search did not change. The same lock trials with the same noise for
both rules (``--common-noise``) gave equal lines for ``new_sum2`` and
``follow`` at 7.9, 14 and 23 dB (140 trials each, 7.9 dB: median 270.9 us,
longest 333.6 us, 191 windows measured again; 60.8 us at 14 and 23 dB):

.. code-block:: none

   python3 model/pairing.py lock --rules new_sum2,follow --snr 7.9,14,23 --trials 20 --seed 2 --processes 3 --common-noise

Holds, fades and wrong moves
----------------------------

.. code-block:: none

   python3 model/pairing.py hold --rules follow --snr 7.9,14 --trials 4 --processes 3 --hold-us 0 --after-us 100000
   python3 model/pairing.py hold --rules follow_open,follow --snr 6,6.5 --trials 2 --processes 3 --hold-us 0 --after-us 50000
   python3 model/pairing.py fade --rules follow --snr 7.9,23 --trials 10 --processes 3
   python3 model/pairing.py restart_fade --rules follow --snr 7.9,23 --trials 6 --processes 3
   python3 model/pairing.py quiet --rules follow --snr 7.9,23 --trials 6 --processes 3

.. list-table::
   :header-rows: 1

   * - run
     - trials
     - result
   * - lock held 100 ms, 7.9 dB
     - 28
     - no move; 186,119 checking passes, 155,431 at level 0 and 30,688 at
       level 1, none qualified on a wrong offset
   * - lock held 100 ms, 14 dB
     - 28
     - no move; 275,520 checking passes, all at level 0, none qualified on
       a wrong offset
   * - lock held 50 ms, 6 and 6.5 dB, below the threshold
     - 14 each
     - no move, none qualified on a wrong offset. At level 0 a wrong pass
       is 4.7 (6 dB) and 5.0 (6.5 dB) standard deviations out.
       ``follow_open`` checked at level 2 in 448 and 138 passes, ``follow``
       in none
   * - fade 10 dB below threshold for 5 ms, 7.9 and 23 dB
     - 70 each
     - every lock held through the fade and after it, no move
   * - restart in the fade, 7.9 and 23 dB
     - 42 each
     - no lock in the fade; every lock after it right, 64.9 to 348.3 us
       (7.9 dB) and 58.1 to 271.5 us (23 dB) from the fade's end
   * - signal off after the lock, noise alone, 7.9 and 23 dB
     - 42 each
     - every lock held, no move. At 7.9 dB 8 passes qualified on a
       neighbour, each the pass in which the signal went off

Confirm puts most of the check at 7.9 dB on level 0, where the spread of a
ripple is largest. For each checking pass on a right lock the model records
x = ln(right ripple / lowest other ripple). A pass qualifies on a wrong
offset only when x exceeds ln(1 + margin), 0.405 at level 0. In the 100 ms
holds and the one-sample move runs together, 797,978 level-0 passes at
7.9 dB gave x a mean of -0.386, a standard deviation of 0.136 and a largest
value of 0.253, which puts a wrong pass 5.8 standard deviations out (a
normal tail of 3e-9 a pass). The two-sample runs had one pass at 0.304. A
move needs two such passes in a row on the same neighbour. At level 1 the
distance is 9.4 standard deviations, and at 14 dB 12.4 at level 0. In
release 1.1 the check ran at level 1 or 2 at 7.9 dB and the risk was lower,
but no wrong pass was seen in either rule.

A pass in which the signal drops can qualify on a neighbour whose window
came before the drop (8 of 42 signal-off trials at 7.9 dB). The move needs a
second such pass on the same neighbour, which a drop that ends cannot give.
The specification lists it under *Known limits*.

Design review P2
----------------

``outside`` locks first and then, for a skew of -4 or +4, moves the right
offset one sample beyond, or starts with a skew of -5 or +5, where the
search can lock only one sample off (the case of P2). 25 trials at each of
the four skews, 100 a point:

.. code-block:: none

   python3 model/pairing.py outside --rules new_sum2,follow --skews=-5,-4,4,5 --snr 7.9,14 --trials 25 --processes 3 --hold-us 1000 --jitter-us 250 --after-us 3000

.. list-table::
   :header-rows: 1

   * - rule
     - 7.9 dB
     - 14 dB
   * - ``new_sum2`` (1.1)
     - 0 of 100 on the right offset; every lock stays on -4 or +4
     - 0 of 100
   * - ``follow`` (1.2)
     - 100 of 100 on -5 or +5, within 17 to 169 us (median 41 us)
     - 100 of 100, within 14 to 29 us (median 20 us)

For a start at -5 or +5 the time counts from the lock. Before the pass
that makes the lock counted as a confirmation, a search that locked at
level 2 kept the check there and the move took up to 308 us at 14 dB and
1.8 ms at 7.9 dB. That change touches only the passes after a lock.

Bits around a move
------------------

The model has no receiver after the pairing unit, so the wrong bits were
probed on the chip bench with release 1.1's unit, in a scratch copy of the
bench (not committed). Its probe test locks at a board skew of +2, waits
for two exact bit frames and 100 us more plus a delay of 0 to 44 us (12
timings), moves the skew to 0 or +1 without a restart, and compares every
bit frame for 800 us with the bits as aligned before the move. A frame with
wrong bits is searched for an exact alignment, which gives the shift of the
bit stream. Each wrong bit is placed by the time its first sample was sent,
counted from the move. Both runs used the sign-off's Verilator options and
the bench's default lane phases, without noise and at 14 dB.

.. list-table:: Release 1.1, skew +2 to 0, 12 timings each
   :header-rows: 1

   * - noise
     - lock moves after the skew moved
     - wrong bits sent
     - shift of the bit stream
   * - none
     - 16.1 to 24.8 us and 36.5 to 45.2 us at ten timings; 82.6 and 160.7
       to 160.9 us at two
     - from 0.6 us after the move to at most 3.6 us after the last lock
       move (48.6 us at the latest)
     - -4 to +3 bits where the pairs were two off for about 20 us, none at
       four timings
   * - 14 dB
     - 16.6 to 22.1 us and 37.0 to 42.5 us at eight timings; 82.8 to 83.4 us
       and 160.9 to 161.4 us at four
     - from 0.1 us after the move; at the eight fast timings to at most
       3.7 us after the last lock move
     - -3 to +2 bits at the fast timings; -10, +1, -42 and +119 where the
       pairs were two off for 83 us

At the slow timings the frames after the first shift are counted wrong
against the old alignment until one is exact, so the span of wrong bits
there (up to 185.6 us) is an upper bound. Exact frames came back within one
frame (12.8 us) of the last lock move at every timing, and often while the
pairs were still one sample off. The same test with the skew moved from +2
to +1 (one sample) gave no wrong bit and no shift at any of the 24 runs,
without noise and at 14 dB, with the lock moved after 19.4 to 25.3 us or
83.2 to 85.8 us.

From these the specification allows wrong bits from the move to 20 us after
the limit of its row, and keeps the bit count after a move of one sample at
14 dB and above. The draft under review bounded the shift after a move of
two samples at 14 dB to 8 bits. Review finding S2 pointed out that no probe
had held the pairs two off for as long as the new rule may (28.6 us in the
model, 31.3 us by its structure), and that the shift grew fast with that
time. The specification therefore bounds no shift after a move of two
samples, or after any move below 14 dB, and the host aligns the bits again.

The unit of release 1.2
-----------------------

The RTL of a646a48 was run against the rule ``follow`` on the unit bench of
f407f09, with the targets of e32d81f:

.. code-block:: none

   make pairing-bench pairing-bench-verilator pairing-bench-bad pairing-bench-mutants
   make pairing-bench-1-1

- Every window, ranking, pass and level of all 36 scenarios matched the
  model, in the four-state simulator and in Verilator.
- The replays that must fail did: margins one step too narrow matched 19 of
  36 scenarios, and release 1.1's rule ``new_sum2`` 16 of 36.
- Each mutant in ``tests/cases/pairing_mutants`` failed the bench: level cap
  removed (1 scenario, ``low_6``), confirmation keeping its level (14), strike
  ignored (11), check ending at +4 (3), count[10] stuck at 1 (4), first offset
  after a lock at -5 unclamped (1), margin in every compare (35).
- Release 1.1's unit against ``new_sum2`` on the same 36 scenarios: equal in
  both simulators, the bad replays (against ``follow`` for the second) fail,
  and its three mutants are caught.

Time to follow in the unit bench scenarios, from the skew change to the last
move (model lanes, no AGC settling before the lock):

.. list-table::
   :header-rows: 1

   * - scenario
     - release 1.2
     - release 1.1
   * - ``move1_14``, ``move1_23``, ``edge_23``
     - 24.9 to 25.0 us
     - the same
   * - ``move2_14``, ``move2_23``
     - 45.0 and 45.3 us
     - 160.4 and 160.7 us
   * - ``move1_7.9``, ``move2_7.9``
     - 45.4 and 49.5 us
     - 80.1 and 158.2 us
   * - ``move2_7.9_late`` (move 1.1 ms after the lock)
     - 182.2 us
     - 155.6 us
   * - ``dip_7.9`` (1 ms at 6.5 dB ending at the move)
     - 29.5 us
     - 461.0 us
   * - ``low_6`` (5 ms at 6 dB ending at the move)
     - 81.7 us
     - 322.0 us
   * - ``beyond_23`` (the right offset moves from +4 to +5)
     - 24.7 us, lock on +5
     - no move, lock stays on +4
   * - ``outside_23`` (right offset -5 from the restart)
     - lock on -4, moved to -5 20 us later
     - lock stays on -4

The scratch copy of the chip bench was built again with the unit of
release 1.2 (a646a48) and run with the same probe. The bit synchronizer and
equalizer are still release 1.1's:

.. list-table:: Release 1.2's unit, 12 timings each
   :header-rows: 1

   * - move, noise
     - lock moves after the skew moved
     - wrong bits sent
     - shift of the bit stream
   * - +2 to 0, none
     - 16.1 to 25.1 us and 36.5 to 45.5 us
     - from 0.6 us after the move to 48.6 us at the latest
     - -4 to +6 bits at 8 timings, none at 4
   * - +2 to 0, 14 dB
     - 16.6 to 25.7 us and 37.0 to 46.1 us
     - from 0.1 us to 49.2 us at the latest
     - -3 to +2 bits at 8 timings, none at 4
   * - +2 to +1, none and 14 dB
     - 19.4 to 28.2 us
     - none
     - none

Every two-sample move was followed within 46.1 us (limit 60 us), every
one-sample move within 28.2 us (limit 40 us), and every wrong bit was sent
within 49.2 us of the move (span 80 and 60 us). The four timings at which
release 1.1 moved after 83 and 161 us now move after 45 us. The shift
reached +6 bits, close to the 8-bit bound of the draft that review finding
S2 questioned, with the pairs two off for 25 us. The lane_reset test, run unchanged on the
scratch build, still fails its check of every bit across the move
(``bit frame 29 has 46 wrong bits``) with both units, as the specification
now allows wrong bits there.

``make synth`` (4 threads) at a646a48, and the same with release 1.1's unit
in place of release 1.2's (``SYNTH_RTL`` naming ``eco/rtl/tmrx_iq_align.v``,
``SYNTH_DIR=build/synth_r11``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 unit
     - release 1.1 unit
   * - ``u_iq_align`` cells, registers, buffers
     - 4,144, 480, 149
     - 4,034, 459, 134
   * - ``u_iq_align`` area
     - 58,320 um2
     - 55,982 um2
   * - chip cells, registers
     - 41,407, 4,845
     - 41,401, 4,824
   * - synthesis estimate of the chip at 8.69 ns
     - met by 0.18 ns
     - met by 0.18 ns
   * - worst unit path estimate of ``u_iq_align``
     - -0.680 ns (``sum_square``), -0.668 ns (``held`` from ``level``)
     - -1.320 ns (``sum_square``), -1.296 ns (``held`` from ``level``)

The 21 added registers are the seventh buffer sample of each lane and the
strike. The other units' logic moved by a few tens of cells between the two
runs, so the chip's total differs by 6 cells. The unit path estimates are
the synthesis tool's per-unit figures, negative for other units as well (the
AGC at -0.440 ns), while the chip's estimate is met. Neither is a timing
sign-off.

Not covered
-----------

- The chip probes ran release 1.1's bit synchronizer and equalizer. Release
  1.2 changes both (design review R20, R21) on other branches, so the bit
  span and the shifts must be measured again on the merged chip.
- The probes used the bench's default lane phases and noise seed, skews +2
  to 0 and +2 to +1, and 12 timings. No chip run followed a move at 7.9 dB or
  past -4 or +4.
- The model's gap between windows is 15 pairs, the unit's 9 to 22 pairs,
  and the model's gain step acts at once. Lock and move times in the unit
  differ from the model's by those amounts.
- Below the threshold the check still uses levels 0 and 1 only, so a move
  at 6 dB or less may take long to follow, or not be followed. No limit is
  given there, and it was not run.
- Wrong moves are bounded only by extrapolation: no wrong pass occurred in
  about 1.7 million checking passes at 7.9 dB, and the tail of x was taken as
  normal, which the largest values seen (4.7 and 5.1 standard deviations in
  about 640,000 passes each) do not contradict.
- Moves of three samples or more, and moves during a search, were not run.

Lock after an unmodulated carrier
---------------------------------

A search that sees an unmodulated carrier first cycles through its levels on
it (a level-3 pass takes 1.84 ms), and the signal that follows waits for the
pass under way. In the pairing model, with a carrier at 23 dB from the
restart for 2.0, 2.5, 3.0 and 3.5 ms and then the modulated signal at the
same level without a restart (skews -2, 0 and +2, 24 trials), the unit
locked 515.6, 1,027, 3,754 and 1,470 us after the signal started. Releases
1.1 and 1.2 share this, since the search is the same. The specification
gives no lock time after a carrier without a restart, and it is listed as a
known limit in the integration notes.
