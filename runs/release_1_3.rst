Release 1.3
===========

Release 1.3 mends seven faults that release 1.2 showed at its ports with
legal input, and corrects two written reasons of the sign-off configuration.
Because the correlator, the stream timing and the sequencer all change, the
block is laid out anew from its RTL rather than by a third ECO. The patches of
releases 1.1 and 1.2 are folded into ``rtl/`` and ``tb/`` first (``7a3ec8d``),
and ``make`` builds the block from the RTL to the GDS again. The ECO patches
in ``eco/``, the ECO scripts (``flow/functional_eco.tcl``,
``flow/eco_scan.tcl``, ``flow/eco_repair.tcl``, ``scripts/eco_cones.py``) and
the two ECO sign-off configurations stay in the tree outside the build and
CI. The Makefile of commit ``ef3e306`` builds and checks releases 1.1 and 1.2
with them.

The faults
----------

Each fault has a bench case or test that fails on the release 1.2 RTL
(``7a3ec8d``) and passes on release 1.3. Each was first shown on its own
change, with cases written in the preamble order of the time. With the merged
cases every one of the twelve bench runs fails on the release 1.2 RTL, most of
them because a standard preamble arms no lane there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - On release 1.2
     - On release 1.3
   * - Standard Golay order not detected
     - delays on the b branch, ``b6`` in the 32x46 file, ``LEAK.SHIFT`` 1 and
       ``MARKER.OWN`` 144 at reset (``10a0d4e``)
     - ``standard_sequence: 0 packets received, 2 expected``
     - both packets as expected, 130 cycles from the last STF sample
   * - Stream labels with paths one sample apart
     - labels from the largest sums of the two candidate windows
       (``fb92f3b``)
     - ``path_delays``: 16 errors, lane 0 reports 122 and 89 where 89 and 58
       were sent
     - pass
   * - Lane time 0 one segment late after a restart in Stopped
     - a restart word starts the lanes while the sequencer waits in Stopped
       (``9dc2d1f``)
     - ``MARKER_TIME 8048, expected 8176 with lane time 0 at line 64``, at
       each of the four delays from ``ENABLE`` to the first sample; 2448 for
       2576 after a core-domain reset released 8 ns before the gap
     - pass at every delay and release
   * - Restart late in a preamble, STF without CEF
     - arming magnitude at the previous coarse lag, marker shape condition
       and floor (``6b13e9e``)
     - ``restart_in_cef``: an unexpected packet at -48.4 ppm;
       ``stf_without_cef``: a packet from the data; ``reset_before_cef``: an
       unexpected packet
     - pass
   * - Stale lag after a lost STF
     - the fade test (``34522ea``)
     - ``lost_stf_arm3`` and ``lost_stf_arm4``: each marker 1,965 samples
       before the new CEF at -16.0 ppm, and no packet for the new preamble
     - pass
   * - Odd stream distance at 40 ppm
     - the marker's shape condition (``6b13e9e``)
     - ``odd_distance``: 18 packets of 24 preambles, from packet 2 on with the
       next preamble's timings
     - 24 of 24, each within 1 ppm
   * - Status snapshot torn by a core-domain reset
     - snapshot held while a copy is pending, with an RTL assertion
       (``e7f81a1``)
     - ``make status-copy``: 14 of 1,840 copy edges 0.950 ns after a snapshot
       change; the assertion fired 388 times over 400 resets
     - 0 of 1,628 copy edges within 1,000 ps

Integration
-----------

The four changes were made side by side and merged. Two findings came from
the merge itself:

* With ``LEAK.SHIFT`` 1 and the marker floor at half the highest peak, a lone
  stream at shifts 92 to 96 marked at ``C + 219`` to ``C + 351``, over the
  ``C + 165`` that the latency limit allows. The standard's order puts the
  end responses of such a stream at half of its peak, exactly on that floor.
  The floor is now three eighths of the highest peak. In the model a lone
  stream then marks between ``C - 95`` and ``C + 163`` at every shift, and 150
  STFs without their CEF gave 60 packets, one with a wrong offset (none with
  the half floor, 8 with a quarter).
* The arbitration test failed (``the latest threshold came 8 cycles after the
  segment end, not 11``), because the strong stream's coarse peak in
  ``weak_stream0`` had moved from the segment's last beat to lag 56. The case
  is placed 35 lines later, at lag 126, and the test passes.

Every case comment that states a concrete fact was checked against the merged
model's trace. ``lost_cef`` and ``stale_threshold`` had lost their corners and
were placed again (seeds 528 and 5403), and five comments got corrected
figures.

Layout
------

``make final`` on ``d08347f`` ran the unchanged flow from synthesis to the GDS
in about ten minutes. Synthesis gives 115,416 instances and 32,154 flip-flops,
against 110,816 and 31,273 for the release 1.2 RTL. The routed repair ended at
+29.8 ps setup and +5.3 ps hold in the functional mode, and +7.1 ps hold after
the shift-mode hold repair (486 hold buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO)
     - Release 1.3
   * - Instances after synthesis
     - 110,816 (RTL synthesized alone)
     - 115,416
   * - Logic cells at the end
     - 120,297
     - 126,996
   * - Starting utilization
     - 52.2% (release 1.0)
     - 54.0%
   * - Setup at SS, functional and capture
     - +23.3 ps
     - +35.1 ps
   * - Setup at SS, shift
     - +242.5 ps
     - +292.6 ps
   * - Hold, worst
     - +6.1 ps
     - +7.1 ps
   * - SLVT share
     - 6.24%
     - 4.56%
   * - Scan chains
     - 8 of 3,907 and 3,908 flops
     - 8 of 4,017 and 4,018 flops

Sign-off
--------

``make record SIGNOFF_THREADS=12`` ran the whole run in 2,189 s beside the
locked limits and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 596 s
   PASS  slack        54 of 54 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1936 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2139 s
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks ran on the same database beside it: views with the
boundary arcs and the LEF abstract, the capture mask list, scan shift, X
check, arbitration, status copy, the pulse test of the final netlist, capture
and the clock trees all passed. ``check-cells`` failed:

.. code-block:: text

   floorplan, the starting utilization             54.0%  (20678.2 um2 of cells)
   FAIL cells: SLVT 4.56% of 126996 logic cells (limit 25%), starting utilization 54.0% (target 52%)

CI (``.ci/run`` on a clean clone of ``087dc30`` with an empty home) passed 7 of
7 steps in 1,223 s.

What failed or went unchecked
-----------------------------

* The starting utilization misses 52% on the frozen outline, and stands in
  ``signoff/pending``. No smaller form of the mends has been tried.
* The mutant draw of this RTL left four survivors in control logic (the fade
  test's segment end and ``higher_parts`` in lane 2, ``tracking_busy`` in
  lane 2, and the estimator's ``accumulate``) and two over the whole design.
  The specification's Mutants section lists them.
* ``make signoff`` on a clean clone of ``5113811`` beside the locked limits,
  with an empty ``build/``, built the database after 370 s (its final netlist
  equals the one above, sha1 ``fd09546432c9``) and took 2,453 s in all: 11
  steps passed, among them the whole run, and ``check-cells`` failed on the
  starting utilization as above. ``signoff run --release`` was not run.
* Two of the survivors (the fade test's segment end and ``higher_parts`` in
  lane 2) are caught by the cases ``lost_stf_channel1`` and
  ``lost_cef_channel1``, added to the ``gap`` run after the whole run, on
  copies of the RTL with each mutation in lane 2. The sign-off mutant check has
  not run with them.
* Each fault's failing case was shown on its own change, with the cases of the
  time. On the release 1.2 RTL the merged cases fail every bench run, so the
  merged bench shows the faults only together with the Golay order.

Afterwards
----------

The starting utilization was then brought to 52.7% by putting the pass store's
entries on gated clocks, and the block was laid out again from the RTL
(``pass_store_gates.rst``). The whole run on that layout ran the mutant check
with the two ``gap`` cases above, and caught both of those survivors.
