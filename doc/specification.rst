Meadowlark-SYNC specification
==============================

Meadowlark-SYNC is the preamble synchronizer of the 802.11ay channel-aggregation
modem. It takes the samples of two aggregated 2.16 GHz channels with two receive
chains each, finds the symbol timing of up to two spatial streams in every
chain-channel, and estimates one carrier-frequency offset for both channels. The
block is hardened flat in ASAP7 with 16 two-clock register-file macros and runs
at 1.0 GHz in its core domain.

A chain-channel is called a lane. Lane ``c`` is chain ``c % 2`` of channel
``c / 2``, so lanes 0 and 1 belong to channel 0 and lanes 2 and 3 to channel 1.
Each lane delivers two samples per ``clk_smp`` cycle (1.76 GS/s), so the block
takes 7.04 GS/s without a stall.

Conventions
-----------

* A segment is 128 samples, the length of one Ga128 sequence. It lasts 64
  ``clk_smp`` cycles (72.7 ns).
* A lag is a sample position modulo 128. Lag 0 is the first sample after a
  restart, so lags have an arbitrary origin and a stream's correlation peak sits
  at the same lag in every segment.
* A lag pair ``m`` holds lags ``2m`` (even) and ``2m+1`` (odd). One sample beat
  of a lane is one lag pair.
* Lane time is a 16-bit sample count that wraps. Lane time 0 is the even sample
  of the first word that a lane takes after it starts, which always has lag pair
  0, so the even sample of lag pair ``m`` in segment ``n`` has lane time
  ``128n + 2m``. After a gap or a sample-domain reset that word is the 65th valid
  beat. Every lane starts on the same beat, because ``smp_tvalid`` and
  ``smp_rst_n`` are common to all lanes, so lane times agree between lanes.
* Numbers are two's complement unless they are called unsigned. ``>>>`` is an
  arithmetic shift right, which truncates toward minus infinity.
* ``W`` is the window per stream in lags, a parameter of the RTL (``WINDOW``).
  It is a multiple of 4 from 8 to 24. Each estimator lane has ``W / 4`` complex
  multipliers. The value used is given in the section on size.

The preamble
------------

The single-carrier preamble of the standard is used. Ga128 and Gb128 come from
the recursion

.. code-block:: text

   A0(n) = B0(n) = delta(n)
   Ak(n) = Wk * A(k-1)(n) + B(k-1)(n - Dk)
   Bk(n) = Wk * A(k-1)(n) - B(k-1)(n - Dk)
   D = (1, 8, 2, 4, 16, 32, 64),   W = (-1, -1, -1, -1, +1, -1, -1)

read backwards, as IEEE 802.11-2020 clause 20.10 defines them:
``Ga128(n) = A7(128 - n)`` and ``Gb128(n) = B7(128 - n)`` for ``n`` from 1 to
128. Ga128 therefore begins +1 +1 -1 -1 -1 -1 -1 -1 -1 +1 -1 +1. The two
sequences share their last 64 chips and are negated over the first 64. The
short training field (STF) is a run of
+Ga128 segments that ends with one -Ga128. The channel-estimation field (CEF)
follows and starts with -Gb128, -Ga128, +Gb128, -Ga128. Samples are pi/2-BPSK,
so sample ``n`` of the field is the sequence value times ``j^n``.

Each stream sends the same fields, with every 128-sample block rotated by the
stream's cyclic shift ``cs`` (lags, 0 to 127). Stream 0 normally has a shift of
0. With a rotation of ``cs``, a stream's correlation peaks ``cs`` lags after the
block boundary. At the end of the STF, the correlation of a stream whose shift
is not 0 straddles +Ga128 and -Ga128, because its rotated -Ga128 block starts at
the same boundary as every other stream's block.

Reference model
---------------

``model/sync_model.py`` (Python with NumPy) is bit-accurate to this
specification. It builds the preamble cases, with per-stream cyclic shifts,
multipath channels, noise, carrier offset and steps of the front end's gain,
runs the fixed-point algorithm below, and writes the sample files and expected
results under ``tests/cases/``. It also reports the loss of the rounding in
the delay macro and of the 10-bit multiplier operands against a floating-point
version, and sweeps the cyclic shift. Every figure that this specification
takes from the model was found at ``W = 8``.

Data flow
---------

Sample input
~~~~~~~~~~~~

``smp_tdata`` is registered at the north edge with ``smp_tvalid``. Lane ``c``
takes bits ``32c+31:32c``. The low 16 bits hold the earlier sample and the high
16 bits the later one. In each sample the low byte is I and the high byte is Q,
both signed 8-bit.

A cycle with ``smp_tvalid`` low is a gap. A gap restarts the search: the lag
count restarts at 0 with the next valid beat, and the correlator holds its
outputs invalid for the first 64 valid beats after the restart, so that no
word written before the gap is used.

Golay correlator (sample domain, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator removes the pi/2 rotation by multiplying sample ``n`` by
``(-j)^n``, where ``n`` counts from the restart. The result has 9-bit I and Q,
because -128 turns into +128. Any start phase of the rotation only turns every
correlation by the same multiple of 90 degrees, which the magnitudes and the
conjugate products ignore.

An efficient Golay correlator then gives the Ga128 and Gb128 correlations of both
samples of the beat. Its seven stages are the recursion itself, with the same
delays and weights and the delay on the b branch. Its impulse response is A7,
which is the matched filter of Ga128 because the standard sends A7 backwards.
With ``a0 = b0 = x`` (the derotated sample),

.. code-block:: text

   ak(n) = Wk * a(k-1)(n) + b(k-1)(n - Dk)
   bk(n) = Wk * a(k-1)(n) - b(k-1)(n - Dk)

and ``a7`` and ``b7`` equal the direct correlations
``sum over k of x(n - 128 + k) * Ga128(k)`` (``k`` from 1 to 128) and the same
with Gb128. Each stage
adds one bit, so ``a6`` and ``b6`` have 15-bit I and Q and the outputs 16-bit.
The delay of one sample crosses between the two samples of a beat, and the other
delays are ``D / 2`` beats of flip-flops, except the last. The RTL keeps each
branch with the sign that lets every stage form ``b(n - D) + a`` and
``b(n - D) - a`` without a negation. With these signs ``b6`` and ``a7`` are the
true values and ``b7`` is negated, which its magnitude ignores.

The last stage delays ``b6`` by 64 samples in the lane's 32x46 register file. It
is written in every valid beat and read 31 words behind the write, and the
registered read gives the 32nd beat, so read and write addresses never meet.
Each 46-bit word holds the two samples of the delayed branch, the earlier one in
bits 22:0. A sample is rounded to 23 bits as 12-bit I (bits 11:0) and 11-bit Q
(bits 22:12). I is rounded by ``(v + 4) >>> 3`` and Q by ``(v + 8) >>> 4``, and
both always fit, since ``|b6|`` is at most 8192. After the read, I is shifted
left by 3 and Q by 4 before the last stage adds it. The model gives the loss of
this rounding.

The outputs are the complex Ga128 correlation of each sample (16-bit I and Q),
and the magnitude of its Gb128 correlation.

The magnitude of a complex value with 16-bit parts is, with ``a = |I|`` and
``b = |Q|`` as 16-bit unsigned values,

.. code-block:: text

   mag(I, Q) = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)

which is an unsigned 16-bit value (at most 45056). The same function is used
for Ga and Gb.

The correlator output word of a beat carries the lag pair ``m`` of the beat
(counted in the sample domain), a restart flag on the first word after a
restart, a level-rise flag, the two Ga values and the two Gb magnitudes. From
the input pins to the correlator output takes 7 ``clk_smp`` cycles.

The level-rise flag tells the core that the input has become much stronger
within the last segment, which a new and stronger preamble or a step of the
front end's gain does. With ``v`` the sum of ``|I| + |Q|`` of the beat's two
samples (8-bit input values, so at most 512), two leaky means run from the
restart, both starting at 0:

.. code-block:: text

   fast = fast - (fast >> 4) + v
   slow = slow - (slow >> 6) + v

At the end of every beat with lag pair 63 (counted from the restart),
``held`` takes the value of ``slow``, and it is 0 until the first such beat.
The flag rises when ``fast * 8 >= held * 3`` (the fast mean at 1.5 times the
slow mean of the last segment end, as ``fast`` settles at 16 v and ``slow`` at
64 v) and falls when ``fast * 16 < held * 5`` (below 1.25 times). The flag of a
word is formed from the samples of its own beat and all beats before it, and
with ``held`` as it stood before that beat. The means start again at every gap
and reset, with the correlator, and the flag rises at a restart, when no lane
is armed. A step of the gain by ``g`` raises ``fast`` towards ``g`` times
``held`` within about 16 beats, so steps of 3.5 dB or more raise the flag. A
moving slow mean would follow the step and keep the ratio well below ``g``.
In 120 packets of one or two streams with and without multipath, at 0 to
30 dB, the fast mean stayed below 1.39 times the held one from the sixth
segment of each packet to 200 samples into its CEF. In 800 lane records each
at 0, 5, 10, 20 and 30 dB the flag rose there in 0, 0, 1, 2 and 3, all in the
CEF of two streams, where the level differs from the STF's, and every one of
those came after the packet's marker.

Dual-clock FIFO (one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each correlator word (105 bits, see the word format below) crosses into
``clk_core`` through an 8-word FIFO of flip-flops with Gray-coded pointers and
two-flop synchronizers. Each entry loads on a clock of its own, behind an
integrated clock gate that opens only in the cycle that writes it, so the 840
entry flip-flops of a lane need no enable multiplexer. The read side pops a
word in every cycle in which the FIFO is not empty. Writes come at most at 880 MHz and reads at 1.0 GHz, so the
FIFO never fills in operation. If it is full a word is dropped, and the write
side sets the restart and overflow flags of the next word it writes. The core
domain then sets the lane's ``OVERFLOW`` flag in ``STATUS``, and the lane restarts
at that word.

.. list-table:: FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - Ga I and Q of the even sample
   * - 47:32, 63:48
     - Ga I and Q of the odd sample
   * - 79:64
     - Gb magnitude of the even sample
   * - 95:80
     - Gb magnitude of the odd sample
   * - 101:96
     - lag pair ``m``
   * - 102
     - level rise
   * - 103
     - restart
   * - 104
     - overflow (a word was dropped before this one)

Segment accumulator (core domain, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator takes the magnitude of each Ga value and adds it into the
lane's leaky lag sum, which forgets old segments without a restart:

.. code-block:: text

   sum' = sum - (sum >> k) + mag(Ga)        (32-bit unsigned)

``k`` is ``LEAK.SHIFT`` (1 to 15). For a steady input the sum settles at
``mag * 2^k``, which stays below 2^31, so the sum never overflows. The first
visit of a lag after a restart writes ``sum' = mag(Ga)``, so stale sums are
never used. The sums sit in the lane's 64x64 register file, one word per lag pair
with the even lag's sum in bits 31:0. The read, the update and the write of a
word take three cycles, and the same word comes back only 64 beats later.

The accumulator counts segments from lane time 0. A segment ends with lag pair
63. The history of the lane becomes full at the end of segment 3, when four
whole segments have been written. No marker is accepted and no estimator pass starts
before that.

The history keeps the complex Ga correlations of the last four segments at all
128 lags in two 128x64 register files per lane. The even file holds even lags
and the odd file odd lags. Segment ``n`` goes to slot ``s = n mod 4``. The
address is ``{s[1], m}`` and the word holds slot ``2 * s[1]`` in bits 31:0 and
slot ``2 * s[1] + 1`` in bits 63:32, each as I in the low and Q in the high 16
bits. Every beat writes one half-word in each file, selected by the write mask.

Stream timing (core domain, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream timing works on the new lag sums as they are written.

*Coarse timing.* A one-cycle running maximum over the 128 lags of each segment
gives the coarse peak (its sum) and its lag. The two lags of a beat are compared
one stage earlier, so that only one compare and select remains in the loop. On
equal sums the lower lag wins. The total of the 128 sums of the segment is kept
as well (39-bit).

*Arming.* The arming test of a segment passes when all of these hold:

* the sequencer is in Search at the end of the segment, taken when the lane
  ends the segment, so a marker in the segment's last four beats may leave it
  in Search, and the history is full,
* the coarse peak is not 0,
* the coarse lag has stayed within one lag (modulo 128) of the previous
  segment's coarse lag for ``ARM.SEGMENTS`` segments in a row (the count
  starts after segment 0, stops at 15 and is cleared whenever the lane
  disarms). With ``TWO`` set, a coarse lag anywhere in the two windows that
  choose the stream labels (see the stream positions) also counts, because
  the peak can move between the main paths of two streams of nearly equal
  power, and these need not lie exactly ``d`` apart. A segment
  adds to the count only when it also meets the ratio and magnitude tests
  below, and a segment that fails either of them clears the count,
* ``coarse_peak * 1024 >= ARM.RATIO * total``, so the peak stands at least
  ``ARM.RATIO / 8`` times above the mean of the 128 sums. ``ARM.RATIO`` is an
  8-bit value in eighths,
* ``4 * mag >= 3 * mag_previous``, where ``mag`` is the Ga magnitude (not the
  sum) of the segment's own sample at ``P``, the previous segment's coarse lag,
  and ``mag_previous`` is the magnitude of the previous segment's sample at that
  same lag. The coarse running maximum carries the magnitude along with its
  sum, and the lane captures the magnitude at ``P`` together with the sums at
  ``P - d`` and ``P + d``. The first segment after a start has no previous
  segment and fails the test.

The magnitude test keeps a lane that restarts late in a preamble from arming
on the CEF's blocks and then taking a CEF or data sample for the marker. The
STF repeats Ga128 in every segment, so the magnitude at a stream's lag stays
about the same from one segment to the next. In the CEF, the window that ends
at a fixed lag holds parts of two blocks, and from one segment to the next it
moves between Ga128 and Gb128. For a stream with shift ``cs`` the Ga magnitude
at its lag takes the values ``2 cs / 128``, 1, 0, ``(128 - 2 cs) / 128``, 0, 1,
``2 cs / 128`` and ``(128 - 2 cs) / 128`` of the full peak in the eight CEF
segments (for ``cs`` up to 64). A segment that falls below three quarters of
the one before clears the stability count, and this happens every two or three
segments inside the CEF. The magnitude is taken at ``P`` and not at the new
coarse lag, because with two streams the coarse lag moves to whichever stream
has the larger magnitude in that segment, so the test could pass in every
segment there.

The model gave no packet with a wrong offset after a restart in any of these
runs: a gap at every eighth beat of the CEF of two streams of equal power at
15 dB (432 runs), and a sample-domain reset at every sixteenth beat from 320
beats before the CEF to its end, with one stream at any shift, 5 to 20 dB and
-40 to 40 ppm (2,240 runs with ``TWO`` 0, 2,240 with ``TWO`` 1, and 1,120 with
``TWO`` 0 and ``ARM.SEGMENTS`` 1).

The ratio product is formed over several cycles of the next segment, so every
decision takes effect one segment late. When the test of segment ``n`` passes in
a lane that is not armed, the lane arms at the end of segment ``n + 1``. Its
stream positions, windows and operand shift are those of segment ``n`` (``P`` is
the coarse lag of segment ``n - 1``, and the window maxima of the stream
positions are taken during segment ``n``), and its highest coarse peak starts at
the coarse peak of segment ``n``. The test of segment ``n + 1`` is then made for
an armed lane.

Arming is the block's packet detection. Idle noise gives a peak of at most
about 2.6 times the mean, so it never arms with the reset ratio of 4.

*Disarming.* An armed lane decides to disarm at the end of segment ``n`` when
its arming test has failed in ``max(1, ARM.SEGMENTS)`` segments in a row, when
the coarse peak of segment ``n`` has fallen below half of the highest coarse
peak since it armed (``2 * coarse_peak < highest``), or when its STF has faded.
The STF has faded when one of these holds:

* the Ga magnitude of segment ``n``'s own sample at the coarse lag is below a
  quarter of what the coarse peak gives for a settled sum
  (``mag * 2^(k + 2) < coarse_peak``),
* the Ga magnitude of that sample, or of segment ``n``'s own sample at ``P``,
  is below ``highest >> (k + 2)``, with ``highest`` the highest coarse peak
  since arming as it stood before segment ``n``,
* the coarse lag lies in neither stream's window.

The lane stays armed through segment
``n + 1``, with its windows and passes, and disarms at the end of that segment.
Its marker tests also go on through segment ``n + 1``, except after a faded STF,
which stops them from the end of segment ``n``. Its windows, fine timing and
stability count are then cleared, as at the end of hold-off and on a restart,
its kept passes as the pass selection below says, and the test of segment
``n + 1`` is made for a lane that is not armed. Its stability count starts again
with that test, so it can arm again at the end of segment
``n + 1 + max(1, ARM.SEGMENTS)`` at the earliest. A lane that armed on a preamble whose CEF never gave a
marker therefore returns to the search instead of waiting on a stale lag.

The fade test is what ends a lost STF in time. The leaky sums take several
segments to fall, and while they fall, the window peak latched at the old lag
and the previous segment's coarse peak fall with them, so the Gb response of a
new and stronger preamble at the stale lag can pass both marker tests. The
magnitude of one segment drops as soon as the STF ends. It is taken at ``P``
as well as at the coarse lag, because the coarse lag can move to a new
preamble, or to the stream whose STF ends later, in the very segment whose
sample at the old lag shows the end, and the threshold comes from the highest
peak, because the coarse peak falls with the sums. A new and stronger
preamble also takes the coarse lag out of the windows. A whole preamble can
reach a faded segment at its -Ga128 block for a shift near 64 and in its CEF.

*Level rise.* The segment tests above come too late for a new preamble that
starts less than a segment after a lost STF, because the new STF's Gb response
at the old lag comes at the first sample there after the lost STF. That
response can stand at half of the lost STF's peak or more, and the lost STF's
thresholds let it through. Such a preamble is stronger than the lost one, and
the input level shows that as soon as it starts. An armed lane therefore holds
its marker tests to the raised level from the first beat whose word carries
the level-rise flag (see the correlator), and also from any beat with a Ga
magnitude above ``(2 * highest) >> k`` at a lag outside both windows, with
``highest`` as it stood at the end of the segment before the last whole one.
A held test passes only when the four conditions of the end marker hold and
also

.. code-block:: text

   gb >= held

where ``held`` starts, on the first held beat, at the larger of
``ceil(5 * ((2 * highest) >> k) / 8)`` and the beat's largest Ga magnitude at a
lag outside both windows, and then takes the largest such magnitude of every
later beat, after that beat's tests. The first held beat makes no test. So
``gb`` must stand at 5/4 of the old peak magnitude at least, and above every
magnitude outside the windows since the hold began. The end response of a
stream whose gain rose stands at the stream's new height at its own lag, while
the other lags of the CEF show at most about half of it. The Gb response of a
new preamble at the old lag is a cross-correlation of the new STF, which stays
below the new STF's own Ga peak once that has shown outside the windows.

A step of the front end's gain raises the level in the same way, so the lane
also waits for the first sample at ``P`` after the hold began. When that
sample's Ga magnitude is at least three quarters of the magnitude at ``P`` one
segment earlier (``4 * mag >= 3 * mag_previous``, the test of arming), the
stream is still there and the rise was a gain step. The lane then takes its
usual tests again at the end of the segment of that sample, or at the end of
the next segment when ``P`` lies in lag pairs 61 to 63, so that the decision is
made before it is needed however the beats arrive. Otherwise its tests stay
held until the segment tests disarm it, and no second decision is made. A lane
that has found a gain step ignores the flag until it disarms, because the flag
can fall and rise again while the means settle at the new level, and the
second rise could come in the CEF, where the sample at ``P`` no longer shows
the stream. The test of the magnitude outside the windows stays. After a gain
step the operand shift follows the coarse peak up, as the estimator lane
states.

The tests are held and not stopped because of a step inside the closing
-Ga128 block. There the first sample at ``P`` after the rise can lie in the
CEF, or, when ``P`` is the lag of a stream whose shift is near 96 and the step
comes just before it, on the closing block's own sample at ``P``, whose window
straddles the change of sign. Neither keeps three quarters of the magnitude,
yet the CEF's end responses follow at once, and the held tests pass them.

In the model's study ``lost_stf_then_preamble`` (9 to 12 lost STF segments, 0
to 127 samples of noise, a preamble 3.3, 7.7 or 13.9 dB stronger at a random
shift, multipath, ``ARM.SEGMENTS`` 3 and 4, 200 runs each), the new preamble
got its own packet, marked at its CEF and within 1 ppm, in all 600 runs. Each
part of the rule is needed at 13.9 dB. Without the 5/4 floor 4 of the 200
runs lost the new preamble's packet, without the magnitudes outside the windows
in ``held`` 6, and without the hold that the magnitude outside the
windows starts 2.

Gain steps upward within the STF keep their packets. In the model's study
``gain_steps`` (two streams at amplitude 12 without multipath, 10 dB, within
20 ppm, the step at a random sample of one STF segment and lasting to the end,
eight packets each), steps of 6, 7.5, 9 and 12 dB in STF segments 8 to 16, the
closing -Ga128 block included, gave every packet marked at its CEF with every
lane used and the offset within 1 ppm. A lone stream without multipath at 15
to 30 dB, at every eighth shift (study ``clean_streams``, four packets each),
gave every packet with every lane used.

A step of the gain downward by 6 dB or more within the STF halves the coarse
peak against the highest since arming, so every lane disarms on the falling
peak, and with its sums still falling it does not arm again before the CEF.
In a probe of the model with both streams at 15 dB, steps of 6 and 9 dB in
STF segments 8 to 12 lost the packet in 21 of 24 runs and lanes in 2 more.
Bench case ``gain_step_down`` holds this behaviour.

After a disarm the sums of the lost preamble decay for several segments, and
they can still pass the arming test. A lane that has disarmed therefore arms
again only at the end of a segment whose coarse peak is at least the previous
segment's coarse peak, because the sums of a new preamble grow. The condition
is dropped when the lane arms, at the end of hold-off and on a restart.

*Stream positions.* A coarse peak belongs to the stronger stream, which can be
either. With two streams, ``d = STREAMS.SHIFT1 - STREAMS.SHIFT0`` (modulo 128),
which must not be 0 or 64, because then ``P + d`` and ``P - d`` are one lag.
During every segment the lane keeps two more one-cycle running maxima, where
``P`` is the previous segment's coarse lag. One covers the window that stream 1
would search with stream 0 at ``P`` (lags ``P + d - W / 4`` to
``P + d + 3W / 4 - 1``), and the other the window that stream 0 would search
with stream 1 at ``P`` (lags ``P - d - W / 4`` to ``P - d + 3W / 4 - 1``). When
the lane arms, stream 0 is placed at ``P`` and stream 1 at ``P + d`` if the
first maximum is at least the second. Otherwise stream 1 is placed at ``P`` and
stream 0 at ``P - d``. With one stream, stream 0 is placed at ``P``. The window
of the true placement holds the weaker stream's main path whenever that stream's
own window would, so the rule holds whichever stream is the stronger, also when
the two streams reach a chain with different delays. A lag counts for the
first maximum only when it lies on the same side of ``P + 64`` as ``P + d``,
and for the second only when it lies on the other side, so the two windows
share no lag when ``d`` lies within ``W / 2`` of 64. The labels are right when
the two main paths lie within ``W / 4`` of ``d`` apart, because either
placement's window then holds the other stream's main path. In the model's
study ``stream_paths`` (amplitude 30, noise of sigma 2 per part, 16 preambles
each), paths 0, 1 and 2 samples apart gave every lane used and each stream at
its own path in every preamble. Paths 3 samples apart lie beyond ``W / 4`` at
``W = 8``, and no preamble met that there.

Each stream's timing is its own only when neither window holds the other
stream's main path, so ``d`` must lie from ``3W / 4`` to ``128 - 3W / 4`` (6 to
122 at ``W = 8``). For a ``d`` near 64 the split at ``P + 64`` leaves each
label window the lags on its own side, so a path difference that brings the
other stream's main path to ``P + 64`` or past it fits the other placement.
With equal paths the model's study ``distance_labels`` swapped no lane at any
distance from 60 to 68 at ``W = 8`` or from 54 to 74 at ``W = 24``. With ``TWO`` set
and one stream absent, the rule compares two noise maxima and may give the
present stream the other stream's label. Timing and offset are still right, but
``TWO`` should be cleared when one stream is sent.

*Windows.* Stream ``s`` searches the window of ``W`` lags starting at
``w_s = pos_s - W / 4``, so a quarter of the window lies before the main path and
the rest covers the delay spread. Windows are fixed when the lane arms and stay
until it disarms or the search restarts. Only a window whose first lag comes
after arming is used.

*Fine timing.* In every segment a second running maximum over each window gives
the stream's timing (lag) and its window peak (sum). On equal sums the earlier
lag in window order wins. Timing is valid from the end of the first window after
arming.

*End marker.* While armed with valid fine timing and no faded STF, the Gb
magnitude of each enabled stream is tested at the sample whose lag is the
stream's timing, using the timing and window peak latched at the end of its last
whole window and the coarse peak of the last whole segment. Stream ``s`` passes
when all four hold:

.. code-block:: text

   (gb << k) * 256 >= MARKER.OWN    * window_peak_s
   4 * gb          >= 3 * mag
   (gb << k) * 256 >= MARKER.COARSE * coarse_peak
   (gb << k) * 8   >= 3 * highest

The first condition lets a weak stream mark the end on its own Gb. The third
keeps noise in an empty window, and the Ga-to-Gb cross-correlation of a strong
stream, from reaching the marker. The Gb response of the STF of a strong stream
reaches up to 0.27 of its peak, and noise in an empty window stands about 1.2
times the window's mean, so ``MARKER.COARSE`` is 0.5 at reset. A stream more than
6 dB below the strongest then never sets the marker itself, and the strong
stream sets it.

In the second condition ``mag`` is the Ga magnitude of the same sample. Inside
the STF the Ga response at a stream's own lag has its full height, while each
end response in the table below has a lower one. With two streams at an odd
distance and an offset near 40 ppm, the STF's Gb responses of both streams can
add at one stream's lag to pass the first and third conditions while the sums
still rise, and the model gave them 0.48 to 0.54 of the Ga magnitude there. The
end responses that set markers in the model had at least 0.87 of it.

In the fourth condition ``highest`` is the lane's highest coarse peak since it
armed, as it stood at the end of the segment before the last whole one, so
that it is ready together with the coarse threshold. This floor keeps the
thresholds from following the sums down after an STF whose CEF is missing. The
lane then stays armed in the data for up to four segments, until the disarm
rule takes effect, while both other thresholds fall by a quarter in every
segment. The floor is three eighths of the highest peak taken as a magnitude
(``3 * highest >> (k + 3)``), which stays below the end responses that set
markers. A floor of one half stops the 0.5 responses of a lone stream near
shift 96, which then marked as late as ``C + 351`` in the model. The floor
alone does not keep data from the marker once the window peak has fallen, so
the fade test must end the marker tests in the first segment whose sample at
the coarse lag or at ``P`` is data. In the model's study ``stf_then_data``
(720 STFs of two streams with the closing -Ga128, then data, with paths that
differ by lane), no packet was marked after ``C + 165`` and none had an offset
1 ppm or more off.

The lag sums settle within the STF only for a small ``k``. After six segments
they reach about 98% of ``mag * 2^k`` with ``LEAK.SHIFT`` 1 and about 82% with 2,
while with 4 they reach only 27 to 66% within the STF. An unsettled window peak
lowers both thresholds until the STF's own Gb response passes them, most often
with two streams at large offsets. A small ``k`` also lets the sums fall quickly
once the CEF starts, so the window peak latched in a CEF segment is lower, which
the late responses below need. ``LEAK.SHIFT`` is therefore 1 at reset.

Since Ga128 and Gb128 share their last 64 chips and are negated over the first
64, a stream with shift ``cs`` shows Gb responses at its own lag at three places
around the CEF start ``C``:

.. list-table::
   :header-rows: 1

   * - Lane time
     - Height
     - Ga height at the same sample
   * - ``C - 129 + cs``, end of the -Ga128 block
     - ``2 min(cs, 128 - cs) / 128``
     - ``|128 - 2 cs| / 128``
   * - ``C - 1 + cs``
     - 0 for ``cs`` below 64, ``(2 cs - 128) / 128`` from 64 on
     - 1 for ``cs`` below 64, ``(256 - 2 cs) / 128`` from 64 on
   * - ``C + 127 + cs``, end of the first -Gb128 block
     - 1 for ``cs`` up to 64, ``2 (128 - cs) / 128`` above
     - 0 for ``cs`` up to 64, ``(2 cs - 128) / 128`` above

The second condition of the marker test holds at the first response for
``cs`` from 28 to 100, at the second for ``cs`` of 92 or more and at the third
for ``cs`` up to 100, so every shift keeps a response that can mark.

The latency limit allows markers up to ``C + 165``, because the steps of the
latency table after the marker take 65 cycles. A lone stream with a shift near
96 has no response above 0.5 before that, and a shift from 39 to 63 must pass
its response at ``C - 129 + cs`` (0.61 or more), because its next one lies
beyond ``C + 165``. ``MARKER.OWN`` is 144 (0.56) at reset, between the two. With
it a lone stream marked between ``C - 95`` and ``C + 163`` at every shift in the
model's runs at 10 dB and 20 ppm, four packets per shift, and no lone-stream
marker came later than ``C + 163`` in further runs at 5 and 10 dB and at 0, 20
and 40 ppm of either sign. With ``MARKER.OWN`` at 150 a shift of 38 reached
``C + 165``, and with ``LEAK.SHIFT`` 2 as well, shifts of 91 to 95 passed none
of their responses within the limit. A lower fraction lets the STF's own response
through more often at large offsets.

The first marker by lane time sets the end marker, and on equal lane times the
lowest lane, then stream 0, wins. Its lane time ``t_m`` is that of the sample
that passed.

*Passes.* When the history write of the last lag of window ``s`` is done, the
lane starts an estimator pass for stream ``s``. The pass is tagged with the
lane time of that last lag. Kept passes are cleared on a restart and at the end
of hold-off, and when the lane disarms, once the disarm takes effect as the pass
selection below says. A pass of an earlier packet is therefore never taken.

Estimator lane (core domain, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass reads the four stored segments of every lag of the window, from oldest
``y0`` to newest ``y3``, and adds the six conjugate products

.. code-block:: text

   P1 += y1 * conj(y0) + y2 * conj(y1) + y3 * conj(y2)
   P2 += y2 * conj(y0) + y3 * conj(y1)
   P3 += y3 * conj(y0)

over the window. ``a * conj(b)`` is ``(ar*br + ai*bi) + j(ai*br - ar*bi)``.
For a window that runs past lag 127, the lags before the wrap were written one
segment earlier than those after it, and their newest slot is one less.

Operands are rounded to 10-bit I and Q first. At arming, the lane takes
``e = coarse_peak >> k``, an estimate of the peak Ga magnitude, and sets
``shift = max(0, msb(e) - 7)``, where ``msb`` is the index of the leading one
(0 for zero). Because the sums are not settled, ``e`` lies below the true peak,
and a shift of ``msb(e) - 8`` saturated operands of clean packets. An operand
is then ``sat10((x + round) >>> shift)`` with ``round = 2^(shift-1)`` for a
shift above 0, and ``sat10`` saturates to -511 to +511. Products are exact.

Once the lane has found a gain step (see the level rise), the shift follows the
level up. At the end of every segment the lane takes the shift of the previous
segment's coarse peak in the same way, and keeps it when it is larger. A new
preamble whose main path falls on a lost STF's lag is taken for a gain step of
the lost stream, and would otherwise keep the weak STF's scale and saturate.
A pass rounds all its operands with the shift in effect when its window's last
lag was written, so a pass that is queued or running when the shift changes
keeps its own. The pass sums ``P1``, ``P2`` and ``P3`` are 28-bit
complex values, which cannot overflow at ``W = 24``.

A pass of one stream takes 24 cycles at any ``W``, since each of the ``W / 4``
multipliers forms 24 products. The two streams' passes run one after the other,
so both are done within 48 cycles and some pipeline cycles of the later window's
last lag. The history write of the next segment reaches a window's first lag
about 73 cycles after the previous one, so every read of a pass comes before the
word is overwritten. An assertion checks that no history read and write of one
pass meet on a word.

Each lane keeps the last four completed passes of each stream with their tags.
A pass still running when the marker arrives is dropped, because its tag is
always too late. The four entries of a stream shift on a clock of their own,
behind an integrated clock gate that opens only in the cycles that write that
stream, so the 1,280 entry flip-flops of a lane need no enable multiplexer.

*Pass selection.* The last STF segment is -Ga128, and the correlation window of
a shifted stream straddles it, so no pass that contains it is used. On the
marker the sequencer computes the estimated start of the -Ga128 block

.. code-block:: text

   T = t_m - 256 - cs_m          (16-bit, modulo 2^16)

where ``cs_m`` is the cyclic shift of the stream that set the marker. For every
lane and stream, the newest kept pass whose tag is at most ``T`` (that is,
``(T - tag) mod 2^16 < 2^15``) is taken. A stream whose Gb peak shows one segment
early (a shift above 64) gives an earlier ``T``, so an older clean pass is taken,
which costs nothing. The taken pass is always among the four kept: its tag is at
most ``T``, which is at most ``t_m - 129``, and tags of one stream lie 128 apart,
so at most three completed passes lie between it and the marker.

Every lane's passes are fixed at the marker. A lane that is armed at the
marker's lane time ``t_m`` takes its pass at the select even when it disarms in
between, so a disarm at the end of the marker's segment, or while the marker
waits for its select, clears the lane's passes only after the select. A lane
that disarmed at the end of an earlier segment takes none. A restart clears
every lane's passes at once, armed or not, and a marker that the restart drops
leaves no disarm waiting.

A lane's sums ``L1``, ``L2``, ``L3`` are the sums of the taken passes of its streams (32-bit complex), and the lane counts as used when at
least one pass was taken.

Offset estimator (core domain, one)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane sums travel to the centre through one register per lane column. Lanes
0 and 1 are added for channel 0 and lanes 2 and 3 for channel 1 (34-bit
complex), because the channels sit on different carriers and turn by different
angles for the same offset in ppm. A channel is valid when one of its lanes was
used.

*Normalization.* For each channel sum ``(x, y)``, let ``p`` be the leading-one
index of ``max(|x|, |y|)``. The pair is shifted so that this bit lands on bit 18:
right by ``p - 18`` (arithmetic) or left by ``18 - p``.

*CORDIC.* One pipelined CORDIC of 14 stages takes the six angles in turn. Its
angle ``z`` carries two guard bits: it is an 18-bit value that wraps, in units of
pi/131072. If ``x < 0``, the vector is negated and ``z`` starts at -131072 (pi),
else at 0. Stage ``i`` (0 to 13) then does

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   A[i] = round(atan(2^-i) * 131072 / pi)

and the angle is ``(z + 2) >>> 2``, a 16-bit value that wraps, in units of
pi/32768. Without the guard bits the worst error was 0.021 degrees, and with
them it is 0.013 degrees.

*Unwrapping and fit.* Per channel, with angles ``t1``, ``t2``, ``t3`` at one, two
and three segments:

.. code-block:: text

   t2u = t2 + 65536 * ((2*t1 - t2 + 32768) >>> 16)
   t3u = t3 + 65536 * ((3*t1 - t3 + 32768) >>> 16)
   U   = t1 + 2*t2u + 3*t3u                          (21-bit)

``U / 14`` is the channel's least-squares turn per segment. With both channels
valid the offset is ``(WEIGHT_BOTH.W0 * U0 + WEIGHT_BOTH.W1 * U1) >>> 16``, and
with one valid channel ``c`` it is ``(WEIGHT_ONE.Wc * Uc) >>> 16``. The weights
are unsigned 16-bit values. The offset is
a 24-bit value in units of 2^-10 ppm, saturated, and positive when the received
carrier lies above the local one. The weights are
``Wc = round(2^26 * k_c * u / (14 * (k_0^2 + k_1^2)))`` for two channels and
``round(2^26 * u / (14 * k_c))`` for one, with ``k_c = 2 pi f_c T_seg 10^-6`` in
radians per ppm, ``T_seg = 72.727 ns`` and ``u = pi / 32768``. For channels at
60.48 and 62.64 GHz (the reset values) they are 8023 and 8309 for two channels
and 16629 and 16055 for one. The unwrapping holds up to about 110 ppm, but at
large offsets the marker test lets the STF's own Gb response through before the
CEF, which gives no packet or a wrong marker time. The model's study of markers
at large offsets gave these markers before ``C - 129 + cs`` of the marking
stream in 192 packets with multipath at 10 dB:

.. list-table::
   :header-rows: 1

   * - Offset
     - 30 ppm
     - 40 ppm
     - 50 ppm
     - 60 ppm
   * - One stream
     - 0
     - 0
     - 0
     - 0
   * - Two streams of equal power, shifts 0 and 96
     - 0
     - 0
     - 1
     - 16

Such a marker gives no packet when it comes before any pass is complete, and
otherwise a packet with an early marker time.

The block is specified for offsets up to 40 ppm, which two 20 ppm oscillators
can give.

Sequencer and result
~~~~~~~~~~~~~~~~~~~~

The sequencer has four phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - Stopped
     - ``CTRL.ENABLE`` is low, or the core domain has just left reset. While
       the synchronized ``ENABLE`` is low the lanes are held in restart and
       configuration may change. Once it is high the lanes start at the next
       restart word, and the sequencer moves to Search when their restart
       reaches it. Where no restart word comes, because the samples already
       flow, the sequencer raises ``run`` in a cycle in which lane 0 presents
       lag pair 32 and moves to Search.
   * - Search
     - Lanes that have not started do so at the next lag pair 0. Lanes
       accumulate, arm and run passes. The first marker of any lane moves to
       Report.
   * - Report
     - Lanes stop their passes and select, the offset is computed, and the
       packet is handed to the result stream. Then Hold-off. If no lane had a
       pass to take, no packet is made, but Hold-off follows all the same.
   * - Hold-off
     - ``HOLDOFF`` core cycles pass, so the rest of the packet cannot be taken
       for a preamble. Then every lane disarms and Search starts again.

A marker test at a lag in the first beats of a segment waits for that segment's
coarse threshold, which is formed from the coarse peak of the segment just
ended. The threshold is ready 3 to 11 cycles after the segment's last beat
leaves the accumulator, and 11 only when that beat holds the coarse peak. A test
at the first beat of the new segment then reaches the sequencer up to 10 cycles
later than it would with the threshold ready. A later marker by lane time from
another lane comes from the same or a later segment, and its own lane's
threshold is ready at the earliest 3 cycles after the segment end, so it can
lead the earlier marker by at most 8 cycles. The FIFOs of the four lanes can
deliver one beat one cycle apart, which makes 9. The sequencer takes markers for
10 cycles after the first one and keeps the earliest by lane time, with the
lowest lane, then stream 0, on equal lane times. A test of an earlier beat in
another lane is always made before ``freeze`` rises, 3 cycles after the first
marker passes.
``freeze`` rises with the first marker and stays high through Report and
Hold-off, so no pass starts in those cycles.

A restart of the lanes (a gap, a sample-domain reset, or ``ENABLE`` rising)
returns the sequencer to Search from any phase. A result not yet handed to the
result stream is then lost, but a packet already started is always finished.

The result stream holds its own copy of a packet and sends it as two beats. Only
a core-domain reset abandons a packet. A result that is ready while the previous
packet is still waiting for ``res_tready`` is dropped and counted in
``STATUS``. The packet format is in the interface description.

The status registers, but for ``RUNNING``, come from one 70-bit snapshot, which
the sequencer builds from its counters, flags and last-packet registers and
holds until the register side has copied it. The last-packet registers are
``last_offset``, ``last_offset_valid``, ``last_marker_time``,
``last_marker_lane`` and ``last_marker_stream``, all loaded in the cycle in
which a packet is handed to the result stream. The marker fields must have
registers of their own, because ``best_time``, ``best_lane`` and ``best_stream``
change with the next marker while the last packet's fields must stay. The
packet's ``SEQUENCE`` needs no register. It is the result count at hand-over,
and the count then steps, so the register side reads it as ``RESULTS`` less one.
``last_offset_valid`` is 1 from the first packet on, because every packet has a
used lane and so a valid offset, and it holds ``SEQUENCE`` at 0 before that
packet.

A core-domain reset clears the counters, flags and last-packet registers but
not the snapshot. The handshake runs on through the reset. During the reset
the request is set to the inverse of the synchronized acknowledge, which keeps
a pending request as it is and raises a new one otherwise, so the snapshot
never changes while the register side may copy it. Every snapshot taken after
the edge that clears the registers shows the cleared state. The register side
acknowledges the first request after its own reset without a copy, because at
power-up that request stands on a snapshot that was never loaded. An assertion
in ``u_seq`` checks that the snapshot does not change while a copy is pending.

.. list-table::
   :header-rows: 1

   * - Snapshot bits
     - Contents
   * - 1:0
     - phase
   * - 5:2
     - armed lanes
   * - 9:6
     - overflow flags
   * - 17:10
     - ``RESULTS``
   * - 25:18
     - ``DROPPED``
   * - 49:26
     - ``last_offset``
   * - 50
     - ``last_offset_valid``
   * - 66:51
     - ``last_marker_time``
   * - 68:67
     - ``last_marker_lane``
   * - 69
     - ``last_marker_stream``

``res_tready`` drives a single register at the port, because the 500 ps input
budget leaves no room for its fanout to the beat registers. The two beats of a
packet stand in two entries, and each cycle the handshake of the cycle before,
read from that register and from a registered copy of ``res_tvalid``, clears
the entry that was shown. The outputs are therefore a function of registers
only, and the stream still moves one beat every cycle. Seen from the ports the
stream behaves exactly as a single output register would, so the latency with
``res_tready`` high is unchanged.

Latency
-------

Latency is counted in ``clk_core`` cycles from the last STF sample at the input
pins to the second result beat, with ``res_tready`` high. The chain starts at
the latest marker sample that the model gave for a lone stream at any shift,
``C + 163``. With ``C`` even, that sample arrives 82 beats after the beat of the
last STF sample, which is 93.18 ns or 94 cycles. Every later step is taken at
its worst.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Marker sample at ``C + 163`` reaches the pins
     - 94
   * - Input register, correlator, Gb magnitude (7 ``clk_smp`` cycles)
     - 8
   * - FIFO crossing
     - 4
   * - Accumulator pipeline and marker test
     - 4
   * - Wait for the coarse threshold of a new segment
     - 10
   * - Marker arbitration
     - 10
   * - Pass selection and lane sums to the centre
     - 3
   * - Channel sums and normalization
     - 2
   * - CORDIC, 14 stages, six angles in turn
     - 19
   * - Unwrapping and fit
     - 3
   * - Two result beats
     - 2
   * - Total
     - 159

The total is 1 cycle within the limit of 160 cycles. The steps behind the
marker take 65 cycles, so a marker later than ``C + 165`` would break the
limit, and no pipeline stage can be added on this path.

Size
----

The block is built with ``W = 8`` (``WINDOW`` at the top), the value nearest
the estimate of 50,000 instances. The window sets the number of complex
multipliers in each estimator lane, and with it the lane's size. A quick
synthesis of one estimator lane gave these cell counts:

.. list-table::
   :header-rows: 1

   * - ``W``
     - 8
     - 12
     - 16
     - 20
     - 24
   * - Cells of one estimator lane
     - 9,550
     - 11,323
     - 12,848
     - 14,896
     - 16,113

A step of 4 in ``W`` thus costs about 1,600 cells per lane, or about 6,600 for
the four lanes. The first synthesis of the whole block gave about 116,000
instances at ``W = 16``. The block stays well above 50,000 instances at any
``W``, because the correlators' delay lines, the FIFOs and the kept passes need
about 32,000 flip-flops, where the estimate allowed 14,500.

The planned size is therefore corrected to the figures of the first full pass
at ``W = 8``. The block is neither padded nor cut toward the first estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances at ``W = 8``
   * - After synthesis
     - about 111,000
   * - After scan, clock tree, hold and repair
     - about 121,000

The outline is frozen with the RTL at the one that the 52% starting utilization
gives with the scan flops counted: a core of 424.4 by 105.8 um and a die of
428.5 by 110.1 um (47,182 um2).

The mends of release 1.3 add about 4,600 instances to the synthesis (115,416
against 110,816) and 881 flip-flops, 876 of which are in the four lanes'
stream timing. On the frozen outline that gave a starting utilization of
54.0%. The kept passes' entries were then moved onto gated clocks, which
removes the enable multiplexer of 5,120 flip-flops. Synthesis now gives
109,945 instances with 32,154 flip-flops, and the starting utilization is
52.7%. The mends of release 1.4 add 600 flip-flops, 150 in each lane's stream
timing, and the FIFO entries were moved onto gated clocks as well, which
removes the enable multiplexer of 3,328 flip-flops. Release 1.5 removes the
half-segment totals' limits and adds the level means, 116 flip-flops fewer in
all. Release 1.6 adds 112 flip-flops, the held limit, the operand shift of
the queued passes and their stream, and moves the 100 bits of each lane's
stream timing that load at a segment end onto a gated clock, which removes
their enable multiplexers. Synthesis now gives 108,887 instances with 32,750
flip-flops (21,188.0 um2 of cells), and the starting utilization is 52.9%.

Against ``W = 16``, the model's rms offset error with two streams of equal power
at 20 ppm stayed at 0.198 ppm at 5 dB (0.199 at ``W = 16``) and fell from 0.111
to 0.108 ppm at 10 dB. The SNR here is the power of one stream over the noise
power, per chain. The timing and the marker times of the shift sweep did not
change.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Registers
   * - ``clk_smp``
     - 1136.4 ps (880 MHz)
     - north, middle
     - input registers, correlators, FIFO write sides, 32x46 files
   * - ``clk_core``
     - 1000 ps
     - south, middle
     - FIFO read sides, accumulators, timing, estimator, sequencer, result
   * - ``pclk``
     - 10 ns
     - south, middle
     - APB registers and status copies
   * - ``scan_clk``
     - 10 ns
     - west
     - every register, in shift only

The four clocks are asynchronous to each other. Each fast clock passes a clock
controller at its root (``u_smp_clock``, ``u_core_clock``), which contains an
integrated clock gate and a clock multiplexer to ``scan_clk``. The gate's enable
is always a register of the controller:

* In functional mode it is ``scan_mode`` inverted after a two-flop synchronizer,
  so entering or leaving test mode closes or opens the gate on a whole cycle.
* In capture mode a fall of ``scan_en``, after a two-flop synchronizer, opens the
  gate for exactly two cycles, which gives two pulses at the functional rate.
* The multiplexer selects ``scan_clk`` when ``scan_mode`` and ``scan_en`` are both
  1. By the tester rules in the interface description it changes only while the
  gate is closed and ``scan_clk`` is low, so no short pulse is formed.

The controller's own registers have no reset. Its synchronizers settle within
two cycles of the running clock, and its pulse counter is cleared while
``scan_mode`` is low. ``pclk`` has only a clock multiplexer (``u_pclk_mux``) with
the same select.

Below the ``clk_core`` controller, each lane's pass store has two more
integrated clock gates, one for each stream's entries, and below the
``clk_smp`` controller each lane's FIFO has eight, one for each entry. Each
lane's stream timing has one more below the ``clk_core`` controller, for the
100 bits that load at a segment end. Their enable is the stream's pass write,
the entry's write or the segment end, and their test enable is ``scan_mode``
and ``scan_en`` together, the select of the clock multiplexers, so they are
open in shift. In capture they follow the function like any other enable. No
other clock gate stands below the controllers.

The first capture pulse comes on the third clock edge after the one that first
sees ``scan_en`` low. Call that edge 0. The synchronizer's second stage takes
the low value at edge 1, so the fall is detected from edge 1, the gate enable
register is set at edge 2 and the gate passes edges 3 and 4. A fall that
reaches the synchronizer just inside its setup time before edge 0 gives the
least delay to the first pulse, three cycles (3000 ps for ``clk_core`` and
3409.2 ps for ``clk_smp``). A fall just after an edge waits almost one cycle
more. A fall of ``scan_mode`` takes the same count, because its synchronized
value sets the gate enable register at edge 2 in the same way.

Static timing holds ``scan_en`` and ``scan_mode`` constant in every mode, so
their trees are checked apart, at SS with the case analysis set aside. A fall
must reach every pin of the tree within three cycles of the domain that the pin
serves, and a change of ``scan_mode`` must pass the reset bypass to every
register within the same time. A rise of ``scan_en`` has the tester's settling
time from the interface description before the first shift edge, and the
``pclk`` registers have the same time after either change. The clock
report launches each fall at the latest clock of the controller's
synchronizer, and counts the registers' clock arrival, setup and uncertainty.

Every other register has a synchronous reset from its domain's reset
synchronizer, because ASAP7's scan flop has no asynchronous reset. A reset
synchronizer is a two-flop synchronizer of the reset pin. While ``scan_mode`` is 1
it is bypassed, so the tester drives the resets. Each fast domain also
synchronizes the other fast domain's reset, and a FIFO side is cleared while
either reset is active.

Crossings:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``clk_smp``
     - ``clk_core``
     - FIFO write pointer (Gray), FIFO words
     - two-flop synchronizer, words qualified by the pointer
   * - ``clk_core``
     - ``clk_smp``
     - FIFO read pointer (Gray)
     - two-flop synchronizer
   * - ``clk_smp``, ``clk_core``
     - the other
     - reset
     - reset synchronizer
   * - ``pclk``
     - ``clk_core``
     - ``ENABLE``; configuration registers
     - two-flop synchronizer; configuration copies that load only while the
       synchronized ``ENABLE`` is 0
   * - ``clk_core``
     - ``pclk``
     - running flag; status snapshot with request toggle
     - two-flop synchronizer; snapshot qualified by the synchronized request
   * - ``pclk``
     - ``clk_core``
     - snapshot acknowledge toggle
     - two-flop synchronizer
   * - ports
     - each domain
     - ``scan_mode``, ``scan_en`` into the controllers, resets
     - two-flop synchronizer

In capture mode the two fast clocks and ``pclk`` pulse at unrelated phases, so
no crossing between them is captured. Every register that a path from another
clock that pulses in capture reaches is masked by the test program. The list is
taken from the crossing check, together with the registers that those registers
feed on the second pulse, and the integration notes say how it is made.

Floorplan and clock trees
-------------------------

The block is a 4:1 strip between the front-end interface on the north edge and
the demodulator on the south edge. The outline is sized at the starting
utilization of 52%, counted as cell and register-file area over the core, with
every flip-flop at the size of its scan twin. Synthesis gives 19,894 um2 of
cells with scan flops and the 16 files take 3,592 um2, so the core is
44,917 um2, which is 424.4 by 105.8 um at 4:1. With a margin of 2 um the die is
428.5 by 110.1 um (47,182 um2). That outline was frozen with the RTL, and the
flow sets it as a fixed die and core area, so a later change of cell area
moves the utilization and never the outline.

The core holds four lane columns of 100.6 um, lane 0 at the west end, and a
centre column of 22 um between lanes 1 and 2 for the offset estimator, the
sequencer, the result stream and the registers. In each column the data flows
from north to south:

* The 32x46 delay file stands in the middle of the column, one M4 track below
  the north edge, under the lane's sample pins.
* The sum file and the two history files stand flush with the south edge at the
  column's outer side, 4 um apart, so that their pins can reach M5.
* Every file turns its pin edge towards the centre column, and is moved by whole
  sites where an M5 track would cross the middle of its pins, because the
  router's via there reaches the file's supply rails.
* A keep-out of 2 um around each file holds no row, so no short row is left
  without a tap.

The sample pins stand on M5 on the north edge, each lane's 32 bits above its
column, with ``clk_smp`` in the middle. The results, ``clk_core`` and the APB
stand on M5 in the middle of the south edge, and the scan pins on M4 on the west
edge. Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6
straps at a pitch of 5.4 um, narrow M7 straps at a pitch of 16 um that join M6
to M8, and M8 and M9 straps that carry the supply pins on M9, so the block is
fed from above.

Each clock controller stands at its pin. The tree of each clock is built from
LVT buffers with its skew bounded to 50 ps, and its wires are priced at M5.
The pass store's gates are leaves of the ``clk_core`` tree and the FIFO's
gates leaves of the ``clk_smp`` tree, each with a tree of its own below it, and
scan stitching counts their registers as those of the tree above. The
register files come off the clock nets while the tree is built and are then
hung on the register tree, each through a buffer beside its clock pins, at the
lowest tap that gives a lead of 40 ps over its driving registers at the fast
corner, and never on the tree's root net. Where no tap below the root gives
that lead, the files' 50 ps input hold at FF rests on the data path and on the
hold cells that the repair adds, so the lead is reported and not held. The
clock report gives each file's lead at SS and FF and the hold cells between its
data inputs and their registers, and the sign-off hold check at SS and FF
covers every file input. The limits are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Taken over
   * - Skew within a domain
     - 80 ps
     - the registers behind each controller, at both corners
   * - Insertion delay, pin to flop through the controller
     - 350 ps at SS
     - the same registers, functional and capture modes
   * - Register file clock lead
     - reported, with the hold cells on the file's inputs
     - each file against the earliest register that drives its inputs
   * - Scan enable and scan mode trees
     - three cycles after a fall, the tester's settling time after a rise
     - every pin that each tree reaches, at SS

Units
-----

The RTL is in ``rtl/``, one module per file. Instance names are fixed, because
the floorplan and the constraints find objects by them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
     - Contents
   * - ``u_lane0`` .. ``u_lane3``
     - ``chain_lane``
     - both
     - input register, ``u_corr``, ``u_fifo``, ``u_accum``, ``u_timing``,
       ``u_estim``
   * - ``u_laneN/u_corr``
     - ``golay_correlator``
     - ``clk_smp``
     - delay file ``u_delay`` (``regfile_32x46``)
   * - ``u_laneN/u_fifo``
     - ``cdc_fifo``
     - both
     - 8 words of 105 bits
   * - ``u_laneN/u_accum``
     - ``segment_accumulator``
     - ``clk_core``
     - sum file ``u_sums`` (``regfile_64x64``), history files
       ``u_history_even`` and ``u_history_odd`` (``regfile_128x64``)
   * - ``u_laneN/u_timing``
     - ``stream_timing``
     - ``clk_core``
     - coarse and fine maxima, arming, marker, pass starts
   * - ``u_laneN/u_estim``
     - ``estimator_lane``
     - ``clk_core``
     - ``W / 4`` complex multipliers, pass sums, pass selection
   * - ``u_offset``
     - ``offset_estimator``
     - ``clk_core``
     - channel sums, CORDIC, unwrapping, fit
   * - ``u_seq``
     - ``sequencer``
     - ``clk_core``
     - phases, configuration copies, status snapshot
   * - ``u_result``
     - ``result_stream``
     - ``clk_core``
     - packet copy and AXI4-Stream output
   * - ``u_regs``
     - ``apb_regs``
     - ``pclk``
     - registers and status copy
   * - ``u_smp_clock``, ``u_core_clock``
     - ``clock_controller``
     - root
     - ``clock_gate``, ``clock_mux``, synchronizers
   * - ``u_pclk_mux``
     - ``clock_mux``
     - root
     - 
   * - ``u_smp_reset``, ``u_core_reset``, ``u_apb_reset``, ``u_smp_reset_core``, ``u_core_reset_smp``
     - ``reset_sync``
     - each
     - 

The register files are reached only through the wrappers ``regfile_32x46``,
``regfile_64x64`` and ``regfile_128x64``, each of which holds one kit macro named
``u_macro``. Synchronizers are ``sync_2ff`` and clock gates ``clock_gate``.

Register-file behaviour
~~~~~~~~~~~~~~~~~~~~~~~

The files have separate read and write ports with their own clock pins, and
both pins of a file take the same root clock. A write stores ``wdata`` into the
bits of word ``waddr`` whose ``wmask`` bit is 1 at the rising ``wclk`` edge when
``wen`` is 1. A read loads word ``raddr`` into the output register at the rising
``rclk`` edge when ``ren`` is 1, and the output holds when ``ren`` is 0. A read of
a word being written in the same cycle is never made. The kit's own simulation
models do not behave this way and are not used. The project's models are in
``models/``.

Inner interfaces
~~~~~~~~~~~~~~~~

Within a lane, the units meet at these points:

* The correlator output and the FIFO word share the format of the FIFO word
  table. ``u_fifo`` presents a word for one cycle with its valid flag, and
  ``u_accum`` always takes it.
* The sequencer gives the lanes ``ready``, the synchronized ``ENABLE``
  registered once, and ``run``, which is high outside Stopped. A lane with
  ``ready`` low is stopped and discards every word. With ``ready`` high a lane
  starts at every restart word. A lane that has not started, after a flush by
  either domain's reset, a FIFO overflow or a stop, also starts at the next
  word with lag pair 0 while ``run`` is high. A restart word reaches every lane
  on the same sample beat, so lanes that start at it agree in lane time. This
  covers the start after ``ENABLE`` rises before the samples flow, and a
  restart after a core-domain reset.
* Without a restart word, after a core-domain reset or an ``ENABLE`` rise in
  mid-stream, the sequencer raises ``run`` only in a cycle in which lane 0
  presents lag pair 32 (``lane0_valid`` and ``lane0_pair`` from the
  accumulator input of ``u_lane0``). The lanes then start at the first lag
  pair 0 after that cycle. The FIFOs deliver one beat at most one cycle apart,
  so every lane starts on the same sample beat and lane times agree.
* ``ready`` could rise between the cycles in which two lanes present the same
  restart word, and only some lanes would start. The sequencer therefore takes
  a restart in Stopped only when ``ready`` has been high for 7 cycles, which
  covers the 3 cycles from the FIFO word to the lane's restart flag and a lane
  skew of up to 4 cycles. A core-domain reset releases every lane in the same
  cycle, so its end counts as 7 cycles. An earlier restart stops the lanes for
  one cycle (``ready`` low), and they start after lag pair 32 as above.
* ``u_accum`` gives, for each beat, the two new sums, the two Ga magnitudes
  (``out_mag_even`` and ``out_mag_odd``) from which they were formed, the two Gb
  magnitudes, the level-rise flag of the word, the lag pair, the history slot
  and the lane time of the even sample. The history write of a beat has been made by the clock edge that
  ends the cycle in which its sums are given, so a read in the following cycle
  sees it.
* ``u_timing`` starts a pass with the stream, its tag, its window start, the
  slot of the segment that holds its last lag and the operand shift in effect
  at that lag. The estimator keeps the shift with the queued pass.
* ``u_estim`` drives the read ports of both history files. The read data is
  taken in the cycle after the address.
* The sequencer raises ``freeze`` on the marker and gives ``T`` with a one-cycle
  select pulse. Every lane then gives its three sums and its used flag exactly
  two cycles after the select pulse.
* The sequencer's ``marker_pending`` is high from the cycle in which Report
  starts to the select, and ``marker_segment`` carries the low two bits of the
  segment of ``best_time``. A lane holds its disarm while ``marker_pending`` is
  high, and otherwise for 7 cycles after its disarm pulse, long enough for a
  marker of the same beat in a lane one beat behind to start Report. The held
  disarm clears the passes at the select, or at the end of the wait when no
  marker is pending, which is also how a marker dropped by a restart releases
  it. A held lane whose disarm segment is the one before the marker's does
  not see the select, so it takes no pass and gives neither sums nor their
  flag. The marker's own lane always sees it, and its flag starts the offset
  estimator. Two bits order the two segments, because a marker that finds a
  disarm held lies within one segment of it. A restart clears the passes in
  the cycle of its beat.

Verification
------------

The self-checking testbench drives only the ports and judges them against the
interface description and against the reference model's cases, which
``model/make_cases.py`` writes into ``tests/cases/``. Every run ends in a pass
or a fail.

Result stream
~~~~~~~~~~~~~

The backpressure run sends the case ``packet_train`` (eight packets) twice. In
the first stretch ``res_tready`` toggles every cycle, and in the second it
follows a seeded pattern that is high in about half of the cycles and starts 2
to 17 low cycles in one cycle of 32. A beat log takes each beat at the edge
that sees ``res_tvalid`` and ``res_tready`` high and compares it, in order, with
the beats of the expected packets. It checks that ``res_tlast`` is high on every
second beat only, that an offered beat stays unchanged until it is taken, that
the second beat follows in the cycle after the first is taken, and that no beat
is offered again. The number of beats taken must be twice the number of
packets. Both stretches must have taken beats at their first edge and beats
that waited. A toggled beat waits at most one edge, and at least one seeded
beat waits longer.

Resets
~~~~~~

Each reset is applied alone, with samples flowing, and a transfer follows in
the first cycle after the domain leaves reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Run and case
     - State when the reset comes
     - First cycle after it
   * - ``smp_rst_n``
     - ``smp_reset``, ``reset_smp_mid``
     - Mid-preamble
     - Sample beat and APB read
   * - ``smp_rst_n``
     - ``backpressure``, ``drop_rule``
     - Second beat of a packet waiting on ``res_tready`` low
     - Sample beat
   * - ``core_rst_n``
     - ``core_reset``, ``reset_core_mid``
     - Mid-preamble
     - APB read
   * - ``core_rst_n``
     - ``core_reset``, ``single_stream``
     - Held from the start of the case and released while samples flow
     - APB read
   * - ``core_rst_n``
     - ``core_reset``, ``reset_core_waiting``
     - First beat, then second beat, waiting on ``res_tready`` low
     - ``res_tready`` high and APB read
   * - ``core_rst_n``
     - ``core_reset``, ``core_reset_gap``
     - Noise, 8 ns long and released 8, 11, 14 or 20 ns before a gap of 4
       cycles
     - APB read
   * - ``core_rst_n``
     - ``core_reset``, ``core_reset_smp_reset``
     - Noise, 8 ns long and released 12 ns before ``smp_rst_n`` falls
     - APB read
   * - ``core_rst_n``
     - ``core_reset``, ``single_stream``
     - Noise after the packet, 20 ns long, 80 times at phases 0.375 ns apart
     - Reads of ``STATUS``, ``LAST_OFFSET`` and ``LAST_MARKER``
   * - ``presetn``
     - ``registers``, ``single_stream``
     - Packet waiting on ``res_tready`` low
     - APB access
   * - ``presetn``
     - ``registers``, ``reset_apb_held``
     - Before a preamble, with both fast clocks held in test mode
     - APB read of ``LEAK``

A core-domain reset that ends shortly before a gap or a sample-domain reset
leaves the sequencer in Stopped when the lanes restart. The packet of the
preamble that follows must still give a ``MARKER_TIME`` that places the case's
true CEF start with lane time 0 at the 65th beat after the gap or after the end
of the sample-domain reset. The gap run checks the same rule with ``ENABLE``
written while ``smp_tvalid`` is low and the case ``enable_before_samples``
starting 200, 800, 1,500 or 2,200 ns later, where lane time 0 is its 65th beat.

After each of the 80 resets over the status handshake, ``STATUS``,
``LAST_OFFSET`` and ``LAST_MARKER`` must each read as the snapshot before the
reset or a later one, whole. The simulation has no delays, so a copy in
``pclk`` always takes the word whole, even at an edge just after the word
changed. ``make status-copy`` therefore watches the copy inside the block. It
resets the core domain for 20 ns at 400 phases, 0.075 ns apart, after a toggle
of the status request, with noise flowing. Every copy edge must come at least
1,000 ps, the bound of the crossing from ``clk_core`` to ``pclk``, after the
last change of the snapshot word, and at least a quarter of the resets must
fall while a copy is pending.

Mutants
~~~~~~~

The sign-off command draws its mutants from the text of each expression, so the
same ones return while the RTL stays unchanged, and a change to one expression
redraws only there. The whole run on commit ``7b143c0`` left the ten survivors
below. The draw on commit ``90e0c63`` holds the same ones but the last, whose
place went to a result-stream mutant that the bench catches. A survivor counts
as equivalent only where no input can show it at a port. With the bench of
commit ``dcf4cb0`` the draw catches 27 of 30 mutants over the design and 16 of
20 in control logic, and the release run on commit ``e51b78e`` gives the same.
With the bench of commit ``08eda3e`` it catches 28 of 30 over the design and 19
of 20 in control logic, and only the three survivors called equivalent below
remain. The ``tracking_restart`` survivor of the first draw is caught by
the release 1.2 bench on the release 1.2 RTL, but it survives the shape
condition of the marker test, as its row says.

The draw on the release 1.3 RTL (commit ``9e303da``) catches 28 of 30 mutants
over the design and 16 of 20 in control logic. Besides the two equivalent
survivors of the sum file and ``sum2_imag``, it leaves the last four rows below.
The first three were mirrored in the model, lane by lane, over the cases and
over variants of them, and each of the four now has a case that catches it.
Each was then applied by
hand to its lane in a copy of the RTL, where the run that holds its case fails
on it, while the RTL itself passes that run. The whole run of the layout with
the gated pass store (commit ``d941eec``), before the last two of these cases,
caught 28 of 30 and 18 of 20, with the two equivalent survivors and those of
``stream_timing.v:98`` and ``stream_timing.v:884`` left.

The draw on the release 1.4 RTL (``make signoff`` on commit ``da6dfc9``) caught
26 of 30 and 18 of 20. Besides the two equivalent survivors above, it left the
four rows that followed. One of them was caught by a new case, and the other
three were equivalent. The release run on commit ``65530e8`` caught 27 of 30 and
18 of 20, with the five equivalent survivors left. Release 1.5 removed the
logic of two of those rows, the wait for the half totals and ``half_end``.

The draw on the release 1.5 RTL (``make signoff`` on commit ``04f82df``) caught
27 of 30 and 15 of 20. It left the four equivalent survivors of the sum file,
``sum2_imag``, the multiplier carry and the ``HOLDOFF`` decode, and the four
last rows below, all in the level-rise logic. Each of these four now has a case
that fails on a copy of the RTL with the mutant in its lane and passes on the
RTL.

The draw on the release 1.6 RTL (``make signoff`` on commit ``bcd0c8a``)
caught 26 of 30 and 18 of 20. It left the four equivalent survivors of the sum
file, ``sum2_imag`` (now ``estimator_lane.v:473``), the multiplier carry and
the ``HOLDOFF`` decode, and the two rows that follow them below. The first is
caught by the case added for it, and the second is equivalent.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Outcome
   * - ``sequencer.v:104``
     - ``leak_shift_copy`` follows the register while running
     - Caught by ``registers`` (case ``reset_apb_held``). ``presetn`` comes
       while test mode holds both fast clocks, and ``ENABLE`` is set again
       before they run, so the core never sees ``ENABLE`` low and keeps
       ``LEAK.SHIFT`` at 3. The mutant takes the reset value 1, and the marker
       moves from ``C - 33`` to ``C + 127``.
   * - ``regfile_64x64.v:13``, lane 3
     - Sum file read enable stuck at 1
     - Equivalent. The read data is used only in the cycles after an accepted
       word, when the read enable is high anyway.
   * - ``stream_timing.v:681``, lane 3
     - ``coarse_peak[4]`` stuck at 0
     - Caught by ``channels`` (case ``ratio_margin``). Its ratio test lies
       within 16 of lane 3's coarse peak, so lane 3 does not arm and the
       packet loses its lane 3 timing.
   * - ``stream_timing.v:1029``, lane 2
     - ``peak_msb`` test of bit 3 inverted
     - Equivalent. ``peak_msb`` feeds only the operand shift and differs only
       for a coarse peak below 16, where both values give a shift of 0.
   * - ``stream_timing.v:928``, lane 1
     - ``sticky`` held at 0 while multiplying
     - Caught by ``channels`` (case ``ratio_remainder``). With ``ARM.RATIO``
       at 69 the ratio product of lane 1's segment 14 lies 150 above 1024 times
       its coarse peak, so only the remainder below the product's low byte
       fails the test. The true lane then fails four segments in a row and
       disarms before the marker, while the mutant passes segment 14, stays
       armed and adds lane 1 to the packet.
   * - ``stream_timing.v:832``, lane 1
     - ``closing`` set in every cycle
     - Caught by ``channels`` (case ``marker_lanes``, lane 1 sets the marker)
       and by ``shifts`` (case ``leak_four``).
   * - ``estimator_lane.v:459``, lane 2
     - ``sum2_imag`` accumulates in every cycle
     - Equivalent. A pass clears the sum at its first product, accumulates in
       every cycle up to its last, and is stored before a later cycle can
       change it.
   * - ``stream_timing.v:651``, lane 2
     - ``higher_parts`` taken in every cycle but the segment end
     - Caught by ``gap`` (case ``lost_cef``). A preamble whose CEF is lost has
       its coarse peak at lag 126, which the mutant leaves out of the
       comparison, so lane 2 keeps a lower highest peak and disarms one
       segment late. A second preamble, 6 dB stronger at the same lag, starts
       in that segment, and lane 2 takes its first block for a marker while
       its passes are cleared. No packet is made, and the hold-off that
       follows loses the second preamble.
   * - ``pass_store.v:49``, lane 3
     - ``write_stream`` stuck at 0 at entry 7, so the oldest stream 1 entry is
       never written
     - Caught by ``shifts`` (case ``two_streams_120_6``). Stream 0 at shift 120
       marks at ``C + 119``, so ``T`` is ``C - 257``. Stream 1 at shift 6 has
       three passes that end between ``T`` and the marker, and every lane
       takes its oldest kept pass, of ``C - 374``. The mutant lane 3 takes no
       stream 1 pass.
   * - ``stream_timing.v:775``, lane 3
     - ``tracking_restart`` inverted
     - Survives. On the release 1.2 RTL it was caught in ``channels`` (cases
       ``stale_threshold`` and ``stale_threshold_margin``). The threshold
       multiply then restarts in almost every cycle and takes a step only after
       a beat that raised the running maximum. Where the last two beats of a
       segment both raise it in consecutive cycles and ``MARKER.COARSE`` has a
       bit set in its low pair, the first step uses the smaller maximum, so
       lane 3's threshold comes out a little low. On the release 1.2 RTL a
       lane 3 marker test then passes on an STF response just below its
       threshold, and the marker, its lane and the offset move. The release 1.0 and
       1.1 benches lack both cases, and the mutant passes every run of them.
       With the shape condition of the marker test, the STF response at 2046
       and the -Ga128 response of ``stale_threshold_margin`` both fail the
       test in every lane, and the mutant, simulated in lane 3, passes all
       twelve runs. It survives, and no case that catches it is known.
   * - ``stream_timing.v:98``, lane 0
     - Bit 6 of ``first & third`` inverted in the magnitude test
     - Caught by ``channels`` (case ``magnitude_margin``). The sum of the
       test moves by 128, so the outcome changes only where four times the
       magnitude at ``P`` lies within 128 of three times the previous one.
       Inside a steady STF the two magnitudes are about equal, and the mirror
       in the model changed no packet of the other cases, of 399 seeds each
       of ``single_stream``, ``two_streams_0_96`` and ``ratio_margin``, or of
       224 restarts inside the CEF. In ``magnitude_margin`` the gain of a lone
       stream without multipath steps down by 3 dB three segments into its
       STF, and lane 0's test of that segment lies 68 below its threshold
       (4 * 3943 against 3 * 5280). The design clears lane 0's stability
       count there and passes its arming test in segment 11, while the
       mutant passes it in segment 8. The coarse peaks of these segments, 7929 and
       8358, lie either side of 8192, so the operand shift is 4 in the RTL and
       5 in the mutant. ``OFFSET`` moves from 20443 to 20448, as the mirror
       in the model predicts.
   * - ``stream_timing.v:763``, lane 2
     - ``fading`` stuck at 0
     - Caught by ``gap`` (case ``lost_stf_channel1``). Channel 0 is 20 dB down,
       so the lost STFs arm lanes 2 and 3 only. Without the fade test lane 2
       goes on testing its marker after the lost STF ends and marks at line
       1260 with its passes of that STF, at -15.7 ppm, in place of the new
       preamble's packet.
   * - ``stream_timing.v:739``, lane 2
     - ``higher_parts`` taken in every cycle but the segment end
     - Caught by ``gap`` (case ``lost_cef_channel1``). On this RTL the mirror
       in the model changes nothing in ``lost_cef``, which no longer catches
       it. With channel 0 20 dB down, lane 2's coarse peak lies on the last
       beat of its segment, which the mutant leaves out of its highest peak.
       Lane 2 then stays armed under the second preamble and marks at line
       1727 at 111.6 ppm, where the design makes no packet.
   * - ``stream_timing.v:884``, lane 2
     - ``tracking_busy`` ignored in ``close_now``
     - Caught by ``channels`` (case ``busy_threshold``). Where the running
       maximum last rose in one of the last seven beats but the final one,
       the mutant takes the coarse threshold from the multiply still under way
       and keeps it through the next segment. In the case, stream 0's coarse
       peak lies at lag 122, so every segment ends before the multiply's
       fourth step, the only one that adds with ``MARKER.COARSE`` at 128. The
       mutant lane then takes a coarse threshold of 0, and only the floor is
       left. Stream 1, 7.5 dB down at shift 64, has a full-height response at
       ``C - 65`` that passes its own and shape tests. In the model,
       ``gb << k`` there is 2,652 in lane 2, above the floor of 2,415 and
       below the coarse threshold of 2,933. The mutant lane 2 marks there with
       stream 1, in place of lane 0's marker with stream 0 at ``C + 135``, and
       the offset moves from 19.96 to 20.07 ppm. The mutant in lane 0 alone
       fails the same way. The model does not follow the multiply step by
       step, so the mutant was not mirrored there.
   * - ``apb_regs.v:135``
     - Bit 10 of the address ignored where the decode of ``HOLDOFF`` sets
       ``address_configuration``
     - Equivalent. ``address_configuration`` refuses a write only at a listed
       address, and the one address that the mutant adds, ``0x41C``, is not
       listed and so is refused anyway. The ``registers`` run reads every listed
       address with one of the address bits 6 to 11 set, which catches the same
       change made to the whole decode of ``HOLDOFF``.
   * - ``complex_multiplier.v:67``, lane 0
     - Bit 3 of ``first & third`` stuck at 0 in the carry of ``imag_level3``
     - Equivalent. In that compressor ``third`` is ``imag_row[10]``, whose bits
       7 to 0 are constant 0, so the bit is 0 whatever the operands.
   * - ``stream_timing.v:193``, lane 0
     - ``in_mag_even > level_limit`` stuck at 0, so the magnitude outside the
       windows is not tested at even lags
     - Caught by ``gap`` (case ``stale_lag_outside_even``). Lane 0's first
       sample at the old lag after the lost STF keeps three quarters of the
       old magnitude, so the lane takes its marker tests again, and only the
       new STF's magnitude at an even lag outside the windows stops them
       before the next sample at the old lag. The mutant lane 0 marks there,
       1,974 samples before the new CEF, with the lost STF's offset.
   * - ``stream_timing.v:194``, lane 1
     - ``in_mag_odd > level_limit`` stuck at 0, so the magnitude outside the
       windows is not tested at odd lags
     - Caught by ``gap`` (case ``stale_lag_outside_odd``), as above for lane 1
       and an odd lag, 1,973 samples before the new CEF.
   * - ``stream_timing.v:603``, lane 3
     - ``~level_decided`` inverted, so the check at ``P`` never starts
     - Caught by ``channels`` (case ``gain_step_lane_skew``). A lone stream
       reaches lane 3 one sample before the others, and a 9 dB gain step
       stops every lane's marker tests. The mutant lane 3 never takes them
       again, so the marker comes from lane 0 one sample later, with
       ``MARKER_LANE`` 0.
   * - ``stream_timing.v:600``, lane 3
     - ``leaving`` inverted in the reset of ``level_checking``
     - Caught by ``channels`` (case ``gain_step_lane_skew``), as above: the
       check at ``P`` is held in reset outside the disarm.
   * - ``stream_timing.v:869``, lane 1
     - ``higher_parts[2]`` inverted
     - Caught by ``channels`` (case ``gain_step_down``). At these levels the
       upper halves of the coarse peak and of ``highest`` are 0, so the mutant
       takes every segment's peak as the highest, and its falling-peak test
       fires only when the peak halves within one segment. After a 9 dB
       downward step of the gain the true lanes
       disarm and no packet is made, while the mutant's lane 1 stays armed
       and marks alone.
   * - ``stream_timing.v:222``, lane 0
     - ``level_stop`` stuck at 1 in the load of ``held_limit``
     - Equivalent. The limit then also loads in cycles without a beat and
       while no hold runs. A cycle without a beat carries a zero word, because
       the FIFO loads zero while it is empty, so its magnitudes are 0 and
       leave the maximum as it is. While no hold runs the limit is unused, and
       the first held beat sets it afresh.

Coverage
~~~~~~~~

With the bench of commit ``767391d`` the runs reach 99.3% of the lines (1,231
of 1,240) and 98.2% of the branches (587 of 598). These branches are not
reached by any run.

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``cdc_fifo.v:44``
     - The core side reads a word in every cycle, faster than ``clk_smp``
       writes one, so the FIFO never fills at the specified clocks.
   * - ``segment_accumulator.v:68``
     - A restart word at a lag pair other than 0 comes only after a FIFO
       overflow.
   * - ``estimator_lane.v:89``, ``91``, ``93``
     - With ``W`` of 8 both multipliers are in group 0.
   * - ``estimator_lane.v:135``
     - Each stream closes one window a segment (73 cycles) and a pass takes
       24, so at most one pass waits.
   * - ``estimator_lane.v:463``
     - The first product of a pass always has separation 1.
   * - ``stream_timing.v:487``
     - Both captures fall in one beat only with a stream distance of 0 or 64,
       which the specification rules out.
   * - ``stream_timing.v:1035``, saturation at 15
     - Every sum stays below ``2^(16 + LEAK.SHIFT)``, so the shift excess is
       at most 8.

Changes from release 1.0
------------------------

Release 1.1 adds the ``LAST_MARKER`` register and puts ``SEQUENCE`` into bits
31:24 of ``LAST_OFFSET``, where bit 24 held ``OFFSET_VALID``. The interface
description lists the changes seen at the registers. The change is made as an
ECO on the routed release 1.0 design, so the release 1.0 RTL stays as it is and
the build applies the change to a copy as a patch.

In the sequencer, ``last_marker_time``, ``last_marker_lane`` and
``last_marker_stream`` are new, and the status snapshot grows from 51 to 70
bits in both ``u_seq`` and ``u_regs``. Bits 50:0 keep their release 1.0
meaning. The register side adds the decoding of 0x02C, the subtraction that
forms ``SEQUENCE`` and the read multiplexer's new inputs. That is 57 new
flip-flops, 19 each in the last-packet registers, in the snapshot of ``u_seq``
and in its copy in ``u_regs``. A synthesis of the two changed
modules alone gives 57 more cells than release 1.0 besides the flip-flops. No
instance of release 1.0 is renamed.

Changes from release 1.1
------------------------

Release 1.2 fixes every lane's passes at the marker, as the pass selection
states. In release 1.1 a lane cleared its passes one cycle after it disarmed,
while the select comes about 12 cycles after the marker (the marker seen, the
10-cycle window of Report, the select). Every lane that disarmed at the end of
the marker's segment therefore lost its passes. For a marker in about the last
ten beats of its lane's last armed segment that was the marker's own lane, and
the packet used fewer lanes and gave another offset than the model. A restart
of a lane that was not armed left its passes as they were, which no packet
could see while every disarm cleared them at once. Release 1.2 clears them on
every restart. The change is made as an ECO on the routed release 1.1 design,
in the same way as release 1.1, and no register or port changes.

Each lane adds six flip-flops (the held disarm, its 3-bit wait and two bits of
the last segment end) and about 58 gates, which clear the passes at a restart,
hold a disarm to the select and keep the select from a lane that disarmed
before the marker's segment. Synthesis of the changed RTL gives 24 new
flip-flops and 231 gates that release 1.1 lacks, most of them the pass
selection of each lane's eight kept passes, which synthesis builds anew once
the select input changes. The sequencer gives ``marker_pending`` and
``marker_segment`` to the lanes. The pass store's clear no longer follows the
disarm pulse, while a running pass still stops on it. No instance of release
1.1 is renamed.


Changes from release 1.2
------------------------

Release 1.3 mends seven faults of release 1.2 and is laid out anew from its
RTL, into which the patches of releases 1.1 and 1.2 are folded.

The correlator matches the standard's Ga128 and Gb128, which are the
recursion's output read backwards. Release 1.2 delayed the a branch and so
matched A7 sent forwards, whose periodic correlation with the standard's Ga128
peaks at 36 of 128, and a standard preamble armed no lane. Moving the delays to
the b branch changes only the sum and difference of the first and the last
stage. The 32x46 file holds ``b6`` in place of ``a6`` with the same rounding,
so no flip-flop or macro is added.

``LEAK.SHIFT`` resets to 1 and ``MARKER.OWN`` to 144, for the end marker of a
lone stream within the latency limit at every shift. No port or register
address changes.

The stream labels come from the largest sums of the two windows that each
placement gives, where release 1.2 compared the single sums at ``P + d`` and
``P - d``. Two streams whose paths reach a chain with different delays then
got random labels. The fade test disarms a lane whose STF has ended and stops
its marker tests at once, so a preamble a segment or more after a lost STF is
no longer marked at the stale lag. The arming test compares the magnitude at the
previous segment's coarse lag, where release 1.2 followed the coarse peak to
the other stream inside a CEF, and the marker test gains the shape condition
and the floor. A lane that restarts late in a preamble therefore no longer
arms in the CEF, and the STF's Gb responses of two streams at an odd distance
no longer set a marker in the middle of the STF.

A restart word that reaches the lanes while the sequencer waits in Stopped now
starts them. In release 1.2 they waited for the next lag pair 0 after lag pair
32, so after the usual bring-up, with ``ENABLE`` set before the samples flow,
lane time 0 came one segment late. The status snapshot is no longer cleared
by a core-domain reset while a copy is pending.

Each stream's kept passes shift on a gated clock of their own (see the
estimator lane), so that the mends fit the frozen outline.

Changes from release 1.3
------------------------

Release 1.4 mends four faults of release 1.3 in the lanes' stream timing and
is laid out anew from its RTL. No port, register or reset value changes.

The stability count of the arming test takes a coarse lag anywhere in the two
label windows, where release 1.3 took only lags within one of ``P + d`` and
``P - d``. Two streams of nearly equal power whose paths to a chain differ by
two samples moved the coarse peak beyond that, so the lane seldom armed, and
an armed lane failed its tests and disarmed.

A lag counts for a label window only on that window's side of ``P + 64``. For a
stream distance within ``W / 2`` of 64 the two windows shared lags, the tie
placed stream 1 at ``P + d``, and the labels were swapped whenever stream 1
gave ``P``.

The fade test also compares the magnitudes at the coarse lag and at ``P``
with a limit from the highest peak before the segment, and fires when the
coarse lag leaves the windows or the total of either half segment rises by
half. Release 1.3 took the magnitude at the coarse lag alone, which a new
preamble or the stream whose STF ends later can hold while the lane's own STF
has ended, and compared it with the falling coarse peak only. A preamble that began
less than a segment after a lost STF was therefore marked at the old lag with
the lost STF's offset, and data after an STF without its CEF could reach the
marker several segments later with a wrong offset. The checks of the half
totals make marker tests in the first beats of a segment or of its second half
wait until 8 cycles after the half's last beat, where release 1.3 waited at
least 3 cycles at the start of a segment only.

Each FIFO entry loads on a gated clock of its own, so that the mends fit the
frozen outline.

Changes from release 1.4
------------------------

Release 1.5 mends three faults of release 1.4 in the lanes' stream timing and
is laid out anew from its RTL. No port, register or reset value changes.

The fade test no longer compares the total of each half segment with the same
half one segment earlier. At a high SNR the half away from a lone stream's lag
holds little more than the STF's sidelobes, and the responses across the
boundary of the last +Ga128 and the closing -Ga128 raised it by half, so lanes
disarmed before the CEF and lost the packet, or some of its lanes. A step of
the front end's gain of 7.5 dB or more late in the STF raised every half in
the same way and lost the packet. Marker tests again wait for the coarse
threshold only, 3 to 11 cycles after a segment's last beat.

A preamble less than a segment after a lost STF is now found by the rise of the
input level, which each correlator word carries in a new bit of the FIFO word,
and by a Ga magnitude outside the windows above twice the highest peak. Either
stops the lane's marker tests until the first sample at ``P`` tells a gain step
from a new preamble. Release 1.4 left the new STF's Gb response at the old lag
to pass the lost STF's thresholds whenever the new preamble's partial
correlations raised neither half's total by half before it.

Changes from release 1.5
------------------------

Release 1.6 mends three faults of release 1.5 in the lanes' stream timing and
is laid out anew from its RTL. No port, register or reset value changes.

A restart word or a disarm that came with the level-rise flag while the lane
was still armed left the stage-1 copies of the stopped and armed state set, so
a check at ``P`` started for a lane that was no longer armed. It found no
stream, and from then on every segment end cancelled the lane's arming until
the next restart. Those copies are now cleared with the lane's own registers.

A rise of the level holds the marker tests to the raised level instead of
stopping them, and a check at ``P`` that finds no stream no longer disarms the
lane. Release 1.5 lost packets or lanes after a step of the front end's gain
inside the closing -Ga128 block, whose first sample at ``P`` after the rise
lies in the CEF or straddles the change of sign.

After a gain step the operand shift follows the coarse peak up, and the
estimator keeps each pass's shift with the pass. Release 1.5 kept the shift of
arming, so a new preamble on a lost STF's lag, taken for a gain step, saturated
its operands, and so did a 12 dB step within the STF.

The 100 bits of each lane's stream timing that load at a segment end run on a
gated clock, so that the mends fit the frozen outline.
