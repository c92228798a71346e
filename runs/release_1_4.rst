Release 1.4
===========

Release 1.4 mends four faults that release 1.3 showed at its ports with legal
input, all in the lanes' stream timing. The mends add about 600 flip-flops,
which would have put the starting utilization near 55% on the frozen outline,
so each FIFO entry was moved onto a gated clock of its own, as the pass store's
entries were at release 1.3. The block is laid out anew from the RTL, and the
ECO scripts and patches of releases 1.1 and 1.2 stay in the tree outside the
build and CI (the Makefile of commit ``ef3e306`` runs them).

The faults
----------

Each fault has a bench case that fails on the release 1.3 RTL (``af2b53b``,
built with the new bench) and passes on release 1.4. The 48 earlier cases are
written again byte for byte by the new model.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - On release 1.3
     - On release 1.4
   * - Two streams whose paths differ by two samples do not arm
     - the stability count takes any coarse lag in the two label windows
       (``7f6492a``)
     - ``path_difference: 0 packets received, 2 expected``
     - both packets, every lane used, each stream at its own path, 113 cycles
       from the last STF sample
   * - Stream labels swapped for a distance within ``W / 2`` of 64
     - a lag counts for a label window only on its side of ``P + 64``
       (``7f6492a``)
     - ``distance_near_half``: lane 0 reports 32 and 97 where 97 and 32 were
       sent, ``MARKER_STREAM`` 0
     - pass
   * - A preamble less than a segment after a lost STF marked at the old lag
     - the fade test at ``P`` and against the highest peak, the coarse lag
       outside the windows, and the half-segment totals (``7f6492a``,
       ``832d0e5``, ``45c2846``)
     - ``preamble_after_lost_stf``: ``MARKER_TIME`` 1,752, 2,064 samples
       before the new CEF, ``TIMING`` 88 in every lane where 103 was sent,
       ``OFFSET`` +15.42 ppm for -16.8 ppm sent
     - both new preambles marked at ``C + 127`` within 0.03 ppm
   * - Data after an STF without its CEF marked with a wrong offset
     - the fade test at ``P`` and against the highest peak (``7f6492a``)
     - ``data_after_stf``: a packet marked at ``C + 254`` in the data, then
       an unexpected second packet
     - only the whole preamble's packet, within 0.02 ppm

Each case was also run on copies of the model. The first form of the third
mend compared the whole segment's total with the segment before. With the old
lag at 88 and 15 samples of noise, as reported, that left the marker at the old
lag at 36 of the 64 placements of the old lag in the segment, because the new
preamble's partial correlations ahead of the first sample at the old lag fell
mostly in the segment after the test. Testing each half segment found the new
preamble at all 64 placements (``832d0e5``). The release 1.3 model fails at all
64.

.. list-table:: Model studies (``sync_model.py --study NAME``)
   :header-rows: 1

   * - Study
     - Release 1.3 model
     - Release 1.4 model
   * - ``stream_paths``, 16 preambles each, every lane used and each stream at
       its own path
     - paths 0 and 1 apart: 16; 2 apart: 0; 3 apart: 0
     - paths 0, 1 and 2 apart: 16; 3 apart: 0
   * - ``distance_labels``, lanes with swapped labels of 32
     - ``W = 8``: 27, 27, 31 at ``d`` of 62, 63, 65; ``W = 24``: 27 to 32 at
       58 to 66
     - 0 at every distance from 60 to 68 (``W = 8``) and 54 to 74 (``W = 24``)
   * - ``lost_stf_then_preamble``, new preambles with their own packet
     - 136 of 200
     - 188 of 200
   * - ``stf_then_data``, 720 STFs
     - 1 packet after ``C + 165``, 1 offset 1 ppm or more off
     - none
   * - ``gain_steps``, 6 packets each
     - all kept
     - all kept but a 9 dB step at the 11th STF segment (0 of 6)

The area
--------

.. list-table:: Synthesis
   :header-rows: 1

   * - RTL
     - Instances
     - Flip-flops
     - Area (um2)
   * - Release 1.3 (``af2b53b``)
     - 109,945
     - 32,154
     - 21,110.9
   * - Whole-segment total test (``7f6492a``)
     - 112,532
     - 32,326
     - 21,435.7
   * - Half-segment totals with a copy of their own (``832d0e5``)
     - 116,092
     - 33,034
     - 21,960.9
   * - Half totals in the held total, registered fade limit, FIFO entries
       on gated clocks (``da6dfc9``)
     - 108,126
     - 32,754
     - 21,162.4

The first half's total now uses the registers that hold the segment's total
for the ratio job, which has finished reading them well before the middle of
the segment, and the fade limit is one register where two 33-bit shifts were.
The FIFO gates remove the enable multiplexer of 3,328 flip-flops.

The flow ran unchanged from the floorplan to the final layout. The floorplan
check gave a starting utilization of 52.9% (20,162.6 um2 of cells), within the
check's point of 52%, and 55.3% at the end. At global route, setup slack was
+19.8 ps on ``clk_core`` and +104.9 ps on ``clk_smp`` at SS, and hold slack
+5.3 ps at FF.

Sign-off
--------

``make signoff SIGNOFF_RUN_LANE=record`` on a clean clone of ``da6dfc9`` beside
the locked limits, with an empty ``build/``, built the database in 456 s and
passed all 12 steps in 2,823 s. The whole run gave SIGNOFF PASS with 28 checks
passed and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 2111 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=113 synth_cells=1.0811e+05 ...
     power_mw=177.17 period_ns=1.1364 setup_slack_ns=0.037757 hold_slack_ns=0.006925
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from the held total to ``faded`` in lane 3,
through the check of the first half's total.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``c7a9574``)
     - Release 1.4 (``da6dfc9``)
   * - Instances after synthesis
     - 109,945
     - 108,126
   * - Starting utilization
     - 52.7%
     - 52.9%
   * - Logic cells at the end
     - 122,129
     - 121,978
   * - SLVT share
     - 3.20%
     - 4.98%
   * - Setup, SS, functional and capture
     - +38.6 ps
     - +37.8 ps
   * - Setup, SS, shift
     - +171.1 ps
     - +248.8 ps
   * - Hold, FF
     - +9.7 ps
     - +6.9 ps
   * - Skew at SS, ``clk_smp`` and ``clk_core``
     - 7.6 and 26.5 ps
     - 28.6 and 32.2 ps
   * - Largest insertion at SS, mid and late derate
     - 294.4 and 320.6 ps
     - 329.1 and 356.8 ps
   * - Hold cells on register file inputs
     - 0
     - 6 (lane 1)
   * - Static drop, VDD and VSS
     - 2.15% and 1.60%
     - 2.15% and 1.61%
   * - Power at TT on the workload
     - 180.4 mW
     - 177.2 mW
   * - Wire length
     - 593,080 um
     - 607,450 um
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 18 of 20

The FIFO gates add a level to the ``clk_smp`` tree, and both fast trees came
out about 30 ps deeper, so the largest insertion at mid arrival, which the
specification holds to 350 ps, is now 329.1 ps. With the late derate it is
356.8 ps. The register files now lead their driving registers by 34.0 to
58.1 ps at FF, and lane 1's three core-domain files got six hold cells.

The project's checks on the same database passed: ``check-cells``,
``check-clocks``, the views with their boundary arcs (10 arcs within 5 ps at
each corner) and LEF, the capture mask (2,353 registers) and the capture
simulation (713 registers that differ between phases, all masked), the scan
shift test (8 chains of 4,092 and 4,093 flip-flops), the pulse test of the
netlist, the four-state check, arbitration and the status copy. CI on a clean
clone of ``da6dfc9`` with an empty home passed 7 of 7 steps in 1,124 s.

Mutants
-------

The draw of this run left six survivors: the two called equivalent in the
specification, and four new ones. ``total_checked`` stuck at 1 got case
``lost_stf_early_lag`` in the ``gap`` run, which fails on a copy of the RTL
with the mutant and passes on the RTL. For bit 10 of the address in the decode
of ``HOLDOFF`` the ``registers`` run now reads every listed address with one
address bit above the map set. That read failed on a copy of the RTL whose
whole ``HOLDOFF`` decode ignored bit 10, but the drawn mutant changes only
``address_configuration``, which refuses a write only at a listed address, so
it is equivalent and survived the release run. The other two are equivalent as
well: a carry bit of the multiplier whose third operand is constant 0 there,
and ``half_end`` without ``valid_1``, since a beat with lag pair 31 and
``valid_1`` low comes only while the lane is stopped. The specification's table
gives the reasons.

Release bars
------------

``signoff run -j 12 signoff/meadowlark_sync.toml --release`` on a clean clone of
``65530e8`` beside the locked limits, after ``make final`` from an empty
``build/`` (390 s, the same netlist and DEF as the ``make signoff`` run), gave
SIGNOFF PASS with 29 checks passed, the lock and the record compared (17 of 17
figures), in 2,720 s in all. Its mutants caught 27 of 30 and 18 of 20, with the
five equivalent survivors left. CI on a clean clone of ``65530e8`` with an empty
home passed 7 of 7 steps in 1,059 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2221 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
