Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two documents.
Each finding below was shown with a concrete failing case. The fix is in the
specification, and the last column names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Shifts 0 and 96, W = 16: stream 1's last pass was cut off by the freeze,
       and the older pass, negated as if its newest segment were -Ga128,
       cancelled stream 0's three-segment sum.
     - serious
     - Passes carry the lane time of their last lag, four are kept per stream,
       and the newest pass that ends before the estimated -Ga128 boundary is
       taken, with no negation.
     - Bench case ``two_streams_0_96``: two equal streams at shifts 0 and 96,
       offset within the model's tolerance.
   * - R2
     - Stream 0 10 dB below stream 1: a coarse-peak threshold high enough to
       reject the strong stream's Ga-to-Gb response never passed stream 0's Gb,
       and the result came at 168 cycles.
     - serious
     - Each stream's Gb is tested at its own timing lag against its own window
       peak, and the first stream to pass sets the marker.
     - Bench case ``weak_stream0``, which prints its latency figure.
   * - R3
     - Summing all four lanes mixed two carriers: 64.4 degrees read for 63.3 and
       65.6, about 44 kHz off with equal power and 79 kHz with one channel
       10 dB weaker.
     - serious
     - Lanes are summed per channel, the CORDIC takes six angles and the fit
       weighs each channel by its carrier.
     - Model study and bench case ``channels_unequal`` (58.32 and 64.80 GHz,
       channel 1 10 dB weaker).
   * - R4
     - One read port per history file cannot deliver four segments of a lag in
       one cycle.
     - minor
     - Each lag pair is read as segments 0 and 1, then 2 and 3, and the pass
       schedule is counted from it.
     - Pass schedule in the specification; an assertion in the accumulator
       that no history read meets its write on a word, live in every bench
       run.
   * - R5
     - With no packet, the largest of 128 noise sums crossed a usable marker
       fraction about eight times a segment.
     - serious
     - A lane arms only after a stable coarse peak that stands ``ARM.RATIO / 8``
       above the mean of the sums.
     - Bench cases ``noise_only`` (no result) and ``noise_then_preamble``.
   * - R6
     - One idle beat in segment 15 shifted every lag, and a 20-cycle sample
       reset left a stale peak 44 samples off.
     - serious
     - FIFO words carry their lag, a gap or either fast reset restarts the
       search, and no marker is taken before four whole segments are stored
       again.
     - Bench cases ``gap_mid_preamble``, ``reset_smp_mid`` and
       ``reset_core_mid``, each with an APB access and a sample beat in the first
       cycle after the event.
   * - R7
     - With a shift of 32 the last STF segment reads +0.5 at stream 1's lag, not
       -1, so negating it turned the three-segment sum by 180 degrees (24 ppm).
     - serious
     - No pass that contains the last STF segment is used.
     - Model sweep of the shift, bench case ``shifts_sweep`` (0, 32, 64, 96).
   * - R8
     - Switching from the bypass to the gated clock 180 ps into a high phase
       gave a 180 ps pulse at about half of all phases.
     - serious
     - The functional clock always passes the clock gate, whose enable is a
       register, and the multiplexer switches only while both inputs are low.
     - Four-state pulse test of each controller over 1,000 trigger phases.
   * - R9
     - Masking only synchronizer outputs in capture left the FIFO read registers
       unmasked, so good parts failed at some trigger phases.
     - serious
     - Every register reached from the other fast clock is masked, and the list
       is taken from the crossing check.
     - Mask list from ``make capture-mask`` and the capture simulation
       (``make capture``) with the triggers at six phases.
   * - R10
     - Complex multipliers on 16-bit operands cost 2,000 instances each, so the
       design came to at least 62,000.
     - serious
     - Operands are rounded to 10 bits and W is set after the first synthesis.
     - Cell count of the first synthesis in the run table, and the model's
       offset error with and without the rounding.
   * - R11
     - A 40 ps macro clock lead at SS fell to 22 ps at FF and missed the macros'
       50 ps hold by 2 ps on up to 2,100 pins.
     - serious
     - The files hang at the lowest tap that gives a 40 ps lead at FF. Where
       none does, the lead is reported and not held, beside the hold cells on
       the file's inputs.
     - The sign-off hold check at SS and FF on every file input, in every mode:
       met in the release run on ``e51b78e`` (worst hold +6.0 ps over the block,
       setup +36.4 ps at SS). ``make check-clocks`` in that run gives leads of
       22.4 to 51.8 ps at FF and no hold cell on any file input, so the data
       paths into the files are long enough for their hold on their own.
   * - R12
     - Four 75 um lane columns left 3 um for the centre logic.
     - minor
     - Lane columns of about 70 um and a centre of about 22 um, recomputed from
       the first synthesis.
     - Floorplan script and the placed utilization per column in the run
       record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With one stream present, stream 1's window holds noise whose peak is
       about 1.2 times its mean, so its Gb test against its own peak passed in
       about 70% of segments and set a false marker mid-STF.
     - serious
     - The Gb magnitude must also reach ``MARKER.COARSE`` of the lane's coarse
       peak.
     - Bench case ``single_stream``.
   * - S2
     - Shift 16 with the marker at stream 0's Gb: both of the two kept passes
       contained -Ga128, and the clean one was gone.
     - serious
     - Four passes are kept per stream, since up to three completed passes can
       lie between the boundary and the marker.
     - Bench cases ``shifts_sweep`` and ``late_marker``.
   * - S3
     - In capture, registers fed by a crossing register on the second pulse
       capture an unknown value but were not masked.
     - serious
     - The mask list also holds every register fed by a masked register on the
       second pulse.
     - Mask list from ``make capture-mask`` and the capture simulation
       (``make capture``), in which 406 of 785 differing registers differed
       only on the second pulse.
   * - S4
     - ``pclk`` has no gate, so a mode change during its high phase cut a pulse,
       and its number of captures depended on its phase.
     - serious
     - The tester keeps ``pclk`` low around every change of ``scan_mode`` and
       ``scan_en`` and gives it a fixed number of pulses in capture.
     - Tester rules in the interface description.
   * - S5
     - A sample reset or a gap during the report phase dropped ``res_tvalid``
       mid-packet without ``res_tlast``.
     - serious
     - The result stream holds its own copy of a started packet and finishes it.
       Only a core reset abandons it.
     - Bench run with a sample reset while a packet waits on ``res_tready``.
   * - S6
     - The budget offered 43 spare cycles, but a marker from a stream shifted by
       64 leaves 6.
     - serious
     - The latency budget is taken from the late-marker case (155 of 160).
     - Bench case ``late_marker``, which prints its latency figure.

Found in verification
---------------------

The model and the testbench found these faults in the specification after the
reviews. Each was fixed in the specification, the model and the RTL, was shown
not to occur, or stays open as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With ``LEAK.SHIFT`` 4 the sums reach only 27 to 66% of their settled value
       in a 16-segment STF, so the marker thresholds fell below the STF's own Gb
       response and every two-stream case marked inside the STF.
     - serious
     - ``LEAK.SHIFT`` is 1 at reset, ``MARKER.OWN`` 144 and ``MARKER.COARSE``
       128.
     - Model study, every bench case.
   * - V2
     - Two streams of near-equal power made the coarse lag flip between their
       lags, so lanes disarmed in the STF and the packet was lost.
     - serious
     - A move by the stream distance counts as stable.
     - Model check, bench case ``two_streams_0_96``.
   * - V3
     - An STF without a CEF, or a preamble cut off, left a lane armed on a stale
       lag, and noise then gave a packet at up to 92.8 ppm.
     - serious
     - Disarm rules, re-arming only on a growing peak, and Hold-off after a
       report without a pass.
     - Model checks, bench cases ``gap_mid_preamble`` and ``reset_core_mid``.
   * - V4
     - A sample reset inside a CEF let the lanes arm on its four Ga128 blocks
       and take a data sample for the marker, at -86 ppm for 20 ppm true.
     - serious
     - A segment must show at least half the previous segment's raw Ga
       magnitude at its coarse lag.
     - Model check over 196 reset points at 20 and -40 ppm.
   * - V5
     - A lone stream with a shift near 32 missed all three Gb responses with
       ``MARKER.OWN`` 165 and marked at the third Gb128 block, about 236 cycles
       after the STF.
     - serious
     - ``MARKER.OWN`` is 144, with ``LEAK.SHIFT`` at 1.
     - Model check over shifts 31 to 39 and 90 to 101, bench case
       ``late_marker``.
   * - V6
     - A marker that waits for a new segment's threshold can reach the sequencer
       11 cycles after its beat, one more than the arbitration window.
     - minor
     - No change is needed. The threshold is ready 8 to 11 cycles after the
       segment end, and a later marker of another lane waits for its own, so
       it leads by at most 4 cycles with the FIFO skew, within the window of
       10. The specification gives the schedule.
     - ``make arbitration``: markers forced 9 and 10 cycles apart at the
       sequencer, the later one by lane time first (the wrong lane wins at
       11), and the threshold timed over case ``weak_stream0``, where it
       comes 8 to 11 cycles after the segment end.

Changes at closure
------------------

The closure runs changed the plan in three places. Each change was checked
against the findings above, and none of them reopened one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``res_tready`` fanned out to the enables of the 64 beat registers inside
       its 500 ps input budget, and setup missed by 17.2 ps at SS on 14
       endpoints (whole run on ``7b143c0``).
     - serious
     - ``res_tready`` loads one register. The two beats stand in two entries,
       and the registered handshake clears the entry shown in the cycle
       before, so the ports behave as before and one beat moves every cycle.
     - Sign-off ``slack`` (+36.4 ps at SS in the release run on ``e51b78e``, where ``res_tready`` keeps 350.1 ps at FF), and the backpressure run with
       ``res_tready`` toggled every cycle and in a seeded pattern.
   * - C2
     - The plan's 50,000 instances against 111,091 after synthesis at
       ``W = 8``, because the design needs about 31,000 flip-flops.
     - minor
     - The planned size is about 111,000 instances after synthesis and about
       121,000 at the end. Nothing is padded or cut, and the outline is frozen
       at 428.5 by 110.1 um.
     - Sign-off ``size`` and ``goals`` (109,553 cells after synthesis and 119,905 logic cells at the end in the release run).
   * - C3
     - The first routed tree gave 7 of 16 register files a clock lead of 18.7
       to 33.8 ps at FF, under the 35 ps that R11 asked for.
     - minor
     - The lead is reported, not held. See R11.
     - Sign-off hold at SS and FF on every file input, and ``make
       check-clocks``.

The first synthesis also answered R10 and R12. The window is 8 lags, the value
nearest the planned size, and the placed lane columns and the centre hold 58.8
to 59.9% each (``make check-floorplan``).

Release 1.1
-----------

The ``LAST_MARKER`` change of release 1.1 had no second review of the plan.
These faults were found while the change was made, each with its failing
case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Bit 24 of ``LAST_OFFSET`` held ``OFFSET_VALID`` in release 1.0 and now
       holds bit 0 of ``SEQUENCE``. Software that tests the bit reads 0 after
       every second packet and takes it for "no packet".
     - serious
     - None in the block, since ``SEQUENCE`` fills 31:24. The interface states
       the change and that such software must be changed.
     - The bench checks ``SEQUENCE`` in ``LAST_OFFSET`` after every packet.
   * - E2
     - Software reads ``LAST_OFFSET`` before a snapshot update and
       ``LAST_MARKER`` after it, and pairs an offset with the next packet's
       marker.
     - minor
     - Both words carry ``SEQUENCE``; the interface tells software to compare
       the two and read again when they differ.
     - The bench's stretch that reads both words while packets arrive back to
       back, checking that each read is one whole snapshot of a packet seen
       on the stream.
   * - E3
     - The ECO stitched APB registers behind ``clk_smp`` lockup latches at
       chain ends. The constraints bound no ``clk_smp`` to ``pclk`` path, so
       the link was timed between unrelated edges and setup missed by 693 ps.
     - serious
     - A new register goes to a chain's end only after a flop of the tree
       just before its own.
     - Sign-off ``slack`` of the ECO, run D in ``runs/last_marker_eco.rst``.
   * - E4
     - A lane's marker on the last beat of the segment at whose end the lane
       disarms: the model keeps the lane's passes, the RTL has cleared them,
       and the two give different offsets.
     - minor
     - Settled in release 1.2, whose RTL follows the model (A1 below).
     - Bench case ``lost_cef_last_beat``, which fails on release 1.1.

Release 1.2
-----------

The pass-hold change of release 1.2 had no second review of the plan either.
These faults were found while it was planned, each with its failing case. The
three hazards of the hold itself (B to D) were each shown on a copy of the
release 1.2 RTL without the safeguard in question, where the case fails.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The select comes about 12 cycles after the marker (marker seen, the
       10-cycle window of Report, select), not in the marker's beat. Every lane
       that disarms at the end of the marker's segment loses its passes, the
       marker's own lane for a marker in about its last ten beats. A lost
       preamble under a second one 6 dB weaker marks at ``C + 127`` on the
       last beat, and release 1.1 uses lanes 2 and 3 where the model uses all
       four.
     - serious
     - Every lane's passes are fixed at the marker. A disarm at the end of the
       marker's segment, or while the marker waits for its select, takes
       effect after the select.
     - Bench case ``lost_cef_last_beat`` (run ``gap``), which fails on release
       1.1 and passes on 1.2.
   * - A2
     - The same for a lane other than the marker's: the marker comes 8 beats
       before the end of its segment, lane 3 disarms at that end, and release
       1.1 uses lanes 0 to 2.
     - serious
     - As A1.
     - Bench case ``lost_cef_other_lane`` (run ``gap``), which fails on
       release 1.1 and passes on 1.2.
   * - B
     - A restart that leaves old passes. A marker dropped by a restart between
       marker and select cannot occur, because a gap or a sample-domain reset
       reaches the lanes only with the restart word, 64 beats later. But a
       lane whose disarm waits with no marker pending, and whose passes a
       restart leaves because the lane is not armed, discards them only at the
       next select, which then takes none of the new packet's passes.
     - serious
     - A restart clears the passes at once, armed or not, and drops a held
       disarm. A disarm with no marker pending clears the passes after a wait
       of 7 cycles.
     - Bench case ``disarm_then_gap`` (run ``gap``), which fails on a copy
       that holds every disarm to a select and restarts only armed lanes.
   * - C
     - A select, then Hold-off, then a gap returns to Search without the
       rearm at the end of Hold-off. Passes held to that rearm survive into the
       next packet.
     - serious
     - A held disarm is released at the select, or after its wait when no
       marker is pending, never at a rearm.
     - Bench case ``holdoff_gap`` (run ``gap``), which fails on a copy that
       releases the hold at the rearm.
   * - D
     - A lane that disarms at the end of segment ``n + 1`` with no marker
       pending arms again at the end of ``n + 2`` with ``ARM.SEGMENTS`` at 1. A
       hold that lasts to the next select lets the old passes meet the new
       packet's marker.
     - serious
     - As B: only a pending marker holds a disarm past its wait.
     - Bench case ``rearm_after_disarm`` (run ``gap``, ``ARM.SEGMENTS`` 1),
       which fails on a copy that holds every disarm to the next select.

Each reset alone between a marker and its select is run as well
(``reset_smp_report``, ``reset_core_report`` and ``reset_apb_report``), and an
assertion in each lane checks that no kept pass is valid while the lane is
disarmed and holds no disarm.

Release 1.3
-----------

These faults of release 1.2 were each seen at the ports with legal input.
Each case fails on the release 1.2 RTL and passes on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A preamble built from the standard's Ga128 and Gb128, which read the
       recursion's output backwards, arms no lane: the correlator matched A7
       sent forwards, which peaks at 36 of 128 against the standard's Ga128.
     - serious
     - The delays move to the b branch and the 32x46 file holds ``b6``. The
       model and every case use the standard's order. ``LEAK.SHIFT`` resets
       to 1 and ``MARKER.OWN`` to 144, so that a lone stream at every shift
       marks within the latency limit.
     - Bench case ``standard_sequence`` (run ``single_stream``), and every
       other case, all written with the standard's order.
   * - F2
     - Two streams whose paths reach a chain one sample apart get swapped
       labels or noise timing, and ``MARKER_STREAM`` gives the demodulator the
       wrong shift.
     - serious
     - The labels come from the largest sums of the two windows that each
       placement gives.
     - Bench case ``path_delays`` (run ``two_streams``).
   * - F3
     - ``ENABLE`` set before the samples flow, or a core-domain reset that ends
       just before a gap: lane time 0 comes one segment late, so
       ``MARKER_TIME`` is 128 low.
     - serious
     - A restart word that comes while the sequencer waits in Stopped starts
       the lanes.
     - Bench tests of ``enable_before_samples`` (run ``gap``), and of
       ``core_reset_gap`` and ``core_reset_smp_reset`` (run ``core_reset``),
       which place the marker from the case's true CEF start.
   * - F4
     - A gap or a sample-domain reset late in a preamble, or an STF without
       its CEF: a lane arms in the CEF or the data and gives a packet with a
       wrong offset.
     - serious
     - The arming test compares the magnitude at the previous coarse lag, and
       the marker test has the shape condition and the floor.
     - Bench cases ``restart_in_cef`` and ``stf_without_cef`` (run ``gap``)
       and ``reset_before_cef`` (run ``smp_reset``).
   * - F5
     - A preamble one or two segments after a lost STF is marked at the stale
       lag, 1,870 samples early, and its own CEF falls in hold-off.
     - serious
     - The fade test disarms a lane whose STF has ended and stops its marker
       tests at once.
     - Bench cases ``lost_stf_arm3`` and ``lost_stf_arm4`` (run ``gap``).
   * - F6
     - Two equal streams at an odd distance at 40 ppm: up to a third of the
       preambles are marked in the middle of their STF and give no packet.
     - serious
     - The shape condition of the marker test.
     - Bench case ``odd_distance`` (run ``shifts``), 24 preambles at +40 and
       -40 ppm.
   * - F7
     - A core-domain reset while a status copy is pending changes the snapshot
       within the 1,000 ps that the constraints allow before the copy edge,
       and a read can return a mix of two snapshots.
     - serious
     - The snapshot is held while a copy is pending, also through a reset, and
       an RTL assertion checks it.
     - ``make status-copy``, 400 core-domain resets stepped over the handshake,
       and the bench's status reads after 80 resets (run ``core_reset``).
   * - F8
     - Two written reasons of the sign-off configuration were false: the
       configuration copies follow the registers while the synchronized
       ``ENABLE`` is 0, and no document gave the tester's rule for resets in
       test mode.
     - minor
     - The reasons are corrected, and the interface and integration notes
       give the rule: while ``scan_mode`` is 1, a reset pin changes only while
       ``scan_en`` is 1 and ``scan_clk`` is low.
     - Sign-off ``crossings``.

Release 1.3 clock gates
-----------------------

The pass store's clock gates, added so that the mends fit the frozen outline,
change the clock plan, so the change was reviewed the same way. These cases
were worked through the flow scripts and the test modes before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Scan stitching takes a flop's tree from the first cell on its clock
       path that is not a buffer or an inverter. The 5,120 pass-store flops
       would each give their gate as the tree, which has no place in the
       chain order, so stitching stops. With a place of their own, every
       pass from a gated flop to its ungated neighbour would need a lockup
       latch.
     - serious
     - A clock gate outside the controllers belongs to the tree above it, in
       the stitching and in the chain check.
     - ``make check-floorplan`` (8 chains, 2 lockup latches as before) and
       ``make scan-shift``.
   * - G2
     - In shift a gate whose test enable is tied low, as in the controllers,
       passes ``scan_clk`` only in cycles that write its stream, so the
       chains through its 640 flops do not shift.
     - serious
     - The test enable is ``scan_mode`` and ``scan_en`` together.
     - ``make scan-shift`` through every chain.
   * - G3
     - In capture, a register that takes an unknown value on the first pulse
       and reaches a gate's enable leaves the gate unknown on the second
       pulse, so all 640 flops behind it may load or hold. The mask list
       generator stopped at any clock gate.
     - serious
     - The registers behind such a gate are masked too.
     - ``make capture-mask`` and ``make capture``.
   * - G4
     - The gate's clock pin sits above the tree that it drives, so its enable
       has less of the cycle than the data input of a register.
     - minor
     - None needed: the enable is the registered pass write, cut by the
       lane's stop, cancel and freeze as the multiplexers' enable was, and
       static timing checks it at the gate's own clock pin.
     - Sign-off setup and hold in every mode.

Release 1.4
-----------

These faults of release 1.3 were each seen at the ports with legal input. Each
case fails on the release 1.3 RTL and passes on release 1.4. The new wait for
the half totals changes the marker schedule, which finding V6 covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Two streams at amplitude 30, stream 1 two samples behind stream 0 at
       every chain. The coarse peak moves between main paths ``d + 2`` apart,
       which the stability count did not take. The lanes seldom armed, and
       the case's two preambles gave no packet.
     - serious
     - The count takes any coarse lag in the two label windows, which cover
       path differences up to ``W / 4``.
     - Bench case ``path_difference`` (run ``two_streams``), model study
       ``stream_paths``.
   * - H2
     - ``SHIFT0`` 9 and ``SHIFT1`` 72 (``d`` = 63), equal paths. The label
       windows lie two lags apart, and a lane whose coarse peak came from
       stream 1 placed the streams the wrong way round, with
       ``MARKER_STREAM`` 0 for stream 1's response.
     - serious
     - A lag counts for a label window only on its side of ``P + 64``.
     - Bench case ``distance_near_half`` (run ``shifts``), model study
       ``distance_labels`` at ``W`` of 8 and 24.
   * - H3
     - Nine STF segments of a weak preamble at lag 88, 15 samples of noise and
       a preamble 14 dB stronger. The new STF's Gb response at the old lag
       passed the old thresholds at the first sample after the lost STF, so
       the only packet was marked 2,064 samples before the new CEF with the
       lost STF's offset.
     - serious
     - The fade test also takes the magnitude at ``P``, compares with the
       highest peak, fires when the coarse lag leaves the windows, and tests
       the total of each half segment, with the marker tests after a half
       waiting for that test.
     - Bench cases ``preamble_after_lost_stf`` and ``lost_stf_early_lag``
       (run ``gap``), model study ``lost_stf_then_preamble``, which missed
       12 of 200 with this fix. Release 1.5 replaces the half totals (J1 to
       J3).
   * - H4
     - Two streams send their STF with the closing -Ga128 and then data, with
       paths that differ by lane. The coarse lag stayed on the stream whose
       closing block still gave half its magnitude, the fade test passed,
       and a data sample was marked at ``C + 254``.
     - serious
     - As H3: the magnitude at ``P`` and the highest peak end the marker
       tests in the first data segment.
     - Bench case ``data_after_stf`` (run ``gap``), model study
       ``stf_then_data``.
   * - H5
     - A step of the front end's gain of 9 dB upward at the 11th STF segment
       raises the half totals as a new preamble would.
     - minor
     - None in release 1.4: the lanes disarm and, this late, do not arm
       again, so the packet is lost. Mended in release 1.5 (J2).
     - Model study ``gain_steps``.

Release 1.4 FIFO gates
----------------------

The mends above would have put the starting utilization near 55% on the
frozen outline, so each FIFO entry was moved onto a gated clock of its own, as
the pass store's were. These cases were worked through the flow scripts and
the test modes before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G5
     - The 32 new gates stand in the ``clk_smp`` trees at 880 MHz, where the
       correlators' macro reads leave little slack, and each drives 105
       flip-flops (104 before release 1.5).
     - minor
     - None needed: the tree builder balances the gated trees with the rest,
       as it does for the pass store's gates.
     - Sign-off skew, insertion and setup in every mode, ``make
       check-clocks``.
   * - G6
     - The enable of a gate holds ``full``, which comes from the synchronized
       read pointer, a register that capture masks. An unknown there could
       leave a gate unknown, and the entries behind it could load or hold.
     - minor
     - None needed: an unknown from the other clock reaches the second
       synchronizer stage only at the second pulse, so the gates' enables are
       known at both pulses. The mask list generator masks the registers behind
       a gate whose enable an unknown reaches by the second pulse, and it finds
       none here.
     - ``make capture-mask`` and ``make capture``.
   * - G7
     - In shift the gates must pass ``scan_clk`` to all 840 entries of a lane.
     - serious
     - The test enable is ``scan_mode`` and ``scan_en`` together, as at the pass
       store, and stitching counts a gate outside the controllers as part of
       the tree above it.
     - ``make check-floorplan`` and ``make scan-shift``.


Release 1.5
-----------

The first three faults of release 1.4 were each seen at the ports with legal
input, and each case fails on the release 1.4 RTL and passes on release 1.5.
The level rise that replaces the half totals was then worked through the
cases that follow, before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - One stream at shift 24 and amplitude 40 without multipath, 25 dB, eight
       preambles. The responses across the last +Ga128 and the closing
       -Ga128 raised the total of the half away from the stream's lag by
       half, the lanes faded before the CEF, and only 4 of 8 preambles gave
       a packet.
     - serious
     - The half totals are no longer tested.
     - Bench case ``clean_stream`` (run ``single_stream``), model study
       ``clean_streams`` at 15 to 30 dB.
   * - J2
     - Two streams at amplitude 12, 10 dB, a 9 dB gain step inside the 11th
       STF segment of each of three preambles. Every half total rose by half,
       the lanes disarmed and armed again too late, and no preamble gave a
       packet.
     - serious
     - As J1. The level rise stops the marker tests until the first sample
       at ``P`` shows the stream still there.
     - Bench case ``gain_step_late`` (run ``channels``), model study
       ``gain_steps``.
   * - J3
     - Nine weak STF segments at lag 88, 83 samples of noise and a preamble
       12.7 dB stronger. Neither half total rose by half before the first
       sample at the old lag, whose Gb response set the only marker, 2,132
       samples before the new CEF, with the lost STF's offset.
     - serious
     - A rise of the input level, or a Ga magnitude outside the windows above
       twice the highest peak, stops the marker tests, and a magnitude at
       ``P`` below three quarters of the one before disarms the lane.
     - Bench case ``stale_lag`` (run ``gap``), model study
       ``lost_stf_then_preamble`` (199 of 200).
   * - J4
     - A flag from the fast mean against a moving slow mean rose only for
       steps of about 8.5 dB or more, since the slow mean follows the step, and
       a preamble 7.7 dB stronger after a lost STF was marked at the stale lag
       in 1 of 300 runs. Against a held mean the flag fell and rose again
       while the means settled after a 6 dB step, and the second rise, in the
       CEF, disarmed a lane.
     - serious
     - The fast mean is compared with the slow mean held at each segment end,
       with a fall at 1.25 times, and a lane takes one rise while armed.
     - Model studies ``lost_stf_then_preamble`` (3.3 and 7.7 dB: 200 of 200)
       and ``gain_steps``.
   * - J5
     - The decision at ``P`` is made two cycles after its beat, and beats can
       arrive one a cycle or with bubbles. Taking the tests again right after
       ``P`` would make later beats' tests depend on the bubbles, and a
       decision for ``P`` in the last lag pairs could fall either side of the
       segment end. With ``P`` in lag pair 63 the release at the segment end
       also met the next sample at ``P`` in the same beat, which started a
       second check in the RTL but not in the model (case
       ``lost_cef_last_beat``).
     - serious
     - The lane takes its tests again, or disarms, only at a segment end: the
       one of ``P``'s segment for lag pairs 0 to 60, and the next one for 61 to
       63, told apart by the segment's parity. The beat of a release starts no
       check. A failed check never drops a test that already waits for its
       threshold.
     - All bench runs, which compare every packet with the model beat for
       beat.
   * - J6
     - A gain step inside the closing -Ga128 block after a lane's last STF
       sample at ``P`` leaves the lane's next sample at ``P`` in the CEF.
     - serious
     - Mended in release 1.6 (K2): the tests are held to the raised level and
       not stopped, and a failed check no longer disarms the lane.
     - Bench case ``gain_step_closing`` (run ``channels``), model study
       ``gain_steps`` (segment 16).
   * - J7
     - A new preamble whose main path falls within a lag of the lost STF's is
       the same stream after a gain step as far as the lane can tell. It is
       marked at its CEF, but its operands keep the scale of the weak STF and
       saturate.
     - serious
     - Mended in release 1.6 (K3): after a gain step the operand shift
       follows the coarse peak up.
     - Bench cases ``same_lag_after_lost_stf`` and
       ``same_lag_after_lost_stf_arm4`` (run ``gap``), model study
       ``lost_stf_then_preamble``.


Release 1.6
-----------

Each fault below was seen at the ports with legal input, and each case fails
on the release 1.5 RTL and passes on release 1.6. The held tests and the
operand shift that follows the level were then worked through the cases after
them, before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A lone stream with its main path at lag 0 and a gap of four beats 1,439
       samples into the STF, while every lane is armed. The restart word
       raised the level flag in an armed lane, and the stage-1 copies of the
       held state missed the clear, so a check started for a lane that was no
       longer armed. It found no stream and cancelled every later arming, and
       no preamble gave a packet until the next restart. A sample-domain reset
       there did the same.
     - serious
     - The stage-1 copies of the hold and of the armed state are cleared with
       the lane's own registers on a restart and on a disarm.
     - Bench cases ``restart_armed_gap`` (run ``gap``) and
       ``restart_armed_smp_reset`` (run ``smp_reset``).
   * - K2
     - Two streams at amplitude 12, 10 dB, gain steps of 6 to 12 dB inside the
       closing -Ga128 block of four preambles. The first sample at ``P`` after
       the rise lay in the CEF, or on the closing block's own sample at the lag
       of the stream at shift 96, and showed no stream, so the lanes disarmed:
       one preamble gave no packet and another one lost two lanes.
     - serious
     - The marker tests are held to the raised level instead of stopped: a
       held test also needs a Gb magnitude of 5/4 of the old peak magnitude
       and at least every Ga magnitude outside the windows since the hold
       began, and the first held beat makes no test. A failed check keeps the
       tests held until the segment tests disarm the lane.
     - Bench case ``gain_step_closing`` (run ``channels``), model studies
       ``gain_steps`` and ``lost_stf_then_preamble`` (600 of 600).
   * - K3
     - Eleven weak STF segments at -6.44 ppm and at once a preamble 12.9 dB
       stronger on the same lag. The lanes took the rise for a gain step and
       kept the operand shift of the weak STF, the new operands saturated, and
       the offset was 3.76 ppm off.
     - serious
     - After a gain step the shift follows the coarse peak up at every segment
       end, and each pass keeps the shift of its window's last lag.
     - Bench cases ``same_lag_after_lost_stf`` and
       ``same_lag_after_lost_stf_arm4`` (run ``gap``).
   * - K4
     - A shift that changes while a pass is queued behind the other stream's
       pass, or while it runs, would round one pass's operands with two
       shifts.
     - serious
     - The estimator takes the shift with the pass start and keeps it with
       the queued pass, and the read data takes the shift of its pass's
       stream. The lane changes the shift in the cycle after the segment end,
       after the start of a pass whose window ends on the segment's last beat,
       and a pass held back for a marker test is held only early in a
       segment.
     - Bench cases ``gain_step_late`` and ``same_lag_after_lost_stf``, in
       which the shift rises during the STF, compared with the model packet
       for packet. Whether a change there met a queued or running pass was not
       checked.
   * - K5
     - With the tests held and no disarm from the check, a lane that held on a
       lost STF stays armed until the segment tests end it, while the new
       preamble runs.
     - minor
     - None needed: the coarse lag leaves the windows or the magnitude fades
       within a segment or two, as for any lost STF, and the held tests keep
       the new STF's responses at the old lag from the marker until then.
     - Model study ``lost_stf_then_preamble``, bench cases ``stale_lag``,
       ``stale_lag_outside_even`` and ``stale_lag_outside_odd``.
   * - K6
     - The held tests add a compare of the Gb magnitude to the marker test at
       1.0 GHz. Its limit would need an adder on the first held beat.
     - minor
     - The limit is one register, and the first held beat makes no test, so
       the compare runs from registers beside the existing ones.
     - Sign-off setup in every mode.
   * - K7
     - The new registers raised the starting utilization of the frozen
       outline from 52.7% to 53.2%, beyond the 1 point that the floorplan
       check allows.
     - serious
     - The held limit and the operand shift were cut to one register each per
       lane, and the 100 bits of each lane's stream timing that load at the
       segment end run on a gated clock, which saves their enable
       multiplexers: 52.9%.
     - ``make check-cells``, sign-off skew, insertion and setup in every
       mode, ``make capture-mask`` and ``make capture``.
