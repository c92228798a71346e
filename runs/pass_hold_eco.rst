Release 1.2: kept passes held from the marker to the select, as an ECO
======================================================================

Release 1.2 fixes every lane's passes at the marker, as the specification's
pass selection states, as a functional ECO on the release 1.1 final database.
The RTL and bench changes stand as patches in ``eco/pass_hold/``, applied after
those of ``eco/last_marker/`` to a copy of the sources (``make
pass-hold-source``). The copy is synthesized with the release settings, its
cones are found against the release 1.1 database (``make pass-hold-cones``),
and the ECO script of release 1.1 runs on that database with one more step,
``flow/eco_repair.tcl``, which places and drives the new cones. The sign-off
configuration is ``signoff/meadowlark_sync_pass_hold.toml``.

Tests before the change
-----------------------

The new cases went into the ``gap``, ``smp_reset``, ``core_reset`` and
``registers`` runs, so the bench keeps its twelve runs. On the release 1.1 RTL
the two cases of the fault fail, as do the sample-domain reset case, whose
first packet is the same fault:

.. code-block:: text

   ERROR at 21971.250 ns: lost_cef_last_beat packet 0: 000c7e0065feebf3 00fe00fe00fe00fe, expected 000c7e007fff6cca 00fe00fe00fe00fe
   ERROR at 26232.250 ns: lost_cef_other_lane packet 0: 000c6e003f00f9ee 00ee00ee00ee00ee, expected 000c6e007fff8d45 00ee00ee00ee00ee
   ERROR at 11245.250 ns: reset_smp_report packet 0: 000aac007f004fd4 00ac00ac00ac00ac, expected 000c7e0177ffab27 00fe00fe00fe0000

``LANES_USED`` (beat 0, bits 30:27) reads 0xC and 0x7 where the model gives
0xF. The release 1.1 synthesized and final netlists give the same two lines
in the ``gap`` run, from each of the sign-off command's four starts (three
random and all ones), in a ``gatesim`` run of that bench on the release 1.1
database; every other case of the run passes there. On release 1.2 every run passes, the new cases included. The hold cases
were each run on a copy of the 1.2 RTL without one safeguard:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.1
     - 1.2
     - Held to a select, restart of armed lanes only
     - Held to the rearm, restart of armed lanes only
     - Every disarm held to a select
   * - ``lost_cef_last_beat``, ``lost_cef_other_lane``
     - fail
     - pass
     - pass
     - pass
     - pass
   * - ``disarm_then_gap``
     - pass
     - pass
     - fail
     - fail
     - pass
   * - ``holdoff_gap``
     - pass
     - pass
     - fail
     - fail
     - pass
   * - ``rearm_after_disarm``
     - pass
     - pass
     - fail
     - fail
     - fail
   * - ``reset_smp_report``
     - fail
     - pass
     - fail
     - fail
     - fail
   * - ``reset_core_report``, ``reset_apb_report``
     - pass
     - pass
     - pass
     - pass
     - pass

A marker dropped by a restart between marker and select, as first planned for
case B, cannot occur: a gap or a sample-domain reset reaches the lanes only with
the restart word, 64 beats on, while the select follows the marker by about 12
cycles. ``disarm_then_gap`` covers the nearest case that can occur, a disarm
held with no marker pending and then a gap. No RTL copy fails
``reset_core_report``; ``reset_apb_report`` fails on a copy whose sequencer
stays in Report when ``ENABLE`` falls. The lane assertion (no kept pass in a
disarmed lane that holds no disarm) fails every run on a copy whose held
disarm is released without clearing the passes.

The known mutant ``tracking_restart`` inverted in lane 3 survived the first
cases. A copy of the 1.2 RTL with it passed all twelve runs, and of about 1,400
single-packet model cases three had lane 3 win with a marker in the first beats
of a segment, where the mutant moved only the hand-over by 1 to 2 cycles. The
mutant's threshold then turned out to be low, not only late, in any segment
whose last two beats both raise the running maximum in consecutive cycles,
provided that ``MARKER.COARSE`` has a bit set in its low pair. A model of the
mutant's threshold found no changed packet in the 19 undisturbed cases of the
generator, nor in 40 cases of two streams 1 to 3 lags apart. With
``MARKER.COARSE`` chosen to flip a test, 41 model runs of 30 such cases gave
10 changed packets, but in each the bench's timing check fails on the design
too, because the weaker stream's window holds the stronger peak. A preamble
whose CEF is lost, followed by a stronger one at a lag 2 higher, gave 5
changed packets in 45 model runs of 120 cases. The design passes the bench's
checks in three of those cases, and two of them are now ``stale_threshold`` and ``stale_threshold_margin`` in the
``channels`` run. Both pass on the 1.2 RTL and fail on the mutant copy:

.. code-block:: text

   ERROR at 25778.250 ns: stale_threshold packet 0: 0007fe037f0050eb 00fe00fc00fc00fc, expected 000efe017f005006 00fe00fe00fe00fe
   ERROR at 25778.250 ns: stale_threshold packet 0: MARKER_TIME 2046 is on no Gb response of a stream sent with the CEF at 3943
   ERROR at 30984.250 ns: stale_threshold_margin packet 0: 000aff037f00501f 00ff00ff00ff00ff, expected 000b7f007f004c7a 00ff00ff00ff00ff

In ``stale_threshold`` lane 3's threshold is 8, 28, 42, 54 and 62 below the
design's in segments 14 to 18, and its Gb sample of 2,455 at lane time 2,046
passes against 2,447 where the design's test (2,455) fails. The case has no
margin in the design, so ``stale_threshold_margin`` repeats the fault with
its sample 12 below the design's threshold and 22 above the mutant's. The cases
are in the release 1.2 bench only, since releases 1.0 and 1.1 keep their
benches.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Endpoints whose cone changed
     - 92 (24 new registers, the kept-pass valid bits, the taken entries and
       their flags)
     - ``build/pass_hold/cones.log``
   * - Cells copied from the resynthesized netlist
     - 231, with 24 new registers, all on the ``clk_core`` tree
     - ECO report, ``build/pass_hold/route/eco.rpt``
   * - Drive of the new cones
     - 58 new cells upsized, 27 buffers (15 on the outputs of new cells
       that have no larger drive, 12 on release nets for their new loads)
     - ECO log
   * - Lockup latches and scan link buffers
     - none, 22 buffers
     - ECO report
   * - Scan chains
     - 3,904 to 3,905 flops before, 3,907 to 3,908 after
     - ECO log

Per lane the change costs 6 flip-flops (``held``, ``held_wait`` 2:0,
``ended_segment`` 1:0) and about 58 gates of the 231; the sequencer adds one
gate for ``marker_pending``.

Targets of the ECO
------------------

The configuration's ``[[goal]]`` limits were committed with the first patch, in
commit ``26900eb``, before the first ECO layout: at most 320 cells added, from
the patch's 240 copied cells and 24 registers with room for latches and
buffers, 0 cells moved, and 1,000 nets rerouted. The patch was changed once
after that (below), which brought the copied cells to 231, and the goals were
kept.

.. list-table::
   :header-rows: 1

   * - Goal
     - Estimate (``26900eb``)
     - Result
   * - ``cells_added``
     - at most 320
     - 304
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 1,000
     - 734

Layouts
-------

Each layout took 1 to 3 minutes, and each was judged by the sign-off
command's ``slack``, ``electrical``, ``frozen`` and ``goals`` checks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Cells added
     - Setup at SS
     - Slew
   * - 1 (``26900eb``)
     - the patch as committed first, with the discard gating each lane's
       taken entries
     - 276
     - -92.3 ps, ``u_seq.best_boundary[3]`` to ``u_lane1...taken[3]``
     - 14 pins over, worst 0.352 ns (limit 0.32)
   * - 2
     - the lane's select held back instead (patch of ``9b4a584``)
     - 277
     - not run
     - not run
   * - 3
     - a buffer on every new wire over 40 um
     - 344
     - -68.6 ps, 7 endpoints, all ``taken``
     - met
   * - 4
     - new cells placed at the median of the release cells that drive or
       take them, then 3
     - 362
     - +11.4 ps
     - met
   * - 5
     - new cells upsized where the kit has a larger drive, buffers only
       where it has none and on release nets
     - 304
     - +23.3 ps (the release 1.1 path)
     - met

In layout 1 the new cones took the pass selection's last stages. Synthesis of
the changed RTL builds each entry's sign bit of ``T - tag`` with a full adder
(``FAx1``), and the ECO placed it at the mean of all its neighbours, which
pulled it half way to the centre by the select line. It then drove 5.4 fF at
0.23 ns slew into the rest of the cone, 220 ps for one cell. The release
drivers that gained far loads (such as a lane's ``disarm_pulse``) broke the
slew limit. Layout 3 showed that buffers alone cost too many cells and still
left the adders far away. Layout 4 placed each new cell at the median of the
release cells that drive its inputs or take its outputs, which put the adders
beside the pass store, and layout 5 drives the remaining long wires with the
new cells' own larger sizes. A trial of the router's timing repair with every
release cell kept was dropped, because it resized 447 cells and removed an ECO
cell despite the kept set.

The release 1.1 database was built again on this machine before the ECO, and
its ECO report is the same as before (331 added, 90 removed, 638 nets, chains of
3,904 and 3,905 flops). The one line added to ``flow/functional_eco.tcl``
sources the drive step only when the 1.2 rules name it.

Whole run
---------

The configuration's whole run (``make pass-hold-record``, 4 threads, on
``e3c3f27``, the ``[[allow]]`` entry fixed after an earlier start found the
1.2 lockup-latch pattern matching nothing) had passed 25 checks and failed
none when this record was written, 2 hours 25 minutes in: lock, placement,
size, structure, grid, design, frozen, lvs, equiv, crossings, power,
electrical, parasitics, slack, corners, bench, coverage, ir, rtl, macros,
exceptions, clocks, constrained, sdc and routing. Its mutants, gate-level
runs, DRC windows, antenna and record checks were still running, so the run
has no verdict here and ``runs/signoff.csv`` has no release 1.2 rows yet.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 592 s
   PASS  slack        54 of 54 items passed, 5090 s
   PASS  bench        18 of 18 items passed, 5223 s
   PASS  coverage     3 of 3 items passed, 5558 s

The project's checks of the 1.2 database all passed: ``pass-hold-scan-shift``
(8 chains of 3,907 and 3,908 flops), ``pass-hold-xcheck``,
``pass-hold-arbitration``, ``pass-hold-pulse-netlist``, ``pass-hold-capture``
(31,259 registers compared, 719 differ between phases, all masked, 2,261
masked in all), ``pass-hold-check-clocks`` (33 checks), ``pass-hold-check-cells``
(SLVT 6.24% of 120,297 logic cells) and ``pass-hold-views`` (10 boundary arcs
within 5 ps at each corner, 6 abstract checks).

Not run
-------

``make signoff`` of the three releases from a clean checkout beside the locked
limits, whose time is bounded at five hours, and the ``--release`` run
of the 1.2 configuration have not run. ``make signoff`` now builds the three
databases one after the other and runs each release's checks in a lane of its
own, but that has not been timed.
