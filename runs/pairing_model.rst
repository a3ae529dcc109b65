Pairing rule: model runs
========================

These runs set the detector's threshold and chose the pairing unit's new lock
rule (design review R13). They were made on ``model/threshold.py`` and
``model/pairing.py`` at commit ``e75f04b`` (the lock sweep and noise run on
``0eaf862``, whose rules and trial code are the same), with 6 processes. No
RTL was run. The figures are from the models, not from the chip.

Threshold
---------

``python3 model/threshold.py --check`` compared the vectorized modulator,
symbol sampling and Viterbi with the originals on 3,000 bits at 6 and 10 dB:
no ADC sample and no detected bit differed (largest modulator difference
4.1e-13). With a trellis level moved by 400 the same check failed, as it
must.

``python3 model/threshold.py --snr 6.5,7,7.5,8,8.5,9 --streams 256 --bits 16384 --processes 6``
(seed 1, 6 s):

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - bits
     - errors
     - error events
     - BER
     - 95% interval
   * - 6.5
     - 4,189,184
     - 3,568
     - 3,365
     - 8.52e-4
     - 8.23e-4 to 8.81e-4
   * - 7.0
     - 4,189,184
     - 1,849
     - 1,756
     - 4.41e-4
     - 4.21e-4 to 4.62e-4
   * - 7.5
     - 4,189,184
     - 909
     - 878
     - 2.17e-4
     - 2.03e-4 to 2.31e-4
   * - 8.0
     - 4,189,184
     - 379
     - 360
     - 9.05e-5
     - 8.11e-5 to 9.98e-5
   * - 8.5
     - 4,189,184
     - 168
     - 162
     - 4.01e-5
     - 3.39e-5 to 4.63e-5
   * - 9.0
     - 4,189,184
     - 59
     - 58
     - 1.41e-5
     - 1.05e-5 to 1.77e-5

BER 1e-4 falls at 7.94 dB (log-linear between 7.5 and 8.0 dB), 7.89 to
8.00 dB from the intervals. The interval takes error events (errors less than
8 bits apart) as the independent counts. The model is the ideal
floating-point chain (10-bit ADC at 300 LSB with clipping, ideal
discriminator, the default FIR, the trellis phase known, the Viterbi detector
with the reset levels). It leaves out the CORDIC's and the datapath's fixed
point, the AGC, the equalizer and the Gardner loop, so the chip's threshold
will be higher.

Ripple check
------------

``python3 model/pairing.py check --rules 1.0,new,new_sum2,new_sum4`` compares
the integer v / d with the exact var(P) / mean(P)\ :sup:`2` of the same P at
7.9, 23 and 40 dB, every window length and offsets 0, 1 and 3. The largest
error was 0.485 of the allowance (2 LSB of v plus 0.5%). With the exponent
computed as if every window had 256 pairs, the check failed (error 127 times
the allowance). At 7.9 dB the check's windows read:

.. list-table::
   :header-rows: 1

   * - rule
     - right offset
     - one sample off
     - three off
   * - 1.0, new (no smoothing)
     - 0.26
     - 0.34
     - 0.55
   * - new_sum2 (sum of two)
     - 0.15
     - 0.24
     - 0.48
   * - new_sum4 (sum of four)
     - 0.11
     - 0.17
     - 0.41

Rules compared
--------------

- ``1.0``: 256-pair windows, best 4 times below the second and below 1/16 in
  two passes, unlock after four windows above 1/16.
- ``new``: windows of 256, 1,024, 4,096 and 16,384 pairs, margin 1/2, 1/4,
  1/8 and 1/16, best below 3/8, back to 256 when the best is not below 3/8,
  hold once locked.
- ``new_sum2``: ``new`` with I and Q each summed over two adjacent samples.
- ``new_sum4``: the same over four samples.

``python3 model/pairing.py lock --rules 1.0,new,new_sum2,new_sum4 --snr 5,6,7.9,9,11,14,17,20,23,30,40 --trials 4``
(seed 1, 35 s), 28 trials a point (4 at each skew -3 to +3), 20 ms limit.
Each cell gives trials locked on the right offset and the longest lock time.
No trial locked on a wrong offset.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - 1.0
     - new
     - new_sum2
     - new_sum4
   * - 5
     - 0
     - 0
     - 28, 1,193 us
     - 28, 1,193 us
   * - 6
     - 0
     - 28, 4,333 us
     - 28, 1,193 us
     - 28, 1,223 us
   * - 7.9
     - 0
     - 28, 1,356 us
     - 28, 324 us
     - 28, 324 us
   * - 9
     - 0
     - 28, 1,754 us
     - 28, 360 us
     - 28, 334 us
   * - 11
     - 0
     - 28, 295 us
     - 28, 60.8 us
     - 28, 295 us
   * - 14
     - 0
     - 28, 60.8 us
     - 28, 60.8 us
     - 28, 60.8 us
   * - 17
     - 28, 10,610 us (median 2,195)
     - 28, 60.8 us
     - 28, 60.8 us
     - 28, 60.8 us
   * - 20, 23, 30, 40
     - 28, 60.8 us
     - 28, 60.8 us
     - 28, 60.8 us
     - 28, 60.8 us

``new_sum2`` was chosen. It locks at the threshold about four times sooner
than ``new`` and is no slower anywhere above. ``new_sum4`` locks about as
fast at the threshold but has its own filter ripple (0.02 at 23 dB, against
0.006 for the sum of two), was slower at 11 dB and needs wider adders. The
1.0 rule locked at 17 dB in some trials of this model, where the 1.0
testbench probe found none (R13). The difference was not looked into, and it
does not change the choice.

Chosen rule
-----------

``python3 model/pairing.py lock --rules new_sum2 --snr 7.9,23 --trials 20 --seed 2``:

.. list-table::
   :header-rows: 1

   * - SNR
     - trials
     - right
     - wrong
     - lock time min / median / max
     - windows measured again
   * - 7.9 dB
     - 140
     - 140
     - 0
     - 60.8 / 268 / 350 us
     - 163
   * - 23 dB
     - 140
     - 140
     - 0
     - 60.8 / 60.8 / 60.8 us
     - 0

At 7.9 dB the loaded signal sits at 1.16 times the AGC target, near the
deadband's edge of 1.19, so the AGC steps now and then and those windows are
measured again.

``python3 model/pairing.py settle --rules 1.0,new_sum2 --snr 7.9,23 --trials 3``
(AGC starting 12 codes low, 21 trials a point): ``new_sum2`` locked 21 of 21
at 7.9 dB (74 to 308 us) and at 23 dB (68 to 78 us), with 91 and 92 windows
measured again. 1.0 took the same 68 to 78 us at 23 dB and did not lock at
7.9 dB. No window with a gain step was ranked, since the model discards it
before ranking.

Noise alone
-----------

The AGC raises its code from 32 to 40 until noise fills the ADC (about 212 LSB
a component, with clipping). 20 ms a trial.

- ``python3 model/pairing.py noise --rules 1.0,new,new_sum2,new_sum4 --trials 4``:
  0 locks in 56 trials for each rule (the run still looped over the two
  default SNRs, which the noise scenario does not use, so the report shows two
  lines of 28 trials a rule).
- ``python3 model/pairing.py noise --rules new_sum2 --trials 8 --seed 3``:
  0 locks in 56 trials, lowest best ripple of any pass 0.552, against the
  guard of 0.375.

Fades
-----

``python3 model/pairing.py fade --rules 1.0,new,new_sum2 --snr 7.9,23 --trials 3``:
lock, then 100 us later a fade to 10 dB below the threshold (-2.1 dB) for
5 ms, then 2 ms of signal. 21 trials a point.

.. list-table::
   :header-rows: 1

   * - rule
     - 7.9 dB
     - 23 dB
   * - 1.0
     - never locked
     - 21 locked, every one unlocked 29 to 36 us into the fade
   * - new
     - 21 held through and after the fade
     - 21 held
   * - new_sum2
     - 21 held
     - 21 held

``python3 model/pairing.py restart_fade --rules 1.0,new,new_sum2 --snr 7.9,23 --trials 3``:
the same fade with a restart 1 ms into it, and 20 ms of signal after it.
``new_sum2`` did not lock during the fade in any trial and locked on the right
offset after it in 21 of 21 at each SNR, 61 to 312 us after the fade's end at
7.9 dB and 58 to 272 us at 23 dB. 1.0 took 59 to 100 us at 23 dB. The longer
times of the new rule come from a pass that straddles the fade's end, whose
windows differ too much to qualify, so the next pass uses 1,024 pairs.

Not covered
-----------

- The AGC's gain step is modelled as instant at the start of the 256-sample
  block after the AGC window, and a pairing window is marked when a step falls
  in it or the 15 pairs before it. The amplifier's settling is not modelled.
- A restart is modelled as a 4-pair drain. The lane clocks' relative phase,
  the one-sample shift of R14 and FIFO effects are not modelled. Every trial
  uses the right offset equal to the board skew.
- Trial counts are small (21 to 140 a point). For ``new_sum2`` at 7.9 dB,
  231 searches (lock, settle, fade and restart runs) had no wrong lock, which
  bounds the wrong-lock probability of a search only below 1.3% at 95%
  confidence. The margins make a wrong lock far less likely than that, but no
  run shows it.
- The size figures in the specification draft are estimates, not synthesis.
- Signals other than the customer's PCM/FM (an unmodulated carrier, a tone)
  were not run.

After the review
----------------

The accepted fixes of the review went into ``model/pairing.py`` at commit
``2f27fde`` as the rule ``new_sum2``. The draft's rule stays in the model as
``new_sum2_draft``, and ``new_sum2_g5`` is ``new_sum2`` with a guard of 5/16
in place of 1/4. The changes are:

- P1: a pass qualifies only if the second-best ripple is at least 1/16
  (16 v\ :sub:`second` >= d\ :sub:`second`)
- P4: a window is measured again while searching if ``agc_gain`` changed in
  it or in the 64 pairs before its first measured pair
- P6: after a level-3 pass that does not qualify, the next pass is at level 0
- P10: the best ripple must be below 1/4 (4 v\ :sub:`best` < d\ :sub:`best`)
- P12: P is a 14-bit value (text only, the model computes in integers)

Every run used 6 processes. The whole set took about 80 s of wall time.

.. code-block:: none

   python3 model/pairing.py lock --rules new_sum2,new_sum2_g5,new_sum2_draft --snr 7.9 --trials 143
   python3 model/pairing.py lock --rules new_sum2,new_sum2_g5 --snr 7.9 --trials 1429 --seed 2
   python3 model/pairing.py lock --rules new_sum2 --snr 23,14 --trials 43
   python3 model/pairing.py lock --rules new_sum2 --snr 11 --trials 143
   python3 model/pairing.py noise --rules new_sum2 --trials 29
   python3 model/pairing.py carrier --rules new_sum2,new_sum2_draft --snr 23,30 --trials 3
   python3 model/pairing.py fade --rules new_sum2 --snr 7.9,23 --trials 3
   python3 model/pairing.py restart_fade --rules new_sum2 --snr 7.9,23 --trials 3
   python3 model/pairing.py fade --rules new_sum2 --snr 7.9,23 --trials 30 --seed 2
   python3 model/pairing.py restart_fade --rules new_sum2 --snr 7.9,23 --trials 30 --seed 2
   python3 model/pairing.py settle --rules new_sum2 --snr 7.9,23 --trials 30 --seed 2
   python3 model/pairing.py check --rules new_sum2

The trials are spread evenly over the skews -3 to +3. A search that did not
lock on the right offset would count as later than 0.5 ms. None occurred.

.. list-table:: Lock time after a restart, AGC settled
   :header-rows: 1

   * - rule
     - SNR
     - trials (seed)
     - wrong locks
     - median
     - 99%
     - 99.9%
     - longest
     - later than 0.5 ms
   * - new_sum2
     - 7.9 dB
     - 1,001 (1)
     - 0
     - 267.5 us
     - 327.4 us
     - 1,281 us
     - 1,281 us
     - 5 (0.5%)
   * - new_sum2
     - 7.9 dB
     - 10,003 (2)
     - 0
     - 267.5 us
     - 337.0 us
     - 1,244 us
     - 1,427 us
     - 64 (0.64%)
   * - new_sum2_g5
     - 7.9 dB
     - 1,001 (1)
     - 0
     - 267.5 us
     - 333.6 us
     - 1,257 us
     - 1,257 us
     - 5 (0.5%)
   * - new_sum2_g5
     - 7.9 dB
     - 10,003 (2)
     - 0
     - 267.5 us
     - 327.4 us
     - 1,244 us
     - 1,377 us
     - 47 (0.47%)
   * - new_sum2_draft
     - 7.9 dB
     - 1,001 (1)
     - 0
     - 267.5 us
     - 324.0 us
     - 1,274 us
     - 1,274 us
     - 5 (0.5%)
   * - new_sum2
     - 11 dB
     - 1,001 (1)
     - 0
     - 60.8 us
     - 294.6 us
     - 294.6 us
     - 294.6 us
     - 0
   * - new_sum2
     - 14 dB
     - 301 (1)
     - 0
     - 60.8 us
     - 60.8 us
     - 60.8 us
     - 60.8 us
     - 0
   * - new_sum2
     - 23 dB
     - 301 (1)
     - 0
     - 60.8 us
     - 60.8 us
     - 60.8 us
     - 60.8 us
     - 0

With 1,001 trials the 99.9th percentile is the longest trial.

- Guard. In the 1,000-trial run at 7.9 dB the guard of 1/4 cost nothing
  against 5/16: both locked 1,001 of 1,001, with the same median and five
  trials each later than 0.5 ms. So the guard is 1/4. In the 10,000-trial run
  1/4 had 64 late trials against 47. Each rule draws its own noise in the
  model, so this is not a paired comparison, and the difference is about 1.6
  standard deviations. It is not resolved by these runs.
- P5 stands. About 0.5 to 0.64% of restarts at 7.9 dB lock later than 0.5 ms,
  between 1.1 and 1.43 ms, because a failed level-1 pass sends the search to
  level 2. The fixes do not change this (the draft's rule gives 5 of 1,001
  too). The specification's "within 0.5 ms at 7.9 dB" must be restated as a
  share, or the rule changed.
- P8. At 11 dB, 27 of 1,001 restarts (2.7%) needed a level-1 pass (up to
  295 us). From 14 dB every trial locked in 60.8 us.

.. list-table:: Noise, carrier, fades and AGC settling
   :header-rows: 1

   * - run
     - trials
     - result
   * - noise alone (AGC at codes 40 and 41), 20 ms each
     - 203
     - no lock, lowest best ripple of any pass 0.547 against the guard of 0.25
   * - unmodulated carrier, 23 dB and 30 dB, 20 ms each
     - 21 each
     - no lock. The draft's rule locked in 2 of 21 (23 dB) and 3 of 21 (30 dB)
   * - fade after lock, 7.9 dB (seed 1 and 2)
     - 21 and 210
     - every trial held its offset through the fade and after it
   * - fade after lock, 23 dB (seed 1 and 2)
     - 21 and 210
     - every trial held
   * - restart in a fade, 7.9 dB (seed 1 and 2)
     - 21 and 210
     - no lock in the fade. After it 61 to 329 us (seed 1) and 51 us to
       1,278 us (seed 2, median 282, one trial above 0.5 ms)
   * - restart in a fade, 23 dB (seed 1 and 2)
     - 21 and 210
     - no lock in the fade. After it 58 to 272 us (seed 1) and 51 to 275 us
       (seed 2, median 78)
   * - AGC 12 codes low at the restart, 7.9 dB and 23 dB (seed 2)
     - 210 each
     - 74 to 334 us at 7.9 dB, 68 to 78 us at 23 dB, every lock right

The ripple check passed with the largest error at 0.399 of the allowance.

Not covered after the review:

- The gain-to-sample latency is still modelled as zero. The 64-pair guard
  holds only if the latency outside the chip is below 64 samples (0.8 us),
  which the specification must state.
- The guard comparison above is not paired. A run with common noise for the
  two guards was not made.
- With the guard at 1/4 the rule barely locks at 5 dB (13 of 14 trials in
  20 ms, median 6.2 ms, ``lock --rules new_sum2 --snr 5,6,6.5 --trials 2``)
  and not at 4 dB, where the right offset reads about 0.29 (review table).
  Two unit bench runs at 4 and 2 dB saw no lock in 3 and 6 ms. The draft's
  3/8 locked at 5 dB within 1.2 ms in the first record. No target asks for
  lock below 7.9 dB.
- P2 and P3 were declined and stay open: a lane clock fault can still give a
  silent lock one sample off, and a lock is never checked again.

Lock check
----------

Design review P3 was taken up for release 1.1. The rule ``new_sum2`` in
``model/pairing.py`` now checks its lock (``Rule.check``). Once locked it
issues pairs at the locked offset and measures the locked offset and its
neighbours inside -4 to +4 in turn, with the search's ranking, tests and
levels. Two qualified passes in a row on the same neighbour move the lock to
it by one sample. The run of a trial follows the lock only in the new
scenarios and the fades, so the lock runs stop at the lock as before.

The lock trials were run on the model before and after the change with the
same seeds. The reports are equal line for line, so the search did not change:

.. code-block:: none

   python3 model/pairing.py lock --rules new_sum2 --snr 7.9,23 --trials 20 --seed 2
   python3 model/pairing.py lock --rules new_sum2 --snr 7.9,23 --trials 43 --seed 1

At seed 1, 301 of 301 trials locked on the right offset at each SNR (7.9 dB:
median 270.9 us, 99% 327.4 us, longest 1,281 us, 3 later than 0.5 ms; 23 dB:
60.8 us in every trial).

The new scenarios lock first and change the input 100 us after the lock. A
move changes the board skew by one or two samples toward zero without a
restart (Q jumps by that many samples). ``hold`` keeps the input, ``quiet``
switches the signal off and leaves the noise, and ``fade`` is the scenario
above (10 dB below threshold for 5 ms). Each trial ran 5 ms after the change.
Every run used 6 processes and seed 1.

.. code-block:: none

   python3 model/pairing.py move1 --rules new_sum2 --snr 7.9,23 --trials 6
   python3 model/pairing.py move2 --rules new_sum2 --snr 7.9,23 --trials 6
   python3 model/pairing.py hold --rules new_sum2 --snr 7.9,23 --skews=-4,-3,-2,-1,0,1,2,3,4 --trials 6
   python3 model/pairing.py quiet --rules new_sum2 --snr 7.9,23 --trials 3
   python3 model/pairing.py fade --rules new_sum2 --snr 7.9,23 --trials 6
   python3 model/pairing.py restart_fade --rules new_sum2 --snr 7.9,23 --trials 3

.. list-table:: Lock check after a lock, seed 1
   :header-rows: 1

   * - scenario
     - SNR
     - trials
     - moves
     - moves away from the skew
     - new skew reached, min / median / max after the change
   * - skew moved by 1
     - 7.9 dB
     - 42
     - 42
     - 0
     - 42 of 42, 56 / 95 / 438 us
   * - skew moved by 1
     - 23 dB
     - 42
     - 42
     - 0
     - 42 of 42, 22 / 80 / 80 us
   * - skew moved by 2
     - 7.9 dB
     - 42
     - 84
     - 0
     - 42 of 42, 78 / 634 / 788 us
   * - skew moved by 2
     - 23 dB
     - 42
     - 84
     - 0
     - 42 of 42, 42 us in every trial
   * - hold, skews -4 to +4
     - 7.9 and 23 dB
     - 54 each
     - 0
     - 0
     - every lock held, at +-4 with two-offset passes
   * - signal off, noise alone
     - 7.9 and 23 dB
     - 21 each
     - 0
     - 0
     - every lock held
   * - fade
     - 7.9 and 23 dB
     - 42 each
     - 0
     - 0
     - every lock held through and after the fade
   * - restart in a fade
     - 7.9 and 23 dB
     - 21 each
     - 0
     - 0
     - no lock in the fade, every lock after it right (7.9 dB: 65 to
       329 us, 23 dB: 58 to 272 us from the fade's end)

A move of one sample at 23 dB mostly takes 80 us because the pass that
straddles the skew change reads mixed windows and does not qualify, so the
next passes use 1,024 pairs. A move of two samples at 7.9 dB is slower
because the first step starts from a neighbour one sample off, which reads
near the 1/4 bound, and needs level 1 or 2 windows to qualify.

Not covered by these runs:

- No trial moved the lock wrongly, but 276 trials of hold, fade and noise
  (5 ms each) bound a wrong move only coarsely. A longer hold run at 7.9 dB
  was not made.
- A skew that moves by three or more samples was not run. The check then
  starts from offsets two or more off, whose ripple is near or above 1/4.
- A skew that moves while a search is still running, and moves that take the
  right offset outside -4 to +4, were not run.

The unit of ``eco/rtl/tmrx_iq_align.v`` was then run against this rule on
the unit bench (``make pairing-bench`` and ``make pairing-bench-verilator``
with ``PAIRING_DIR=build/recheck/pairing_bench``). Eight scenarios were added
for the check (skew moved by one and by two samples at 7.9 and 23 dB, a move
onto -4, a lock held at +4, a fade and noise alone after the lock). All 27
scenarios matched the model in both simulators, checking passes, moves and
the issued offset included. The check failed, as it must, on a model with
margins one step too narrow (14 of 27 equal) and on a model that moves after
one qualified pass (19 of 27 equal, every move scenario failed).

.. list-table:: Unit bench, lock moves
   :header-rows: 1

   * - scenario
     - lock
     - moves (pair, window end)
   * - ``move1_23``, skew +2 to +1 at 250 us
     - +2 at pair 4,886
     - +1 at 21,978 (21,961)
   * - ``move2_23``, skew +2 to 0 at 250 us
     - +2 at pair 4,886
     - +1 at 26,594, 0 at 32,841
   * - ``move1_7.9``, skew -1 to 0 at 500 us
     - 0 at pair 21,438
     - +1 at 46,392 (the drain left I one sample behind)
   * - ``move2_7.9``, skew -2 to 0 at 500 us
     - -2 at pair 21,443
     - -1 at 46,408, 0 at 52,646
   * - ``edge_23``, skew -3 to -4 at 250 us
     - -3 at pair 4,891
     - -4 at 21,984
   * - ``edge_hold_23``, ``hold_fade_7.9``, ``hold_quiet_23``
     - right offset
     - none
