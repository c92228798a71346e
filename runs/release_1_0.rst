Release 1.0
===========

The release was built on commit ``e51b78e`` from a clean clone with an empty
``build/`` beside the locked limits, with ``make signoff`` and then ``signoff
run signoff/meadowlark_sync.toml --release``. ``make signoff`` took 86.7
minutes on this machine: the flow from synthesis to the views and the mask list
took about 10, the sign-off command's whole run 72 (``-j 3``) and the
project's own checks 4.

What led here
-------------

The whole run on ``7b143c0`` had failed four checks. Each was closed at its
cause, and each fix has its own record:

.. list-table::
   :header-rows: 1

   * - Check on ``7b143c0``
     - Cause
     - Fix
     - Record
   * - ``slack``, -17.2 ps at SS
     - ``res_tready`` fanned out to 64 beat enables inside its 500 ps budget
     - ``res_tready`` registered, the two beats in two entries
     - ``result_ready_register.rst``
   * - ``ir``, 4.05% on VDD and 4.30% on VSS
     - each 32x46 file's M4 rails reached the grid through one strap and a
       two-cut via
     - M5 straps of each file's own over its body, clear of the pin edge
     - ``register_file_grid.rst``
   * - ``gatesim``, final netlist from random start 1
     - the bench held ``res_tvalid`` to the mid-traffic reset latency at
       power-up, where the clock gate may start closed
     - the interface states both latencies and the bench checks each
     - ``gatesim_power_up.rst``
   * - ``electrical``, 513 ps on 10 scan enable pins
     - the scan enable tree was repaired under its own case analysis
     - the repair stage sets the case analysis aside while it repairs
     - ``first_routed_pass.rst``

Two faults were found on the way. The Liberty views had been written without
the routed wires (``timing_views_wires.rst``), and the outline had shrunk to
428.201 by 110.050 um when the result stream changed the synthesized area,
because the flow sized it from the utilization on every run. The flow now sets
the frozen die and core as fixed areas, and the floorplan check fails on any
other outline.

The run
-------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  crossings    11 of 11 items passed, 974 s
   PASS  rtl          7 of 7 items passed, 1195 s
   PASS  bench        18 of 18 items passed, 1544 s
   PASS  electrical   19 of 19 items passed, 1565 s
   PASS  slack        54 of 54 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 2258 s
   PASS  routing      6 of 6 items passed, 2299 s
   PASS  gatesim      24 of 24 items passed, 2873 s
   PASS  clocks       27 of 27 items passed, 3700 s
   PASS  drc          3 of 3 items passed, 3848 s
   PASS  mutants      2 of 2 items passed, 4188 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=111 synth_cells=1.0955e+05
     die_area_um2=47182 core_area_um2=44917 cell_area_um2=20734 wire_length_um=5.8659e+05
     power_mw=187.45 period_ns=1.1364 setup_slack_ns=0.036383 hold_slack_ns=0.006011
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   setup/func/SS   0.036383 ns, u_lane1.u_timing.coarse_threshold[0]$_DFFE_PP_/QN to u_lane1.u_timing.marker_sample[6]$_DFFE_PP_/D
   hold/shift/FF   0.006011 ns, smp_tdata[55] to u_lane1.input_data[23]$_DFF_P_/D
   drop/VDD        2.1386 % (at most 3), 15 mV at u_lane3.u_corr.u_delay.u_macro
   drop/VSS        1.6129 % (at most 3), 11.3 mV at u_lane1.u_corr.u_delay.u_macro
   mutants all     90 % (at least 85), 27 of 30 caught
   mutants control 80 % (at least 70), 16 of 20 caught

The project's own checks in the same ``make signoff`` all passed:

.. code-block:: text

   SCAN SHIFT PASS   (8 chains of 3,897 and 3,898 flops, 2 lockup latches)
   XCHECK PASS       (0 unknown control outputs)
   ARBITRATION PASS
   PULSE TEST PASS   (RTL and final netlist, 2,000 triggers per controller)
   CAPTURE PASS      (700 registers differ between phases, all of 2,242 masked)
   PASS clocks (skew 80 ps, insertion 350 ps at slow, scan trees within 3 cycles and 10000 ps): 33 checks
   PASS cells: SLVT 6.27% of 119905 logic cells (limit 25%), starting utilization 52.2% (target 52%)
   signoff: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7b143c0``
     - ``e51b78e``
   * - Verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at SS
     - -17.2 ps
     - +36.4 ps
   * - Hold, worst corner
     - +6.8 ps
     - +6.0 ps
   * - Static drop, VDD / VSS
     - 4.05% / 4.30%
     - 2.14% / 1.61%
   * - Gate-level simulation
     - 12 of 24 items
     - 24 of 24 items
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 27 of 30 / 16 of 20
   * - Lines / branches covered
     - 98.8% / 97.1%
     - 99.3% / 98.2%
   * - Instances after synthesis
     - 111,091
     - 109,553
   * - Die
     - 428.468 by 110.117 um
     - 428.468 by 110.117 um

The release bars
----------------

``signoff run signoff/meadowlark_sync.toml --release`` ran next in the same
clone, with nothing open in ``signoff/pending``, and took 70.4 minutes.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 2118 s
   PASS  gatesim      24 of 24 items passed, 2957 s
   PASS  drc          3 of 3 items passed, 3892 s
   PASS  mutants      2 of 2 items passed, 4210 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run, and the record check found all 17
within 2% of ``runs/signoff.csv``.

What was not checked
--------------------

The register files have typical-only timing views and the specification's power
figures, so the timing of paths through them, the power and the static drop
are estimates. The deck ran on 104 of the die's 516 windows, as the sign-off
command draws them. The crossing check leaves Gray coding and data stability to
the bench, and ``rtl`` rests 19 of 95,846 compare points on 20,000 random cycles
instead of a proof. Seven mutants survive (three over the whole design, four in
control logic), and the specification's verification section gives each its
reason. The pulse test file says "with local changes" because the run had
written ``runs/signoff.csv`` into the clone before the pulse test ran.

Closed since the first whole run
--------------------------------

Closed since the first whole run on ``7b143c0``: setup at SS (registered
``res_tready``), the static drop (M5 straps of each register file's own), the
gate-level start-up case (the interface states the power-up reset latency and
the bench checks it), the scan enable slews (repaired with the case analysis
set aside), the register file lead (reported with its hold cells), the marker
arbitration window (shown not to be exceeded, and tested), the scan enable
and scan mode trees (timed in the clock report), and the Liberty views, which
now carry the routed wires and are checked against flat timing.

The RTL was frozen at commit ``0e114e5``. One change followed, with a sign-off
report as its reason: ``res_tready`` is registered at the port (commit
``60e1f63``, ``result_ready_register.rst``).

Size
----

The first estimate was 50,000 instances with 14,500 flip-flops. The
correlators' delay lines, the FIFO words, the kept passes and the pipelines
that 1.0 GHz needs come to about 31,000 flip-flops, so the block synthesizes to
about 110,000 instances even at the smallest window of 8 lags, which was chosen
because it comes nearest the estimate. The specification's size section
corrects the planned size to about 111,000 instances after synthesis and
121,000 at the end. The design was neither padded nor cut, and the locked size
bar (1.5 times 100,000 cells) holds.
