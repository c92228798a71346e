Release 1.5
===========

Release 1.5 mends three faults that release 1.4 showed at its ports with legal
input, all in the lanes' fade test. Two came from release 1.4's own mend: the
test of the half-segment totals fired on a clean lone stream at the closing
-Ga128 block and on a gain step late in the STF. The third is the stale lag
after a lost STF, which the half totals did not stop in every geometry. The
half totals are gone, and a rise of the input level now stops the marker
tests. The block is laid out anew from the RTL by the unchanged flow, and the
ECO scripts and patches of releases 1.1 and 1.2 stay in the tree outside the
build and CI (the Makefile of commit ``ef3e306`` runs them).

The faults
----------

Each fault has a bench case that fails on the release 1.4 RTL (``f56ba12``,
built with the new bench) and passes on release 1.5. The 53 earlier cases are
written again byte for byte by the new model.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - On release 1.4
     - On release 1.5
   * - A lone stream at 25 dB loses preambles or lanes
     - no half-total test (``e28dfd3``)
     - ``clean_stream: 4 packets received, 8 expected``
     - 8 packets at ``C + 151``, every lane used, within 0.06 ppm
   * - A 9 dB gain step in the 11th STF segment loses the packet
     - no half-total test; the level rise waits for the sample at ``P``
       (``e28dfd3``)
     - ``gain_step_late: 0 packets received, 3 expected``
     - 3 packets at ``C + 95``, within 0.44 ppm
   * - A preamble 83 samples after a lost STF marked at the old lag
     - the level-rise flag, the magnitude outside the windows and the check
       at ``P`` (``e28dfd3``, ``100a274``)
     - ``stale_lag``: ``MARKER_TIME`` 1,752, 2,132 samples before the new
       CEF, ``TIMING`` 88 where 43 was sent
     - the new preamble marked at ``C + 127`` within 0.03 ppm

The first form of the level flag compared the fast mean with a moving slow
mean. A step of gain ``g`` then raises the ratio well below ``g``, because the
slow mean follows it, so only steps of about 8.5 dB flagged, and in the model
a preamble 7.7 dB stronger after a lost STF was still marked at the stale lag
in 1 of 300 runs. The slow mean held at each segment end fixed that, but its
flag fell and rose again while the means settled after a 6 dB step, and the
second rise, in the CEF, disarmed a lane. A lane now takes one rise while
armed (``ed57df1``, ``100a274``). In the RTL the release at a segment end also
met the next sample at ``P`` when ``P`` lay in lag pair 63, and started a second
check that the model did not make. Case ``lost_cef_last_beat`` showed it, and
the beat of a release now starts no check.

.. list-table:: Model studies (``sync_model.py --study NAME``)
   :header-rows: 1

   * - Study
     - Release 1.4 model
     - Release 1.5 model
   * - ``clean_streams``, one stream at every eighth shift, 15 to 30 dB
     - not in the release 1.4 model; the same scenes gave 60, 55, 55 and 52
       of 64
     - 64 of 64 at each SNR
   * - ``gain_steps``, 6 to 12 dB in STF segments 8 to 16, 8 packets each
     - not in the release 1.4 model; the same scenes lost most steps of 7.5
       dB or more in segments 9 to 14
     - every packet in segments 8 to 15 but one 12 dB step in segment 8
       (1.25 ppm, operands saturated); one 6 dB step of 8 inside the
       closing block
   * - ``lost_stf_then_preamble``, 200 runs
     - 188 of 200 at 13.9 dB
     - 200, 200 and 199 of 200 at 3.3, 7.7 and 13.9 dB
   * - ``stf_then_data``, ``stream_paths``, ``distance_labels`` and the
       earlier studies
     - as printed
     - the same output

The area
--------

.. list-table:: Synthesis
   :header-rows: 1

   * - RTL
     - Instances
     - Flip-flops
     - Area (um2)
   * - Release 1.4 (``da6dfc9``)
     - 108,126
     - 32,754
     - 21,162.4
   * - Level flag against the moving slow mean, half totals removed
       (``e28dfd3``)
     - 107,337
     - 32,566
     - 21,035.5
   * - Held slow mean, one rise per arming (``100a274``)
     - 107,558
     - 32,638
     - 21,071.5

The floorplan check gave a starting utilization of 52.7% (20,060.1 um2 of
cells) and 55.4% at the end. At global route, setup slack was +26.1 ps on
``clk_core`` and +67.3 ps on ``clk_smp`` at SS, and hold slack +5.9 ps at FF.

Sign-off
--------

The first ``make signoff SIGNOFF_RUN_LANE=record`` on a clean clone of
``04f82df`` passed 11 of its 12 steps, with SIGNOFF PASS (28 passed) in the
whole run. ``views`` failed its boundary arcs at the slow corner:

.. code-block:: text

   prdata[0]/late             420.6     420.1      -0.5
   prdata[0]/early            289.7     275.5     -14.2 FAIL
   FAIL: 1 of 10 arcs differ by more than 5 ps or have no path

The earliest path runs from a configuration register through an ``OA332x1``
whose inputs ``B2`` and ``B3`` share the register's net. The view writer times
such inputs as switching together and took 24.0 ps for that cell, where flat
timing and the sign-off timer take each input's own arcs and give 37.7 ps.
Synthesis leaves about 18,000 cells with two inputs on one net. At release 1.4
the ten arcs agreed within 5 ps. The views are now written with each input on its
own arcs (``2de25e5``, ``20e86e3``), and the arc reads 289.8 ps. Writing the views
with OpenSTA was tried and put arcs 11 to 197 ps off. A second run on
``7d60293`` was lost when the machine ran out of memory beside the mutant
benches below.

``make signoff SIGNOFF_RUN_LANE=record`` on a clean clone of ``f9c9953``
beside the locked limits, with an empty ``build/``, built the database in 361 s
and passed all 12 steps in 2,859 s. The final netlist and DEF equal those of
the ``04f82df`` run. The whole run gave SIGNOFF PASS with 28 checks passed and
wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 2216 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=113 synth_cells=1.0754e+05 ...
     power_mw=177.98 period_ns=1.1364 setup_slack_ns=0.039602 hold_slack_ns=0.007469
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``highest`` to ``floor_threshold`` in
lane 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``da6dfc9``)
     - Release 1.5 (``f9c9953``)
   * - Instances after synthesis
     - 108,126
     - 107,542
   * - Starting utilization
     - 52.9%
     - 52.7%
   * - Logic cells at the end
     - 121,978
     - 122,258
   * - SLVT share
     - 4.98%
     - 4.13%
   * - Setup, SS, functional and capture
     - +37.8 ps
     - +39.6 ps
   * - Setup, SS, shift
     - +248.8 ps
     - +333.8 ps
   * - Hold, FF
     - +6.9 ps
     - +7.5 ps
   * - Skew at SS, ``clk_smp`` and ``clk_core``
     - 28.6 and 32.2 ps
     - 14.7 and 31.5 ps
   * - Largest insertion at SS, mid and late derate
     - 329.1 and 356.8 ps
     - 298.6 and 324.8 ps
   * - Register file lead at FF, and hold cells on their inputs
     - 34.0 to 58.1 ps, 6
     - 8.3 to 49.0 ps, 28
   * - Static drop, VDD and VSS
     - 2.15% and 1.61%
     - 2.14% and 1.61%
   * - Power at TT on the workload
     - 177.2 mW
     - 178.0 mW
   * - Wire length
     - 607,450 um
     - 601,639 um
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20

The project's checks on the same database passed: ``check-cells``,
``check-clocks``, the views with their boundary arcs (10 arcs within 1.2 ps at
each corner) and LEF, the capture mask (2,533 registers) and the capture
simulation (624 registers that differ between phases, all masked), the scan
shift test (8 chains of 4,078 flip-flops), the pulse test of the netlist, the
four-state check, arbitration and the status copy.

Mutants
-------

The draw of the ``04f82df`` run caught 27 of 30 and 15 of 20. Besides the four
survivors called equivalent in the specification, it left four in the
level-rise logic: the test of the magnitude outside the windows stuck at 0 for
the even lags of lane 0 and for the odd lags of lane 1, and in lane 3 the check
at ``P`` that never starts (``~level_decided`` inverted, or the reset of
``level_checking`` by ``leaving`` inverted). The first two were run in the
model over 4,000 lost-STF geometries, which gave one hit each, and then over
seeds of a case with that geometry. A lone stream that reaches lane 3 one
sample early, with a 9 dB gain step, catches the other two in the model in
every one of eight seeds. Each mutant was then applied by hand to its own lane
in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case (run)
     - On the mutated copy
   * - ``in_mag_even > level_limit`` stuck at 0, lane 0
     - ``stale_lag_outside_even`` (``gap``)
     - ``MARKER_TIME`` 1,971, on no Gb response of the preamble with its CEF
       at 3,945, ``TIMING`` 51 where 14 was sent
   * - ``in_mag_odd > level_limit`` stuck at 0, lane 1
     - ``stale_lag_outside_odd`` (``gap``)
     - ``MARKER_TIME`` 2,040, with its CEF at 4,013, ``TIMING`` 120 where 85
       was sent
   * - ``~level_decided`` inverted, lane 3
     - ``gain_step_lane_skew`` (``channels``)
     - ``MARKER_LANE`` 0 at lane time 2,777, expected 3 at 2,776
   * - ``leaving`` inverted in the reset of ``level_checking``, lane 3
     - ``gain_step_lane_skew`` (``channels``)
     - the same

The RTL passes all twelve runs with the three cases (``08bb1e2``), and the
draw of the ``f9c9953`` run catches 27 of 30 and 19 of 20, with only the four
equivalent survivors left.

Release bars
------------

``signoff run -j 12 signoff/meadowlark_sync.toml --release`` on a clean clone of
``9758043`` beside the locked limits, after ``make final`` from an empty
``build/`` (372 s, the same netlist and DEF as the ``make signoff`` run), gave
SIGNOFF PASS with 29 checks passed, the lock and the record compared (17 of 17
figures), in 2,746 s in all. Its mutants caught 27 of 30 and 19 of 20, with the
four equivalent survivors left. CI on a clean clone of ``9758043`` with an
empty home passed 7 of 7 steps in 1,122 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The register files keep their typical-only views, the deck ran on 104 of the
die's 516 windows, and LVS traces metal to the cells' pins, as before. The
stale-lag case reproduces the reported failure with 83 samples of noise
between the lost STF and the new preamble. With 84 or 85 samples, and the new
main path at lag 44 or 45, the release 1.4 model gave the new preamble its own
packet in every seed tried, so the case uses 83.
