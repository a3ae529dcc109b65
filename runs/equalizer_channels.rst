Equalizer: channel set and the release 1.3 design
=================================================

Release 1.3's equalizer has four taps two samples (half a bit) apart, with
the identity at tap 1, so its taps reach half a bit ahead of the centre and
one bit behind it. The training rule is release 1.2's. The step range is 7
to 10. These runs define the channel set on which the equalizer must do its
job, compare release 1.2's rule and four candidates with the bypass on it,
and set the design. All figures are from the model at commit ``c626f14``
(``model/channels.py``, ``model/equalizer.py`` rule ``1.3``), run with 10
processes. The RTL of the new design was not run.

The model
---------

``model/channels.py`` drives the receiver model of ``model/equalizer.py``
(AGC, CORDIC, discriminator, FIR, the equalizer in the RTL's arithmetic,
the bit synchronizer cycle by cycle and the trellis) with release 1.2's bit
synchronizer, whose integrator saturates at +-2\ :sup:`14`. The pairs come
from ``pcmfm_signal.hex`` through the channel, in the bench's pairing
search until the lock 62 us after reset, as ``wide_deviation.py`` drives
them. Every run starts from reset at ``EQ_CTRL`` = 0x0029 (shift 10,
adaptation on) and counts the wrong bits of the 256-bit frames that start
from 1.0 ms and end by 6.2 ms: 405 frames, 103,680 bits a point. A point
without a wrong bit bounds the bit error rate below 2.9 x 10\ :sup:`-5`
(95%). The training time is the end of the last wrong frame from 0.1 ms on,
at no noise.

Every channel acts on the complex baseband ahead of the CORDIC, on the
16,384-sample table as a period, so the table stays periodic. The result is
scaled to unit RMS power and rounded to the file's 8,192 amplitude.

.. list-table::
   :header-rows: 1

   * - channel
     - definition
     - values
   * - IF band limit
     - 4-pole Butterworth low pass, the analog prototype
       H(s) = prod(-p\ :sub:`k` / (s - p\ :sub:`k`)), s = j f / f\ :sub:`c`,
       p\ :sub:`k` = e\ :sup:`j pi (2k + 5) / 8`, k = 0 to 3, evaluated on
       the FFT grid of the table; -3 dB at f\ :sub:`c` on each
       side of the carrier, an IF bandwidth of 2 f\ :sub:`c`
     - f\ :sub:`c` = 12, 10, 9, 8.4, 7.8, 7.4, 7.0, 6.8, 6.6, 6.3 and 6.0 MHz
   * - two-ray echo
     - x(n) + a e\ :sup:`j phi` x(n - d), circular in the table
     - d = 2, 4, 6, 8 samples (half a bit to two bits), a = 0.3, 0.5, 0.7,
       0.8, phi = 0, 90, 180, 270 degrees
   * - echo, then the IF filter
     - the echo, then the band limit
     - (4, 0.5, 180, 8.4 MHz), (8, 0.5, 180, 8.4 MHz), (8, 0.3, 90,
       7.4 MHz), (2, 0.5, 0, 7.4 MHz)
   * - deviation error
     - every phase step of the signal times 1.3, h = 0.91
       (``tests/cases/wide_deviation.py``)
     - 1.3

Thermal noise enters ahead of the IF filter. Each run therefore draws a
complex white Gaussian record of 2\ :sup:`19` pairs (seed 1), filters it
with the same Butterworth response on its own FFT grid and adds it pair by
pair at the pair's index. On echo channels without a band limit the noise is
added after the echo and left white. The SNR is amplitude\ :sup:`2` / (2
sigma\ :sup:`2`) of the unfiltered noise at the ADC input, as the
specification's *Detector threshold* defines it, so the filter takes out the
noise outside its band and the band-limited points see less noise than the
SNR says. The points are no noise, 14 dB and 10.9 dB (3 dB above the
threshold of 7.9 dB). Every design sees the same noise on the same pairs, so
the comparison with the bypass is paired.

A design is counted worse than the bypass where its wrong bits exceed the
bypass's by more than 1.96 sqrt(a + b), the 95% bound of a difference of
two Poisson counts. Wrong bits come in bursts, so this bound is narrower than
the true one, and it marks more points worse, not fewer.

The candidates
--------------

.. list-table::
   :header-rows: 1

   * - name
     - taps
     - spacing (samples)
     - identity tap
     - training error
     - taps older than the centre by
   * - ``1.2`` (release 1.2)
     - 4
     - 1
     - 2
     - errors of 2,048 or more dropped
     - 1 sample
   * - ``1.3`` (``4:2:1``)
     - 4
     - 2
     - 1
     - as 1.2
     - 2 and 4 samples
   * - ``5:2:2``
     - 5
     - 2
     - 2
     - as 1.2
     - 2 and 4 samples
   * - ``5:2:2:3072:c``
     - 5
     - 2
     - 2
     - errors of 3,072 or more dropped, the rest saturated to 6 bits
     - 2 and 4 samples
   * - ``6:2:3:3072:c``
     - 6
     - 2
     - 3
     - as ``5:2:2:3072:c``
     - 2 and 4 samples

The candidates take release 1.2's step range (7 to 11) and leak, so at the
default shift of 10 only their taps and training error differ. Release 1.2's
four taps one sample apart cannot reach the symbol one bit away, and that
is where a band limit and most echoes put their interference.

How the candidates were found
-----------------------------

A first pass at no noise (``grid --snr none --us 3000``, 59,648 bits a
point) ran the whole set with ``4:2:2``, ``5:2:2``, ``6:2:2``, ``6:2:3``,
``5:4:2``, ``7:2:3``, ``4:4:1``, ``4:2:1`` and the gates below. What it
showed:

- Every design with a tap one bit behind the centre gave exact bits at
  7.0 MHz, where the bypass and release 1.2's rule do not. The converged
  taps add about 0.15 of the sample one bit older (for example -762,
  14,756, 364, 2,381 with ``1.3``).
- ``4:2:2`` (taps 2 samples ahead, one behind) and spacing 4 were weaker:
  ``4:2:2`` left 612 wrong bits at 7.0 MHz, ``4:4:1`` 8 at 6.8 MHz.
- A wider gate with saturated errors helps the band limit, since about half
  of the symbol centres of a band-limited channel lie 2,048 or more from
  their level even when the bits are exact. ``5:2:2:32768:c`` (no gate)
  gave exact bits down to 6.6 MHz and 5,831 wrong bits at 6.0 MHz against
  the bypass's 7,693, but it drifted to 3,516 wrong bits on echoes of 0.7
  and 0.8 six samples late at 90 degrees (bypass 392 and 2,191), and
  ``4096:c`` did the same. ``3072:c`` kept the echoes and lost the gain at
  6.6 MHz.
- A stronger leak (5 or 6) did not keep any design from its misses and cost
  gain (``grid --channels ... --designs 5:2:2:3072:c:5,5:2:2:3072:c:6``).
- With release 1.0's bit synchronizer, in a first scratch run that is not
  kept, the bypass left 21,355 wrong bits on the echo of 0.5 eight samples
  late at 180 degrees, against 14 with release 1.2's. Its integrator's
  wind-up, not the equalizer, caused most of those errors, so the kept runs
  use release 1.2's.

Results
-------

The tables come from one run:

.. code-block:: text

   python3 model/channels.py grid --designs bypass,1.2,1.3,5:2:2,5:2:2:3072:c,6:2:3:3072:c --save final.json

and ``python3 model/channels.py report --load final.json`` prints the same
rows. A bold count is worse than the bypass's beyond the bound. At no noise
a count of 0 gives the training time where it is later than 0.15 ms. Rows
where every design has no wrong bit are left out.

IF band limit. At 12, 10, 9 and 8.4 MHz every design is exact at every
SNR, and at 7.8 and 7.4 MHz at no noise.

.. csv-table::
   :header: "channel", "SNR", "bypass", "1.2", "1.3", "5:2:2", "5:2:2:3072:c", "6:2:3:3072:c"

   "band 7.8 MHz", "14 dB", "1", "1", "0", "0", "0", "0"
   "band 7.8 MHz", "10.9 dB", "24", "18", "0", "0", "0", "0"
   "band 7.4 MHz", "14 dB", "179", "218", "0", "0", "0", "0"
   "band 7.4 MHz", "10.9 dB", "537", "551", "7", "11", "0", "0"
   "band 7 MHz", "none", "2,114", "**2,606**", "0 (0.37 ms)", "0 (0.47 ms)", "0 (0.47 ms)", "0 (0.45 ms)"
   "band 7 MHz", "14 dB", "3,844", "3,877", "36", "72", "3", "13"
   "band 7 MHz", "10.9 dB", "4,932", "4,811", "381", "641", "150", "155"
   "band 6.8 MHz", "none", "7,302", "**7,764**", "0 (0.95 ms)", "0 (0.86 ms)", "0 (0.86 ms)", "4"
   "band 6.8 MHz", "14 dB", "8,922", "8,435", "701", "1,037", "991", "1,129"
   "band 6.8 MHz", "10.9 dB", "10,040", "9,619", "2,072", "3,061", "2,688", "2,886"
   "band 6.6 MHz", "none", "18,077", "**19,467**", "1,713", "2,780", "2,814", "3,885"
   "band 6.6 MHz", "14 dB", "17,289", "**17,887**", "4,631", "6,242", "6,275", "7,042"
   "band 6.6 MHz", "10.9 dB", "17,265", "**17,882**", "6,484", "8,668", "8,513", "9,350"
   "band 6.3 MHz", "none", "18,490", "18,137", "14,426", "15,506", "15,546", "16,192"
   "band 6.3 MHz", "14 dB", "20,836", "20,485", "14,480", "16,321", "16,381", "17,341"
   "band 6.3 MHz", "10.9 dB", "22,001", "21,784", "14,689", "17,059", "16,927", "17,795"
   "band 6 MHz", "none", "13,388", "13,382", "**23,049**", "**22,819**", "**22,816**", "**24,275**"
   "band 6 MHz", "14 dB", "13,559", "13,490", "**23,122**", "**23,292**", "**23,304**", "**24,150**"
   "band 6 MHz", "10.9 dB", "14,601", "14,419", "**22,747**", "**23,247**", "**23,199**", "**24,003**"

Echoes. Every design is exact at every SNR on the echoes of 0.3, and at
no noise on every echo two samples late.

.. csv-table::
   :header: "channel", "SNR", "bypass", "1.2", "1.3", "5:2:2", "5:2:2:3072:c", "6:2:3:3072:c"

   "echo 2 x 0.3 at 90", "10.9 dB", "4", "4", "4", "4", "4", "4"
   "echo 2 x 0.3 at 270", "10.9 dB", "2", "2", "2", "2", "2", "2"
   "echo 2 x 0.5 at 90", "14 dB", "2", "3", "3", "3", "3", "3"
   "echo 2 x 0.5 at 90", "10.9 dB", "90", "90", "88", "90", "88", "89"
   "echo 2 x 0.5 at 180", "10.9 dB", "7", "7", "7", "7", "7", "7"
   "echo 2 x 0.5 at 270", "14 dB", "2", "2", "2", "2", "2", "2"
   "echo 2 x 0.5 at 270", "10.9 dB", "145", "162", "163", "157", "154", "139"
   "echo 2 x 0.7 at 90", "14 dB", "56", "55", "58", "59", "57", "57"
   "echo 2 x 0.7 at 90", "10.9 dB", "1,331", "1,416", "**1,493**", "**1,581**", "**1,495**", "1,392"
   "echo 2 x 0.7 at 180", "14 dB", "25", "25", "25", "25", "25", "25"
   "echo 2 x 0.7 at 180", "10.9 dB", "500", "499", "499", "499", "499", "499"
   "echo 2 x 0.7 at 270", "14 dB", "41", "40", "42", "41", "40", "39"
   "echo 2 x 0.7 at 270", "10.9 dB", "1,001", "**1,167**", "**1,398**", "**1,428**", "**1,322**", "**1,182**"
   "echo 2 x 0.8 at 90", "14 dB", "157", "**294**", "**335**", "**364**", "**351**", "**324**"
   "echo 2 x 0.8 at 90", "10.9 dB", "2,194", "**2,684**", "**3,167**", "**3,423**", "**3,184**", "**2,873**"
   "echo 2 x 0.8 at 180", "14 dB", "592", "573", "573", "573", "573", "573"
   "echo 2 x 0.8 at 180", "10.9 dB", "3,210", "3,041", "3,038", "3,037", "3,037", "3,037"
   "echo 2 x 0.8 at 270", "14 dB", "141", "**178**", "**197**", "**232**", "**198**", "**200**"
   "echo 2 x 0.8 at 270", "10.9 dB", "1,936", "**2,322**", "**2,563**", "**2,954**", "**2,801**", "**2,661**"
   "echo 4 x 0.3 at 0", "10.9 dB", "3", "4", "5", "5", "5", "6"
   "echo 4 x 0.3 at 90", "10.9 dB", "5", "5", "5", "5", "5", "5"
   "echo 4 x 0.3 at 180", "10.9 dB", "3", "3", "3", "3", "3", "3"
   "echo 4 x 0.3 at 270", "10.9 dB", "6", "6", "6", "6", "6", "6"
   "echo 4 x 0.5 at 0", "14 dB", "0", "0", "0", "1", "0", "0"
   "echo 4 x 0.5 at 0", "10.9 dB", "46", "36", "51", "44", "17", "15"
   "echo 4 x 0.5 at 90", "14 dB", "17", "18", "18", "**44**", "29", "**40**"
   "echo 4 x 0.5 at 90", "10.9 dB", "400", "431", "428", "433", "438", "408"
   "echo 4 x 0.5 at 180", "14 dB", "4", "4", "4", "4", "4", "4"
   "echo 4 x 0.5 at 180", "10.9 dB", "265", "265", "265", "265", "265", "265"
   "echo 4 x 0.5 at 270", "14 dB", "17", "14", "15", "26", "20", "17"
   "echo 4 x 0.5 at 270", "10.9 dB", "411", "388", "396", "410", "404", "404"
   "echo 4 x 0.7 at 0", "14 dB", "304", "285", "**628**", "**636**", "**509**", "**489**"
   "echo 4 x 0.7 at 0", "10.9 dB", "2,098", "1,894", "**3,486**", "**3,159**", "826", "907"
   "echo 4 x 0.7 at 90", "none", "6,871", "5,604", "7,082", "5,970", "1,633", "1,838"
   "echo 4 x 0.7 at 90", "14 dB", "11,075", "9,780", "10,187", "8,306", "4,318", "4,670"
   "echo 4 x 0.7 at 90", "10.9 dB", "17,332", "16,677", "16,799", "16,090", "13,202", "13,338"
   "echo 4 x 0.7 at 180", "14 dB", "875", "874", "874", "874", "874", "874"
   "echo 4 x 0.7 at 180", "10.9 dB", "3,785", "3,784", "3,780", "3,780", "3,780", "3,780"
   "echo 4 x 0.7 at 270", "none", "7,569", "6,071", "7,265", "6,164", "1,518", "1,687"
   "echo 4 x 0.7 at 270", "14 dB", "11,312", "9,871", "10,279", "7,681", "4,405", "4,616"
   "echo 4 x 0.7 at 270", "10.9 dB", "16,482", "15,958", "16,320", "15,458", "14,145", "14,131"
   "echo 4 x 0.8 at 0", "14 dB", "2,342", "2,190", "**3,472**", "**3,353**", "**3,324**", "**3,261**"
   "echo 4 x 0.8 at 0", "10.9 dB", "6,369", "5,913", "**9,010**", "**8,115**", "**7,423**", "**7,287**"
   "echo 4 x 0.8 at 90", "none", "13,265", "12,647", "13,507", "11,612", "11,317", "10,218"
   "echo 4 x 0.8 at 90", "14 dB", "22,170", "21,806", "22,302", "20,011", "17,580", "17,396"
   "echo 4 x 0.8 at 90", "10.9 dB", "24,964", "25,096", "25,346", "25,387", "24,325", "24,127"
   "echo 4 x 0.8 at 180", "14 dB", "4,635", "4,630", "4,629", "4,629", "4,629", "4,629"
   "echo 4 x 0.8 at 180", "10.9 dB", "9,301", "9,251", "9,240", "9,240", "9,240", "9,240"
   "echo 4 x 0.8 at 270", "none", "15,074", "14,640", "15,045", "12,683", "12,658", "12,469"
   "echo 4 x 0.8 at 270", "14 dB", "22,287", "22,161", "**22,863**", "20,593", "18,646", "18,975"
   "echo 4 x 0.8 at 270", "10.9 dB", "24,030", "24,051", "24,400", "**24,468**", "**24,501**", "24,410"
   "echo 6 x 0.3 at 0", "10.9 dB", "6", "6", "6", "6", "6", "6"
   "echo 6 x 0.3 at 90", "10.9 dB", "4", "3", "4", "3", "3", "3"
   "echo 6 x 0.3 at 180", "10.9 dB", "7", "7", "7", "7", "7", "7"
   "echo 6 x 0.3 at 270", "10.9 dB", "5", "4", "4", "4", "4", "4"
   "echo 6 x 0.5 at 0", "14 dB", "12", "12", "14", "13", "13", "14"
   "echo 6 x 0.5 at 0", "10.9 dB", "338", "349", "**505**", "**466**", "**429**", "**442**"
   "echo 6 x 0.5 at 90", "none", "25", "0 (0.95 ms)", "0", "0", "0", "0"
   "echo 6 x 0.5 at 90", "14 dB", "37", "20", "19", "9", "34", "38"
   "echo 6 x 0.5 at 90", "10.9 dB", "341", "261", "282", "261", "**426**", "**418**"
   "echo 6 x 0.5 at 180", "14 dB", "8", "8", "8", "8", "8", "8"
   "echo 6 x 0.5 at 180", "10.9 dB", "400", "395", "394", "394", "394", "394"
   "echo 6 x 0.5 at 270", "14 dB", "28", "14", "15", "7", "33", "36"
   "echo 6 x 0.5 at 270", "10.9 dB", "294", "220", "218", "204", "**363**", "**353**"
   "echo 6 x 0.7 at 0", "14 dB", "1,722", "**2,038**", "**3,273**", "**2,458**", "**2,154**", "**2,157**"
   "echo 6 x 0.7 at 0", "10.9 dB", "10,171", "**12,560**", "**13,760**", "**12,318**", "**11,906**", "**11,873**"
   "echo 6 x 0.7 at 90", "none", "683", "492", "479", "369", "293", "225"
   "echo 6 x 0.7 at 90", "14 dB", "2,700", "2,333", "2,145", "1,861", "1,700", "1,757"
   "echo 6 x 0.7 at 90", "10.9 dB", "5,328", "4,978", "4,951", "4,467", "**5,724**", "**5,706**"
   "echo 6 x 0.7 at 180", "14 dB", "1,350", "1,328", "1,312", "1,311", "1,311", "1,311"
   "echo 6 x 0.7 at 180", "10.9 dB", "4,743", "4,781", "4,550", "4,549", "4,563", "4,565"
   "echo 6 x 0.7 at 270", "none", "986", "723", "670", "236", "181", "198"
   "echo 6 x 0.7 at 270", "14 dB", "2,811", "2,463", "2,230", "1,867", "1,693", "1,718"
   "echo 6 x 0.7 at 270", "10.9 dB", "5,322", "5,039", "4,898", "4,500", "**5,546**", "**5,542**"
   "echo 6 x 0.8 at 0", "none", "0", "0", "**102**", "1", "0 (0.93 ms)", "0"
   "echo 6 x 0.8 at 0", "14 dB", "13,390", "**16,300**", "**18,007**", "**15,818**", "**15,067**", "**15,438**"
   "echo 6 x 0.8 at 0", "10.9 dB", "24,266", "**26,388**", "**27,582**", "**26,913**", "**26,535**", "**26,291**"
   "echo 6 x 0.8 at 90", "none", "3,815", "3,253", "2,481", "1,906", "1,885", "1,895"
   "echo 6 x 0.8 at 90", "14 dB", "7,754", "7,549", "7,566", "7,032", "6,983", "6,994"
   "echo 6 x 0.8 at 90", "10.9 dB", "11,192", "11,074", "11,252", "10,679", "10,645", "10,522"
   "echo 6 x 0.8 at 180", "14 dB", "5,907", "5,835", "5,701", "5,695", "5,720", "5,718"
   "echo 6 x 0.8 at 180", "10.9 dB", "11,370", "10,929", "10,578", "10,563", "10,595", "10,594"
   "echo 6 x 0.8 at 270", "none", "3,694", "3,241", "2,805", "2,161", "1,926", "2,218"
   "echo 6 x 0.8 at 270", "14 dB", "7,974", "7,824", "7,831", "7,307", "7,266", "7,257"
   "echo 6 x 0.8 at 270", "10.9 dB", "11,243", "11,163", "11,208", "10,739", "10,703", "10,647"
   "echo 8 x 0.3 at 0", "10.9 dB", "5", "5", "5", "5", "5", "5"
   "echo 8 x 0.3 at 90", "10.9 dB", "1", "1", "1", "1", "1", "1"
   "echo 8 x 0.3 at 180", "10.9 dB", "11", "8", "5", "4", "5", "5"
   "echo 8 x 0.3 at 270", "10.9 dB", "6", "6", "5", "5", "5", "5"
   "echo 8 x 0.5 at 0", "14 dB", "7", "7", "7", "7", "7", "7"
   "echo 8 x 0.5 at 0", "10.9 dB", "238", "238", "237", "237", "237", "237"
   "echo 8 x 0.5 at 90", "14 dB", "17", "15", "5", "5", "4", "5"
   "echo 8 x 0.5 at 90", "10.9 dB", "325", "323", "251", "251", "248", "253"
   "echo 8 x 0.5 at 180", "none", "25", "**648**", "0 (0.77 ms)", "0 (0.36 ms)", "0", "0"
   "echo 8 x 0.5 at 180", "14 dB", "549", "210", "36", "39", "24", "15"
   "echo 8 x 0.5 at 180", "10.9 dB", "2,004", "1,544", "885", "877", "794", "761"
   "echo 8 x 0.5 at 270", "14 dB", "16", "18", "9", "7", "7", "7"
   "echo 8 x 0.5 at 270", "10.9 dB", "363", "349", "248", "241", "235", "248"
   "echo 8 x 0.7 at 0", "14 dB", "854", "853", "852", "852", "852", "852"
   "echo 8 x 0.7 at 0", "10.9 dB", "4,347", "3,815", "3,800", "3,788", "3,784", "3,787"
   "echo 8 x 0.7 at 90", "none", "506", "500", "0 (0.22 ms)", "0 (0.22 ms)", "0 (0.22 ms)", "0 (0.33 ms)"
   "echo 8 x 0.7 at 90", "14 dB", "2,590", "2,454", "1,620", "1,506", "1,246", "1,295"
   "echo 8 x 0.7 at 90", "10.9 dB", "6,111", "5,806", "4,941", "4,709", "4,411", "4,440"
   "echo 8 x 0.7 at 180", "none", "2,763", "560", "498", "227", "0 (0.56 ms)", "0 (0.56 ms)"
   "echo 8 x 0.7 at 180", "14 dB", "8,254", "7,115", "3,774", "3,787", "3,376", "3,108"
   "echo 8 x 0.7 at 180", "10.9 dB", "15,723", "15,414", "11,239", "11,391", "10,066", "9,955"
   "echo 8 x 0.7 at 270", "none", "581", "551", "0 (0.28 ms)", "0 (0.28 ms)", "0 (0.18 ms)", "0 (0.18 ms)"
   "echo 8 x 0.7 at 270", "14 dB", "2,710", "2,510", "1,791", "1,648", "1,290", "1,305"
   "echo 8 x 0.7 at 270", "10.9 dB", "6,253", "5,834", "4,997", "4,923", "4,284", "4,298"
   "echo 8 x 0.8 at 0", "14 dB", "4,762", "4,589", "4,579", "4,576", "4,577", "4,576"
   "echo 8 x 0.8 at 0", "10.9 dB", "10,734", "9,391", "9,363", "9,306", "9,215", "9,217"
   "echo 8 x 0.8 at 90", "none", "3,978", "3,867", "1,929", "1,606", "911", "574"
   "echo 8 x 0.8 at 90", "14 dB", "8,935", "8,397", "6,918", "6,718", "5,999", "6,011"
   "echo 8 x 0.8 at 90", "10.9 dB", "13,242", "12,688", "11,478", "11,224", "10,612", "10,644"
   "echo 8 x 0.8 at 180", "none", "6,531", "3,352", "3,832", "3,181", "229", "743"
   "echo 8 x 0.8 at 180", "14 dB", "18,019", "17,759", "13,920", "13,991", "11,848", "11,640"
   "echo 8 x 0.8 at 180", "10.9 dB", "24,270", "24,359", "21,992", "22,083", "19,571", "19,467"
   "echo 8 x 0.8 at 270", "none", "3,807", "3,726", "2,207", "1,899", "1,630", "1,088"
   "echo 8 x 0.8 at 270", "14 dB", "9,096", "8,542", "7,170", "6,915", "5,866", "5,885"
   "echo 8 x 0.8 at 270", "10.9 dB", "13,455", "12,895", "11,704", "11,526", "10,514", "10,536"

Echo ahead of the IF filter, and the deviation error.

.. csv-table::
   :header: "channel", "SNR", "bypass", "1.2", "1.3", "5:2:2", "5:2:2:3072:c", "6:2:3:3072:c"

   "echo 4 x 0.5 at 180, band 8.4 MHz", "10.9 dB", "66", "67", "65", "65", "65", "65"
   "echo 8 x 0.5 at 180, band 8.4 MHz", "none", "3,076", "1,598", "1", "0 (0.56 ms)", "0 (0.15 ms)", "0 (0.15 ms)"
   "echo 8 x 0.5 at 180, band 8.4 MHz", "14 dB", "4,610", "2,401", "516", "368", "495", "267"
   "echo 8 x 0.5 at 180, band 8.4 MHz", "10.9 dB", "5,747", "3,734", "1,894", "1,523", "1,962", "1,435"
   "echo 8 x 0.3 at 90, band 7.4 MHz", "none", "4,850", "4,060", "3,669", "1,221", "580", "1,403"
   "echo 8 x 0.3 at 90, band 7.4 MHz", "14 dB", "4,424", "4,293", "3,783", "1,432", "799", "2,077"
   "echo 8 x 0.3 at 90, band 7.4 MHz", "10.9 dB", "4,660", "4,350", "4,067", "1,768", "1,059", "2,126"
   "echo 2 x 0.5 at 0, band 7.4 MHz", "none", "910", "**1,232**", "0 (0.33 ms)", "0 (0.28 ms)", "0 (0.27 ms)", "0 (0.28 ms)"
   "echo 2 x 0.5 at 0, band 7.4 MHz", "14 dB", "2,737", "2,652", "17", "32", "25", "29"
   "echo 2 x 0.5 at 0, band 7.4 MHz", "10.9 dB", "3,872", "3,667", "306", "550", "323", "352"
   "deviation x 1.3", "10.9 dB", "1", "1", "1", "1", "1", "1"

Targets
-------

Never worse. No design meets it on the whole set, release 1.2's rule
included.

.. list-table::
   :header-rows: 1

   * - design
     - points worse than the bypass, of 240
     - where
   * - ``1.2``
     - 16
     - 7.0, 6.8 and 6.6 MHz at no noise, and 6.6 MHz with noise; echoes
       two samples late at 90 and 270 degrees with noise; echoes of 0.7
       and 0.8 six samples late at 0 degrees with noise; the echo of 0.5
       eight samples late at 180 degrees at no noise (648 against 25); the
       echo ahead of 7.4 MHz at no noise
   * - ``1.3``
     - 20
     - 6.0 MHz at every SNR; echoes of 0.7 and 0.8 two samples late at 90
       and 270 degrees with noise; echoes four and six samples late at 0
       degrees with noise; the echo of 0.8 six samples late at 0 degrees at
       no noise (102 against 0); the echo of 0.8 four samples late at 270
       degrees at 14 dB (22,863 against 22,287)
   * - ``5:2:2``
     - 20
     - 6.0 MHz at every SNR and 17 echo points, all with noise
   * - ``5:2:2:3072:c``
     - 22
     - 6.0 MHz at every SNR and 19 echo points, all with noise, among them
       echoes of 0.5 and 0.7 six samples late at 90 and 270 degrees at
       10.9 dB
   * - ``6:2:3:3072:c``
     - 21
     - 6.0 MHz at every SNR and 18 echo points, all with noise

Gain. On the channels where the bypass leaves wrong bits at no noise,
``1.3`` gives exact bits at no noise and at least ten times fewer wrong bits
than the bypass at 14 dB on these:

.. list-table::
   :header-rows: 1

   * - channel
     - exact from
     - 14 dB, bypass / ``1.3``
   * - band 7.0 MHz
     - 0.37 ms
     - 3,844 / 36
   * - band 6.8 MHz
     - 0.95 ms
     - 8,922 / 701
   * - echo of 0.5, 8 samples, 180 degrees
     - 0.77 ms
     - 549 / 36
   * - echo of 0.5, 2 samples, 0 degrees, ahead of 7.4 MHz
     - 0.33 ms
     - 2,737 / 17

The narrowest band limit that meets the target is 6.8 MHz. At 6.6 MHz
``1.3`` leaves 1,713 wrong bits against 18,077 at no noise. The strongest
echo that meets it is 0.5 at eight samples. At two samples the bypass is
exact on every echo at no noise, so the target does not apply there. At four
samples no echo meets it: the bits are not exact at 0.7 and 0.8 at 90 and
270 degrees. At six samples the echo of 0.5 at 90 degrees is exact but gives
19 against 37 at 14 dB. At eight samples the echoes of 0.7 at 90 and 270
degrees are exact but keep 1,620 and 1,791 against 2,590 and 2,710 at 14 dB,
since the white noise on an echo channel fills the echo's nulls. The echo
ahead of 8.4 MHz keeps one wrong bit at no noise and 516 against 4,610 at
14 dB, where ``5:2:2`` meets the target (368).

Release 1.2's behaviour. ``python3 model/equalizer.py check --rule 1.3``
ended ``54 passed, 0 failed``, and so did ``check --rule 1.3 --bitsync 1.2``
and ``check`` (release 1.2). The range in the first lines:

.. code-block:: text

   eigenvalues of the 4-tap correlation: 5.436e+07, 3.4e+07, 8.314e+06, 2.545e+05 (largest 0.56 of the trace, 9.693e+07)
   smallest shift with a bound below 1: 7
   converged taps at most 771 from the identity; largest shift at which the leak alone moves a tap that far: 10
   PASS shift 7: converged taps [-771, 16492, 474, 313], 0 from those at shift 7, reached within 128 after 35 blocks (at most 128), spread 26 over the last quarter of 1250
   PASS shift 10: converged taps [-740, 16492, 471, 324], 31 from those at shift 7, reached within 128 after 259 blocks (at most 1024), spread 7 over the last quarter of 3125

The trace is release 1.2's, since four taps see the same power wherever
they lie, so the low end stays 7 (bound 0.965, 1.93 at 6). The taps at the
held level lie at most 771 from the identity (1,163 in release 1.2), which
the leak alone reaches only up to shift 10, so the top falls from 11 to 10
and shifts 11 to 15 act as 10. ``wide_deviation.py``'s sequence with rule
``1.3`` gave 160 frames, none wrong, on taps -1,131, 13,799, -813 and 755.
Release 1.2's unit bench vectors (``vectors``) are byte for byte those of
the model before the change.

The choice
----------

``1.3`` is the smallest design that meets the gain target, and it costs no
tap: the line holds 27 samples instead of 24. The five- and six-tap
candidates, which cost about 1,200 and 2,400 cells more, did no better on the
band limits with noise (6.8 MHz at 14 dB: 701 wrong bits with ``1.3``,
1,037 with ``5:2:2``, 991 and 1,129 with the saturated errors) and missed the
never-worse target on about as many points. The saturated errors of 3,072
gave more at no noise on strong echoes eight samples late (0 against 498
wrong bits at 0.7 and 180 degrees) but kept little of it at 14 dB (3,376
against 3,774), and they would change the bit synchronizer, so ``1.3`` keeps
release 1.2's error.

Guard
-----

No guard was found that keeps the never-worse target, and none is in the
design. The misses are of two kinds:

- At 6.0 MHz the bypass leaves 13% of the bits wrong, the tentative
  decisions are as poor, and the taps converge on a set that agrees with
  those decisions and doubles the wrong bits. The converged taps hardly
  differ from those at 6.8 MHz, where they make the bits exact.
- On strong echoes with noise (0.7 and 0.8 two samples late at 90 and 270
  degrees, four and six samples late at 0 degrees) the bypass is exact at no
  noise, and the taps take a shape that removes interference the trellis
  already handles and passes more noise. Release 1.2's rule does the same
  on most of these points.

A tighter gate narrows the second kind but removes no miss and costs the
gain (``grid --channels band:6.0,band:6.8,band:7.0,echo:2:0.8:90,echo:6:0.7:0,echo:4:0.8:0
--designs bypass,1.3,4:2:1:1024,4:2:1:768``):

.. list-table::
   :header-rows: 1

   * - channel, SNR
     - bypass
     - ``1.3`` (gate 2,048)
     - gate 1,024
     - gate 768
   * - band 6.0 MHz, 14 dB
     - 13,559
     - **23,122**
     - **19,104**
     - **14,977**
   * - echo 0.8, 2 samples, 90 degrees, 14 dB
     - 157
     - **335**
     - **287**
     - **267**
   * - echo 0.8, 4 samples, 0 degrees, 10.9 dB
     - 6,369
     - **9,010**
     - **7,348**
     - **6,930**
   * - band 7.0 MHz, no noise
     - 2,114
     - 0 (0.37 ms)
     - 0 (0.74 ms)
     - 30
   * - band 6.8 MHz, 14 dB
     - 8,922
     - 701
     - 872
     - 2,465

A guard on the block's own error cannot see the first kind. In a scratch
run (not kept) with the candidate ``5:2:2:3072:c`` at 6.0 MHz after 1 ms,
the share of symbol centres 3,072 or more from their level was 0.510 with
the bypass and with the trained taps, and
the share of centres below 512 in size fell from 0.342 to 0.279 while the
wrong bits grew from 13% to 23%. At 7.0 MHz, where the taps make the bits
exact, the same shares were 0.510 and 0.493. On the echo of 0.8 two samples
late at 90 degrees and 14 dB the share beyond 3,072 was 0.017 with the
bypass and 0.021 trained, so a guard that compares the two could see the
second kind. It would need the bypass's count as well as the taps', for
example from a block filtered at the identity taps every few blocks, two
counters of centres beyond the gate, a comparison over some tens of such
blocks (the difference is about 0.5 centres a block) and a latch that puts
back the identity taps and holds them until the host writes ``EQ_CTRL``.
That guard was not modelled. Until one is, the host must set ``EQ_CTRL[1]``
on such a channel.

Mutants
-------

``python3 model/channels.py mutants --channels band:7.0,band:6.8,echo:8:0.5:180,echo:8:0.7:90,echo:8:0.7:270,echo_band:2:0.5:0:7.4 --us 3000 --processes 3``
applies each fault to a copy of the update with rule ``1.3``, at no noise
from reset, counting 59,648 bits from 1.0 ms. ``1.3`` itself is exact on
every channel listed.

.. list-table::
   :header-rows: 1

   * - channel
     - error sign inverted
     - error bit 4 at 1
     - last tap never updated
     - 512 added to the centre tap's sum
   * - band 7.0 MHz
     - 652
     - 0
     - 115
     - 0
   * - band 6.8 MHz
     - 3,181
     - 0
     - 2,062
     - 0
   * - echo 0.5, 8 samples, 180 degrees
     - 3,712
     - 0
     - 0
     - 0
   * - echo 0.7, 8 samples, 90 degrees
     - 5,033
     - 0
     - 11
     - 0
   * - echo 0.7, 8 samples, 270 degrees
     - 5,413
     - 0
     - 27
     - 0
   * - echo 0.5, 2 samples, 0 degrees, 7.4 MHz
     - 349
     - 0
     - 67
     - 0

The inverted sign and the frozen last tap give wrong bits where ``1.3``
gives exact ones, so the bench's new channel tables can catch them (the band
at 7.0 MHz catches both). Bit 4 stuck at 1 and the 512 added to the centre
tap's sum leave the bits exact on every channel tried. Bit 4 moves the taps
by up to 1,865 and the extra 512 by at most 15, so only a comparison of the taps
with the model, as the unit bench makes, shows them.

Chip bench inputs
-----------------

``python3 tests/cases/eq_channels.py`` writes three tables of 16,384 pairs
in the format of ``pcmfm_signal.hex``. It runs the model from reset at
0x0029 for 1.6 ms with rule ``1.3``, release 1.2's rule and the bypass, and
checks the window given.

.. list-table::
   :header-rows: 1

   * - file
     - channel
     - ``1.3`` exact from
     - window from reset
     - wrong bits in the window, 1.3 / 1.2 / bypass
   * - ``eq_band_7_0.hex``
     - band limit at 7.0 MHz
     - 0.37 ms
     - 0.6 to 1.5 ms
     - 0 / 382 / 363
   * - ``eq_echo_8.hex``
     - echo of 0.7, 8 samples, 90 degrees
     - 0.22 ms
     - 0.6 to 1.5 ms
     - 0 / 86 / 87
   * - ``eq_band_7_8.hex``
     - band limit at 7.8 MHz
     - 0.10 ms (first frame)
     - 0.3 to 1.5 ms
     - 0 / 0 / 0

The script stops with exit 1 unless ``1.3`` is exact and the other two are
not in the first two windows, and unless ``1.3`` has no more wrong bits than
the bypass in the third. With release 1.2's rule put in place of ``1.3`` it
stopped on the first two files, as it must. The model's lock and AGC timing
are assumed, so the chip's training may take longer than the model's.

The 7.8 MHz probe
-----------------

The specification's known limits say that a probe at 7.8 MHz (4 poles)
left wrong bits in every frame through 4 ms with adaptation on, while the
bypass was exact after 0.24 ms. With this channel set's filter at 7.8 MHz
the bypass, release 1.2's rule and ``1.3`` are all exact from the first
frame at no noise, and the bypass and release 1.2's rule leave 1 wrong bit
each at 14 dB. The probe's script was not kept, so its filter is not known.
Release 1.2's rule is worse than the bypass at no noise at 7.0, 6.8 and
6.6 MHz in these runs.

Random bits
-----------

Every figure above comes from ``pcmfm_signal.hex``, one table of 4,096 bits
repeated at exactly 4 samples a bit, so it covers that table's bit patterns
alone. These runs put random bits through four channels of the set: a fresh
balanced sequence of 131,072 bits for each bit seed, longer than a run, so
no bit repeats. The channel, the noise and the counting are as above, with
the noise seed equal to the bit seed. The frames are matched to the sent
bits at their best offset near the previous frame's and wherever one of
their 48-bit pieces occurs. Given the bits of another seed, the count gave
at least 94 wrong bits in every frame, and with three bits flipped it found
those three. The runs used the model at commit ``b51bcfe`` with 7 processes,
at 0 ppm and with the bits sent 122 ppm fast against the ADC, as in the
bench's signal:

.. code-block:: text

   python3 model/channels.py random --channels band:6.8,echo:8:0.5:180,band:7.0,echo_band:2:0.5:0:7.4 \
       --designs bypass,1.3 --snr none,14 --bit-seeds 1-81 --ppm 0 --processes 7
   python3 model/channels.py random --channels band:6.8,echo:8:0.5:180,band:7.0,echo_band:2:0.5:0:7.4 \
       --designs bypass,1.3 --snr none,14 --bit-seeds 1-81 --ppm 122 --processes 7

Wrong bits counted from 1 ms for 5.2 ms after a reset at 0x0029, 81 runs a
cell, at 0 ppm and 122 ppm:

.. list-table::
   :header-rows: 1

   * - channel
     - ``1.3`` at no noise: runs with wrong bits, most in a run
     - latest wrong frame starts at
     - 14 dB, all runs: bypass / ``1.3``
     - table runs above
   * - band 7.0 MHz
     - 0 and 0
     - none
     - 303,493 / 3,870 and 293,604 / 4,663
     - exact from 0.37 ms
   * - band 6.8 MHz
     - 80 and 68, 53 and 30
     - 6.17 ms and 6.15 ms
     - 703,632 / 54,816 and 706,783 / 53,702
     - exact from 0.95 ms
   * - echo of 0.5, 8 samples, 180 degrees
     - 11 and 23, 3 and 2
     - 1.72 ms and 1.94 ms
     - 36,690 / 3,345 and 42,119 / 3,876
     - exact from 0.77 ms
   * - echo of 0.5, 2 samples, 0 degrees, ahead of 7.4 MHz
     - 0 and 0
     - none
     - 219,018 / 2,240 and 221,386 / 1,909
     - exact from 0.33 ms

With random bits the gain target, counted by its own rule from 1 ms, is met
on the 7.0 MHz band limit and on the echo ahead of 7.4 MHz, with 63 to 116
times fewer wrong bits than the bypass at 14 dB. The echo of 0.5 two bits
late is exact from 2 ms after the reset, with 1 to 3 wrong bits before it in
up to 23 of 81 runs. At 6.8 MHz the wrong bits at no noise come 1 to 18 in
a frame, in one to ten frames a run spread over the whole run. The bypass
leaves about 7,200 a run there. The table runs were exact there from
0.95 ms, so the table's bit patterns do not show these errors. Channels other
than these four were not run with random bits.

The chip was probed once at 6.8 MHz, in a scratch copy that is not kept. A
second 4,096-bit table (``generate_cases.py``'s functions at seed 25) went
through the channel into the chip bench's ``eq_band`` run, with the counted
window stretched to 0.8 to 6.2 ms. The chip left 1 and 2 wrong bits in the
frames from 0.83 and 1.04 ms and was exact from there to 6.2 ms. The model on
the same table left 1 to 3 wrong bits in frames from 0.81 to 2.68 ms and 2
in the frame from 6.16 ms. The chip's two wrong frames are among the
model's, so the model finds the chip's weak patterns, but at 6.8 MHz it is
more pessimistic than the chip. The cause was not found. The model kept its
late wrong frames with the trellis's metric of | y - level | >> 2 in integers
instead of its floating-point one, and with the channel switched on 70 or
120 us after the reset, as the bench switches it on after the lock.

Not checked
-----------

- The RTL of the new geometry was not run. The unit bench can run against
  ``vectors --rule 1.3``.
- Only seed 1 was run for the noise, and the bound above treats wrong bits
  as independent.
- The chip bench runs the 4,096-bit tables only, so the random-bit figures
  are the model's. At 6.8 MHz the model is more pessimistic than the chip
  (the probe above), for a reason not found.
- The channels are static. A channel that changes while the taps train was
  not run.
- Only the default FIR, levels and ``EQ_CTRL`` were used on the channel set.
