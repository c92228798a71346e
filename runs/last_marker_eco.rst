Release 1.1: the LAST_MARKER register as an ECO
===============================================

Release 1.1 adds the read-only register ``LAST_MARKER`` at 0x02C and puts
``SEQUENCE`` into bits 31:24 of ``LAST_OFFSET``, as a functional ECO on the
release 1.0 final database. The RTL and bench changes stand as patches in
``eco/last_marker/``; make applies them to a copy (``make eco-source``),
synthesizes the copy with the release settings, finds the cones that differ
from the database (``make eco-cones``) and runs the ECO script
(``flow/functional_eco.tcl`` with ``flow/eco_scan.tcl``) on the release 1.0
final database. The sign-off configuration is
``signoff/meadowlark_sync_last_marker.toml``.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Endpoints whose cone changed
     - 85
     - ``build/last_marker/cones.txt``
   * - Cells copied from the resynthesized netlist
     - 255, with 57 new registers (38 on the ``clk_core`` tree, 19 on the
       ``pclk`` tree)
     - ECO report, ``build/last_marker/route/eco.rpt``
   * - Lockup latches and scan link buffers
     - 5 latches, 14 buffers
     - ECO report
   * - Cells added, removed, resized, moved
     - 331, 90, 0, 0
     - sign-off ``frozen``, run D
   * - Nets rerouted
     - 792
     - sign-off ``frozen``, run D
   * - Scan chains
     - 3,897 to 3,898 flops before, 3,904 to 3,905 after
     - ECO log, ``make eco-scan-shift``

The 90 removed cells are the gates of the old ``prdata`` and ``pslverr`` cones
that drove nothing once the new cones took their loads. No release 1.0 cell
was resized or moved: the repair stage of the ECO found no slew or timing
report that called for it.

Targets of the ECO
------------------

The configuration's ``[[goal]]`` limits are 345 cells added, 0 cells moved and
1,400 nets rerouted, from the patch's 255 copied cells and 57 registers with
allowance for latches and buffers where the stitching crosses trees and reaches
far. They were written into the configuration with the layout fixes of the
first ECO runs (commit ``cb13ebc``), not before the first run, so they are an
estimate from the patch made after the first layout was seen.

.. list-table::
   :header-rows: 1

   * - Goal
     - Estimate (limit)
     - Result, run D
   * - ``cells_added``
     - 345
     - 331
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,400
     - 792

Runs
----

Each is the sign-off command's whole run on the ECO configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Cause and fix
   * - A
     - before ``6fb3e26``
     - SIGNOFF FAIL
     - A chain was cut at the first buffer or inverter after a flop, which
       handed that cell's functional loads to the new register
       (``res_tdata[33]`` differed in ``equiv`` and ``gatesim``); new registers
       named with plain brackets broke the parasitics and power of 147 nets;
       lockup latches were not allowed. Fixed in ``a366ab5`` and ``6fb3e26``:
       a chain is cut only at the pin that takes its bit, the database's
       escaped names are kept, and the configuration allows the ECO's lockup
       latches.
   * - C
     - ``6fb3e26``
     - SIGNOFF FAIL, 28 passed, ``slack`` failed
     - Setup -693 ps at SS in the functional and capture modes, on 2
       endpoints, from ``eco_last_marker_lockup_4`` to the ``SI`` of
       ``u_regs.snapshot[62]``. The stitching had put APB registers at the
       end of chains that end on the ``clk_smp`` tree, behind a ``clk_smp``
       lockup latch. The constraints bound clk_smp to clk_core and clk_core
       to pclk, but not clk_smp to pclk, since the design has no such path,
       so the link was timed at the nearest edges of two unrelated periods.
       Fixed in ``cffa9fe``: a register goes to a chain's end only where the
       chain ends on the tree just before its own, and the later trees
       choose first.
   * - D
     - ``cffa9fe``
     - SIGNOFF PASS, 29 passed
     - Not applicable: ``antenna`` (the kit has no antenna rules),
       ``rebuilt`` (no view is committed), ``levels`` (flat block),
       ``faults`` (none listed), ``record`` (run with ``--record``, which
       wrote the ECO's figures to ``signoff.csv``)

   * - E
     - ``2ddf4ec``, the database of run D
     - SIGNOFF PASS, 30 passed, with ``--release``
     - The release bars on the working folder; the record check compared
       17 of 17 figures with run D's record, each within 2%. Not
       applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults``

Report lines of run D::

    PASS  frozen       5 of 5 items passed, 287 s
    PASS  slack        54 of 54 items passed, 1441 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS meadowlark_sync-last_marker: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check of run D, against the release 1.0 final DEF: pins, outline,
placement and clock tree 0 changes each outside the listed exceptions, which
allow 90 placement changes (the removed cells) and 62 clock tree changes (the
57 new registers and the 5 lockup latches); no exception names a cell that
did not change.

Timing before and after
-----------------------

Slack in ps, the sign-off command's own extraction with 5% OCV. Release 1.0
is the rebuild below, whose figures equal those of the release run on
``e51b78e``; release 1.1 is run D.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, 1.0
     - Setup at SS, 1.1
     - Hold at FF, 1.0
     - Hold at FF, 1.1
   * - Functional
     - +36.4
     - +23.3
     - +7.1
     - +7.1
   * - Capture
     - +36.4
     - +23.3
     - +7.1
     - +7.1
   * - Shift
     - +269.1
     - +268.9
     - +6.0
     - +6.1

The worst setup path of release 1.1 is new: from
``u_lane3.u_corr.stage_path[2].a2_line[10]``, the last flop of chain 2, to the
``D`` of ``eco_last_marker_lockup_5``, a ``clk_smp`` path with +23.3 ps. The
next is the release's own worst path, +36.5 ps into
``u_lane1.u_timing.marker_sample[6]``. Hold at SS is +20.5 ps and at TT
+11.4 ps in every mode.

Other figures of run D: power 187.4 mW at TT (1.0: 187.5 mW), static drop
2.14% on VDD, wire length 592,100 um (1.0: 586,595 um), 0 router markers,
11 of 11 crossing items, mutants 28 of 30 and 19 of 20 in control logic,
lines 99.3% and branches 98.2%.

The project's checks on the ECO database
----------------------------------------

Run on ``cffa9fe`` after run D, each with its make target: ``eco-scan-shift``
(8 chains of 3,904 and 3,905 flops, every bit), ``eco-xcheck``,
``eco-arbitration``, ``eco-pulse-netlist`` (``tests/pulse/result_last_marker.rst``),
``eco-capture`` with the mask list regenerated from the ECO database,
``eco-check-clocks`` (33 checks), ``eco-check-cells`` (SLVT 6.26% of 120,146
logic cells), ``check-lef`` on the abstract, and ``eco-views`` with the
boundary-arc check (10 arcs within 5 ps at each corner). Each passed.

Report lines of run E::

    PASS  frozen       5 of 5 items passed, 468 s
    PASS  slack        54 of 54 items passed, 1815 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS meadowlark_sync-last_marker: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 rebuilt with the routed repair in a hook
----------------------------------------------------

The repair stage of release 1.0 (``flow/eco.tcl``) now keeps to OpenROAD's
commands and calls the router's own routed repair through a hook under
``tools/``. Release 1.0 was rebuilt with it from an empty ``build/`` in the
working folder (RTL and flow as at ``cffa9fe``) and its configuration run
without ``--record``, so that the record check judged the rebuild against the
figures of the release run on ``e51b78e``::

    PASS  slack        54 of 54 items passed, 1544 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +36.4 ps and hold +6.0 ps, as in the release run.
The project's checks on the rebuilt database (``scan-shift``, ``xcheck``,
``arbitration``, ``capture``, ``check-clocks``, ``check-cells``, ``views``
with its boundary-arc and abstract checks) passed as well.

What is unchecked or open
-------------------------

* The release 1.1 hand-off on ``4dcfe7e`` is recorded in
  ``release_1_1.rst``. Its figures equal run D's.
* The ECO's goals were set after the first layout was seen (above).
