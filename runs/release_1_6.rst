Release 1.6
===========

Release 1.6 mends three faults that release 1.5 showed at its ports with legal
input, all in the lanes' handling of a rise of the input level. A restart while
a lane was armed could leave a level check behind that cancelled every later
arming. A gain step inside the closing -Ga128 block stopped the marker tests at
the one point where the CEF's end responses follow. A new preamble on a lost
STF's lag kept the weak STF's operand scale and saturated. The marker tests are
now held to the raised level instead of stopped, and after a gain step the
operand shift follows the level. The block is laid out anew from the RTL by the
unchanged flow, and the ECO scripts and patches of releases 1.1 and 1.2 stay in
the tree outside the build and CI (the Makefile of commit ``ef3e306`` runs
them).

The faults
----------

Each fault has bench cases that fail on the release 1.5 RTL (``f9c9953``, built
with the new bench and cases) and pass on release 1.6. Of the 59 earlier cases,
55 are written again byte for byte by the new model. The four that change are
cases in which a lane takes a rise of the level for a gain step, so the
operands of its later passes take the new scale: ``gain_step_late`` (offsets
move by 0.006 to 0.019 ppm), ``gain_step_lane_skew`` (0.043 ppm), and
``lost_cef_last_beat`` and ``lost_cef_other_lane``, whose packets mix two
overlapping preambles and move by 1.04 and 0.50 ppm. Their markers, lanes and
timings are unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - On release 1.5
     - On release 1.6
   * - A gap or a sample-domain reset while the lanes are armed stops them
       from arming again
     - the stage-1 copies of the hold and of the armed state take the
       restart and the disarm
     - ``restart_armed_gap: 0 packets received, 2 expected``,
       ``restart_armed_smp_reset: 0 packets received, 2 expected``
     - both later preambles marked at ``C + 127``, every lane used, within
       0.09 ppm
   * - A gain step inside the closing -Ga128 block loses the packet or lanes
     - held tests instead of stopped ones, and no disarm from the check
     - ``gain_step_closing``: packet 0 missing (its release 1.5 model gave
       ``LANES_USED`` 6 for the next preamble as well)
     - 4 packets at ``C + 95`` to ``C + 127``, every lane used, within
       0.13 ppm
   * - A preamble on a lost STF's lag gets an offset from saturated operands
     - the operand shift follows the level after a gain step, and every pass
       keeps its own shift
     - ``same_lag_after_lost_stf``: 10.96 ppm where 7.20 ppm was sent;
       ``same_lag_after_lost_stf_arm4``: 5.95 ppm where 9.47 ppm was sent
     - 7.24 and 9.47 ppm

The restart fault is in the RTL only: the model starts a new lane state at a
restart and never had it. In the bench runs ``channels``, ``gap`` and
``smp_reset`` the release 1.5 RTL failed exactly these five cases and the four
changed ones. Its other runs were not repeated.

The held tests
--------------

Release 1.5 stopped a lane's marker tests at the rise and decided at the next
sample at ``P``. After a step inside the closing block that sample lies in the
CEF, or, for a lane whose ``P`` is the lag of the stream at shift 96, on the
closing block's own sample, whose window straddles the change of sign. Neither
shows three quarters of the old magnitude, so the lane disarmed, while the end
response that the marker needs came at that very sample or within the next
segment. A probe of those checks in the model (scratch runs of the studies'
scenes, not in the tree) showed that no single sample tells the two causes
apart. At checks that failed where a marker would have passed, a new
preamble's Gb response at the old lag stood at 0.56 to 1.56 of the old
magnitude, and a gain step's end response at 0.55 to 4.1. What tells them apart is
where the largest magnitudes lie. After a gain step the end responses at the
stream's own lag stand at its new height, while the CEF's other lags show at
most about half of it. A new preamble's own Ga peak shows outside the windows
and stands above its cross-correlation at the old lag.

So the tests now go on while held, against one more limit: a Gb magnitude of
5/4 of the old peak magnitude at least, and of the largest Ga magnitude outside
the windows since the hold began. The first held beat makes no test, so that
the limit is a register. A check that fails no longer disarms the lane, which
stays held until the segment tests end it. Disarming one segment after a failed
check, the first form tried, still lost 1 packet in 48 for a 7.5 dB step in
segment 16 with other seeds, because the marker can come up to 294 samples
after the check. Each part of the limit was taken out of the rule in turn in
the model's study ``lost_stf_then_preamble`` at 13.9 dB: without the 5/4 floor
4 of 200 runs lost the new preamble's packet, without the magnitudes outside
the windows 6, and without the hold that the outside magnitude starts 2.

.. list-table:: Model studies (``sync_model.py --study NAME``)
   :header-rows: 1

   * - Study
     - Release 1.5 model
     - Release 1.6 model
   * - ``gain_steps``, 6 to 12 dB in STF segments 8 to 16, 8 packets each
     - every packet in segments 8 to 15 but one 12 dB step in segment 8
       (1.25 ppm); one 6 dB step of 8 lost inside the closing block
     - every packet in every cell
   * - ``lost_stf_then_preamble``, 200 runs each
     - 200, 200 and 199 at 3.3, 7.7 and 13.9 dB
     - 200, 200 and 200
   * - ``clean_streams``, ``stf_then_data``, ``stream_paths``,
       ``distance_labels``
     - 64 of 64 at each SNR; 435 packets, none late or off; as printed
     - the same output

The studies' scenes with four more seed offsets, and 48 packets for each step
in segments 15 and 16 (scratch runs, not in the tree), gave every gain-step
packet with every lane. Two of them were off by more than 1 ppm: a 12 dB step
in segment 13 (1.12 ppm, the same on the release 1.5 model) and one in
segment 11 (1.00 ppm, 0.04 on release 1.5, whose operands saturated there). Of
the 3,000 lost-STF runs two missed, one at 3.3 dB and one at 13.9 dB, both
also missed by release 1.5. The same gain-step scenes on the release 1.5 model
lost 16 to 31 packets per seed offset, most inside the closing block. Over 864
packets with every lane at each of two seed offsets, the offset error was
0.18 and 0.21 ppm RMS against release 1.5's 0.26 and 0.28, and 2 and 14
packets were more than 0.7 ppm off against 28 and 34.

The area
--------

The first form of the mends kept two registers for the held tests (a floor
latched at each segment end and the outside maximum) and carried each pass's
shift from the lane through the estimator's queue and read pipeline. Its
layout (from the uncommitted tree, sign-off ``--only slack,electrical``: setup
+33.3 ps, hold +7.1 ps) met every target but one: ``make check-cells`` found a
starting utilization of 53.2% against 52% with its 1 point of tolerance.

.. code-block:: text

   floorplan, the starting utilization             53.2%  (20294.6 um2 of cells)
        the starting utilization is 53.2%, not within 1.0 points of 52%

The held limit became one register, the lane now changes the shift a cycle
after the segment end so that the estimator can take it with the pass start,
and the 100 bits of each lane's stream timing that load at the segment end
moved onto a gated clock, which removes their enable multiplexers.

.. list-table:: Synthesis and floorplan
   :header-rows: 1

   * - RTL
     - Instances
     - Flip-flops
     - Area (um2)
     - Starting utilization
   * - Release 1.5 (``f9c9953``)
     - 107,558
     - 32,638
     - 21,071.5
     - 52.7%
   * - First form of the mends
     - 109,328
     - 32,894
     - 21,293.2
     - 53.2%
   * - One held limit, the shift taken at the pass start
     - 109,106
     - 32,750
     - 21,233.2
     - 53.0% (53.02, over by 0.02)
   * - Segment-end registers on a gated clock
     - 108,887
     - 32,750
     - 21,188.0
     - 52.9%

At global route the final RTL gave +15.0 ps of setup on ``clk_core`` and
+145.7 ps on ``clk_smp`` at SS, and +5.1 ps of hold at FF.

Sign-off
--------

``make signoff SIGNOFF_RUN_LANE=record`` on a clean clone of ``bcd0c8a``, with
an empty ``build/``, passed all 12 of its steps in 5,944 s, and the whole run
gave SIGNOFF PASS with 27 checks passed. The lock was not compared, since no
locked limits stood beside that clone. The run shared the machine with CI,
which made it slower than release 1.5's 2,859 s.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1695 s
   PASS  mutants      2 of 2 items passed, 4792 s
   PASS  rtl          7 of 7 items passed, 5342 s
   SIGNOFF PASS meadowlark_sync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS cells: SLVT 7.70% of 125025 logic cells (limit 25%), starting utilization 52.9% (target 52%)
   signoff: 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``f9c9953``)
     - Release 1.6 (``bcd0c8a``)
   * - Setup slack at SS, functional and capture
     - +39.6 ps
     - +42.5 ps
   * - Hold slack at FF
     - +7.5 ps
     - +7.3 ps
   * - Skew, ``clk_smp`` and ``clk_core`` at SS
     - 14.7 and 31.5 ps
     - 28.1 and 47.5 ps
   * - Largest insertion at mid arrival, SS
     - 298.6 ps
     - 334.5 ps
   * - Logic cells at the end, SLVT share
     - 122,258, 4.13%
     - 125,025, 7.70%
   * - Static IR drop, VDD and VSS
     - 2.14% and 1.61%
     - 2.13% and 1.61%
   * - Power on the workload at TT
     - 178.0 mW
     - 177.3 mW

The draw of mutants caught 26 of 30 and 18 of 20. Besides the four equivalent
survivors of release 1.5, it left ``higher_parts[2]`` inverted in lane 1 and
``level_stop`` stuck at 1 in the load of lane 0's ``held_limit``. Commit
``26fce2a`` adds case ``gain_step_down`` for the first, and the specification
argues the second equivalent. CI on ``26fce2a`` passed 7 of 7 steps in 2,822 s,
and its draw caught 27 of 30 and 18 of 20, the first now by run ``channels``. The largest insertion (on ``clk_smp``) and the
``clk_core`` skew rose by 36 and 16 ps against release 1.5, both within their
limits. The run did not separate the causes.

The release run, ``make final`` and then ``signoff run -j 12
signoff/meadowlark_sync.toml --release`` on a clean clone of ``a0998e9`` with
the locked limits beside it and an empty ``build/``, built the same final
netlist byte for byte and gave SIGNOFF PASS with 29 checks passed, lock and
record compared, and mutants 27 of 30 and 18 of 20.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked: the deck again drew 104 of the die's 516 windows.
