Bit synchronizer loop model
===========================

These runs set the bit synchronizer's targets of release 1.2 (specification,
*Clock tolerance*, *Fades* and *Resets* under *Bit synchronizer loop*) and
chose the rule for design review R21. They were made on
``model/bitsync.py`` at commit ``bd18dd3`` with 3 processes. No RTL and no
chip bench took part in them; the figures are the model's.

The model
---------

The loop is the unit's own arithmetic: the Farrow branches and products with
their widths and truncations, mu and the strobe index from the NCO, the held
centre and midpoint, the Gardner error, the training error with its 2,048
bound, the proportional and integral terms with their saturation and the
step limit. A step computed at a centre reaches the NCO in the sample of the
8th core cycle after the centre's strobe, which the sample cycles decide, so
bursts and gaps act as in the RTL. The unit bench compares the model with
the RTL output for output and cycle for cycle (below).

The input is the chain's post-detection signal: random bits through the
transmitter of ``model/pcmfm.py`` (taken at the ADC's instants, so a bit
rate offset is a real resampling), the threshold model's noise at the
threshold's sigma (85.4 LSB a component at gain code 32), the AGC closing
its loop every 256 pairs with the specification's steps, a 14-bit angle, the
discriminator and the default FIR with its rounding. A fade lowers the
signal to 10 dB below the threshold (-2.1 dB) with the noise unchanged. The
equalizer keeps its reset taps and passes the FIR output through in bursts
of 512 samples every 736 cycles, and the pairs are taken as of one instant.
Symbols are detected by the reference Viterbi with the reset levels.

A fade trial runs 1.5 ms at 7.9 dB (or the level given), the fade, then
2 ms. The detected bits are cut into frames of 256 as the chip does, and a
frame is exact when it matches the sent bits at an alignment within 8 bits of
its timing. The time to bits is from the signal's return to the last bit of
the second of two exact frames in a row that start after it, in sample time
at the unit's input. "Never" is not within the 2 ms. The timing of a fade
moves it by 0 to 40 us against the same noise, as the chip probes of R21
did.

Targets
-------

``python3 model/bitsync.py check`` (31 s): 20 fades of 5 ms to -2.1 dB, at
5 timings with seeds 1 and 2 and at +-1,000 ppm with seed 1, each to return
within 150 us, then 3 ms at 7.9 dB at 0 and +-1,000 ppm with a BER of at most
3e-4 and no slip.

::

    1.2: 20 fades, bits back over 150 us or never in 0, median 31.1 us, worst 42.7 us, integrator peak 16,384 of 16,384
    bit rate off by up to 1000 ppm at 7.9 dB, 3 ms, BER at most 0.0003, no slip
      -1000 ppm: 2 errors in 53760 bits (3.7e-05), 0 slips, integrator mean -560 ppm, at its limit 6.7% of centres: pass
         +0 ppm: 3 errors in 53760 bits (5.6e-05), 0 slips, integrator mean +9 ppm, at its limit 4.2% of centres: pass
      +1000 ppm: 10 errors in 53760 bits (1.9e-04), 0 slips, integrator mean +583 ppm, at its limit 6.6% of centres: pass
    bitsync model check (1.2): PASS

The same check on release 1.0's loop, ``--rule 1.0``, must fail and does
(exit 1): 8 of the 20 fades miss 150 us, 4 of them do not return within
2 ms and one takes 1.4 ms, and the integrator ends the fade at up to
1,029,155 of its 1,048,575.

::

    1.0: 20 fades, bits back over 150 us or never in 8, median 58.7 us, worst never, integrator peak 1,048,576 of 1,048,576
    bitsync model check (1.0): FAIL, 8 targets missed

Choice of rule
--------------

``python3 model/bitsync.py fade --rules 1.0,limit13,1.2,limit15,limit16,limit17,hold --seeds 1,2,3,4``
(5 ms to -2.1 dB from 7.9 dB, 0 ppm, 5 timings and 4 seeds, 20 fades a rule,
about 5 minutes). ``limit``\ *n* saturates the integrator at 2\ :sup:`n`,
``1.2`` at 2\ :sup:`14`. ``hold`` keeps release 1.0's limit and holds the
integrator for 64 symbols after 64 in which fewer than 40 training errors lay
within 2,048 (at 7.9 dB the fewest in a window was 48, at -2.1 dB the most
was 38).

.. list-table::
   :header-rows: 1

   * - rule
     - integrator limit
     - bits back, median
     - worst
     - over 150 us or never
   * - 1.0
     - 1,048,576 (12.5%)
     - 60.3 us
     - never (2), 1,098.6 us
     - 8 of 20
   * - limit13
     - 8,192 (977 ppm)
     - 32.4 us
     - 45.1 us
     - 0
   * - 1.2
     - 16,384 (1,953 ppm)
     - 31.5 us
     - 44.8 us
     - 0
   * - limit15
     - 32,768 (3,906 ppm)
     - 30.5 us
     - 47.3 us
     - 0
   * - limit16
     - 65,536 (7,812 ppm)
     - 31.5 us
     - 45.5 us
     - 0
   * - limit17
     - 131,072 (1.6%)
     - 33.5 us
     - 46.3 us
     - 0
   * - hold
     - 1,048,576, held without signal
     - 43.6 us
     - 371.1 us
     - 1 of 20

Release 1.0's fades that missed ended with the integrator at 492,294 to
945,707 in magnitude (5.9 to 11.3% of the bit rate). The two that never
returned ended at 940,829 and -840,692. Those that ended below 300,000 in
magnitude returned within 116 us. Any limit from 2\ :sup:`13` to
2\ :sup:`17` gave the bits back in the first or second frame. The hold held
the integrator at values that it had reached early in the fade, up to
720,536. We chose the limit of
2\ :sup:`14`: it needs no detector and no new state, it is the smallest
power of two above the tolerance of 1,000 ppm with room for the integrator's
noise, and 2\ :sup:`13` would sit below the tolerance.

Release 1.2's limit over fades
------------------------------

All with ``--rules 1.2``; the time to bits over every one of these 135 fades
was 25.7 to 44.8 us, median 31.4 us.

.. list-table::
   :header-rows: 1

   * - run
     - command options
     - fades
     - bits back
   * - timings and seeds of the rule table
     - ``--seeds 1,2,3,4``
     - 20
     - 26.0 to 44.8 us
   * - more noise seeds
     - ``--seeds 5,6,7,8,9,10,11,12``
     - 40
     - 26.4 to 38.9 us
   * - fades of 0.1, 1 and 5 ms, 3, 5 and 10 dB below the threshold
     - ``--depth 3,5,10 --fade-us 100,1000,5000``
     - 45
     - 26.4 to 38.3 us
   * - from 23 dB (release 1.0: 5 of 10 never)
     - ``--snr 23 --seeds 1,2``
     - 10
     - 26.2 to 36.0 us
   * - bit rate at -1,000 and +1,000 ppm
     - ``--ppm=-1000,1000 --seeds 1,2``
     - 20
     - 25.7 to 42.7 us

After a fade of 5 ms at -2.1 dB the integrator stood at one of its limits in
most trials, as expected of a random walk over about 100,000 symbols. With
the bit rate at +1,000 ppm and the integrator at -16,384 (-1,953 ppm) the
loop still returned within 27.1 us.

Clock tolerance
---------------

``python3 model/bitsync.py tolerance --rules 1.0,1.2 --ppm=-10000,-7000,-5000,-3000,-1000,0,1000,3000,5000,7000,10000 --seeds 1,2``
(3 ms at 7.9 dB each, counted from 300 us; about 210 frames a run). Errors
and slips are summed over both seeds; the integrator figures are seed 1's.

.. list-table::
   :header-rows: 1

   * - offset
     - 1.0: errors, slips
     - 1.2: errors, slips
     - 1.2 integrator mean, at its limit
   * - -10,000 ppm
     - 11, 0
     - 5,918, 160
     - -1,485 ppm, 43%
   * - -7,000 ppm
     - 21, 1
     - 38, 1
     - -1,671 ppm, 40%
   * - -5,000 ppm
     - 23, 1
     - 15, 0
     - -1,566 ppm, 32%
   * - -3,000 ppm
     - 13, 0
     - 13, 0
     - -1,266 ppm, 19%
   * - -1,000 ppm
     - 13, 0
     - 13, 0
     - -560 ppm, 7%
   * - 0
     - 11, 0
     - 11, 0
     - +9 ppm, 4%
   * - +1,000 ppm
     - 14, 0
     - 14, 0
     - +583 ppm, 7%
   * - +3,000 ppm
     - 10, 0
     - 10, 0
     - +1,282 ppm, 20%
   * - +5,000 ppm
     - 38, 1
     - 18, 0
     - +1,560 ppm, 32%
   * - +7,000 ppm
     - 65, 1
     - 62, 1
     - +1,670 ppm, 40%
   * - +10,000 ppm
     - 25, 1
     - 5,539, 157
     - +1,498 ppm, 42%

Within +-3,000 ppm both limits gave the same errors on the same noise. The
new limit tracks +-5,000 ppm without a slip and fails at +-10,000 ppm, where
the proportional term can no longer carry the rest. Release 1.0's integrator
read 1,180 to 1,340 ppm rms at every offset, the noise that the new limit
cuts. The tolerance of +-1,000 ppm therefore has a margin of five.

What the model leaves out
-------------------------

- The equalizer's adaptation. Its taps stay at their reset values, while in
  the chip they adapt through the fade on the training errors that pass the
  2,048 bound.
- The CORDIC's own error (the angle is exact, then rounded to 14 bits) and
  the chip's trellis, whose traceback depth is finite.
- The pairing unit, taken as locked on pairs of one instant.
- Only a single seed a point for the 23 dB runs and the depth sweep.
