Release 1.1 hand-off
====================

Release 1.1 was built on commit ``4dcfe7e`` from a clean clone with an empty
``build/``, with ``make signoff SIGNOFF_THREADS=4``. That one command built
release 1.0 from the RTL to the GDS and its views, applied the
``LAST_MARKER`` patches to a copy, synthesized it, ran the ECO on the release
1.0 final database, wrote the ECO's views and both capture mask lists, and then
ran the sign-off command's whole run and the project's checks on each
configuration. The clone lay in a folder with no locked limits beside it, so
both whole runs in it report the lock check as not applicable.

``signoff run signoff/meadowlark_sync_last_marker.toml --release`` then ran
from a second clean clone of ``4dcfe7e`` beside the locked limits, whose
``build/`` is the first clone's, so that the lock was compared and the release
bars applied to the same database. ``signoff lock`` there gave LOCK PASS
(0 of 1 locked files missing or changed).

Both configurations gave SIGNOFF PASS in ``make signoff``, which passed all
16 of its steps, and the ECO configuration also under the release bars. The
ECO's figures equal those of run D in the working folder
(``last_marker_eco.rst``), and the pulse tests found both final netlists'
clock controllers unchanged, so the build repeats from the commit.

The release bars
----------------

The run took 140 minutes at ``-j 4`` beside ``make signoff``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 484 s
   PASS  slack        54 of 54 items passed, 3249 s
   PASS  gatesim      24 of 24 items passed, 7496 s
   PASS  drc          3 of 3 items passed, 8183 s
   PASS  mutants      2 of 2 items passed, 8390 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=112 synth_cells=1.1118e+05 die_area_um2=47182
     core_area_um2=44917 cell_area_um2=20772 wire_length_um=5.921e+05 power_mw=187.38 period_ns=1.1364
     setup_slack_ns=0.023257 hold_slack_ns=0.006109 timed_endpoints=1.9258e+05 exceptions=23
     excepted_endpoints=34950 max_delays_ns=11
   SIGNOFF PASS meadowlark_sync-last_marker: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D, working folder, ``cffa9fe``
     - Hand-off, ``4dcfe7e``
   * - Setup at SS, worst mode
     - +23.3 ps
     - +23.3 ps
   * - Hold, worst mode and corner
     - +6.1 ps
     - +6.1 ps
   * - Cells added, removed, resized, moved
     - 331, 90, 0, 0
     - 331, 90, 0, 0
   * - Nets rerouted
     - 792
     - 792
   * - Frozen items
     - 5 of 5
     - 5 of 5
   * - Power at TT
     - 187.4 mW
     - 187.4 mW
   * - Wire length
     - 592,100 um
     - 592,100 um
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Lines / branches covered
     - 99.3% / 98.2%
     - 99.3% / 98.2%

The project's checks on the ECO database
----------------------------------------

Each ran by its make target in the hand-off clone, after the ECO database was
built:

.. code-block:: text

   SCAN SHIFT PASS   (8 chains of 3,904 and 3,905 flops, 7 lockup latches)
   XCHECK PASS       (0 unknown control outputs)
   ARBITRATION PASS
   PULSE TEST PASS   (RTL and final netlist)
   CAPTURE PASS      (719 registers differ between phases, all of 2,261 masked)
   PASS clocks (skew 80 ps, insertion 350 ps at slow, scan trees within 3 cycles and 10000 ps): 33 checks
   PASS cells: SLVT 6.26% of 120146 logic cells (limit 25%), starting utilization 52.2% (target 52%)

``make eco-views`` wrote the ECO's views, and its boundary-arc check found 10
arcs within 5 ps at each corner.

Release 1.0 in the hand-off
---------------------------

Release 1.0 reached its GDS 11 minutes after the start and the ECO's final
database 14 minutes later. Its whole run gave the release's figures: setup
+36.4 ps at SS in the functional and capture modes, hold +6.0 ps in shift at
FF, power 187.45 mW, static drop 2.14% on VDD, wire length 586,595 um, 119,905
placed cells. The record check found all 17 recorded figures within 2% of
``runs/signoff.csv``. The pulse test found the final netlist's controllers
unchanged (sha1 ``2dd8b21441be``, as in release 1.0), so
``tests/pulse/result.rst`` now names the clean commit.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3735 s
   PASS  mutants      2 of 2 items passed, 7811 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Mutants were 28 of 30 and 19 of 20 in control logic, against 27 and 16 in the
release run on ``e51b78e``, because the bench gained four cases after that run
for the mutants that it had left alive.

The project's checks on release 1.0 in the same command all passed: scan
shift (8 chains of 3,897 and 3,898 flops), X check, arbitration, the pulse
test of the RTL and the final netlist, capture with its mask list, clocks (33
checks) and cells (SLVT 6.27% of 119,905 logic cells).

The ECO configuration in make signoff
-------------------------------------

``make signoff`` then ran the ECO configuration's whole run on the same
database, which gave SIGNOFF PASS with the lock not applicable in that clone,
and the ECO checks again by their make targets:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 620 s
   PASS  slack        54 of 54 items passed, 3169 s
   PASS  drc          3 of 3 items passed, 8728 s
   PASS  mutants      2 of 2 items passed, 8854 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync-last_marker: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every ECO check passed again there (scan shift, X check, arbitration, pulse
test, capture, clocks, cells), and the command closed with::

   signoff took 18466 s
   signoff: 16 passed, 0 failed

The whole command took 345 minutes from the empty ``build/``, most of it in
the two whole runs, which shared the machine with the release-bar run, a CI
run and the ECO checks.

What was not checked
--------------------

The register files have typical-only timing views and no characterized
power, so timing through them, the power and the static drop are estimates.
The deck ran on 104 of the die's 516 windows, and LVS traces metal and vias to
the cells' pins, since the kit has no LVS deck. ``rtl`` rests 17 of 96,017
compare points on 20,000 random cycles. The ECO's goals were set after the
first ECO layout was seen (``last_marker_eco.rst``), and the model and RTL
still differ where a lane disarms at the end of a segment whose last beat
holds its marker (the specification's verification section).
