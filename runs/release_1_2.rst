Release 1.2 hand-off
====================

Release 1.2 was built on commit ``dddce86`` from a clean clone beside the
locked limits, with an empty ``build/``, by ``make signoff
SIGNOFF_THREADS=4``. That one command built release 1.0 from the RTL to the
GDS, the release 1.1 ECO on its final database and the release 1.2 ECO on
that one, and then ran each release's views, capture mask list, whole run and
project checks in three lanes side by side. Because the clone lay beside the
locked limits, every whole run compared the lock. ``signoff run
signoff/meadowlark_sync_pass_hold.toml --release`` ran on the same database in
the same clone.

The three databases were built after 940 s, and each equals the working
folder's (the final DEFs of 1.0 and 1.2 are the same apart from their
headers). The pulse tests found each final netlist's clock controllers
unchanged (release 1.2 sha1 ``d563bf5d1f09``), so the three files in
``tests/pulse/`` now name the hand-off commit.

Releases 1.0 and 1.1
--------------------

Both whole runs gave SIGNOFF PASS with the lock compared, and their figures
lie within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 2933 s
   PASS  gatesim      24 of 24 items passed, 6034 s
   PASS  drc          3 of 3 items passed, 6783 s
   PASS  mutants      2 of 2 items passed, 6955 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 858 s
   PASS  slack        54 of 54 items passed, 2994 s
   PASS  gatesim      24 of 24 items passed, 6372 s
   PASS  drc          3 of 3 items passed, 7146 s
   PASS  mutants      2 of 2 items passed, 7320 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync-last_marker: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is the one database that was rebuilt on this machine after a line
was added to ``flow/functional_eco.tcl``, and its figures are those of its
release (setup +23.3 ps, hold +6.1 ps, 331 cells added).

Release 1.2
-----------

The release 1.2 whole run in ``make signoff`` was killed by the kernel's
out-of-memory handler 6 minutes in, after 8 checks had passed. The release-bar
run had been started beside the three lanes as soon as the databases were
built, and the four whole runs together exceeded the machine's 47 GB; the
release-bar run was killed as well. The other 30 steps of the command passed,
and it ended with::

   signoff took 10125 s
   signoff: 30 passed, 1 failed

Once the command had ended, ``make pass-hold-signoff-run`` (the lane's own
step) and the release-bar run started again side by side on the same
database, at 7 cores each. Both were in their first checks, which load the
design in several tools at once, and memory reached 42.4 GB within seven
minutes; the release-bar run was killed again. The lane's run went on and had
passed 14 checks (lock, size, placement, structure, grid, design, frozen,
crossings, lvs, electrical, parasitics, slack, corners and equiv) when it was
stopped after 44 minutes, so that the release-bar run could have the machine
alone at 14 cores:

The release-bar run took 52 minutes and gave SIGNOFF PASS with the lock and
the record compared:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  slack        54 of 54 items passed, 1221 s
   PASS  gatesim      24 of 24 items passed, 2594 s
   PASS  drc          3 of 3 items passed, 2600 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=112 synth_cells=1.108e+05 die_area_um2=47182
     core_area_um2=44917 cell_area_um2=20794 wire_length_um=5.9982e+05 power_mw=187.43 period_ns=1.1364
     setup_slack_ns=0.023259 hold_slack_ns=0.006078 timed_endpoints=1.9272e+05 exceptions=23
     excepted_endpoints=35014 max_delays_ns=11
   SIGNOFF PASS meadowlark_sync-pass_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of the whole run on ``4cc8681``. Mutants were 28 of 30
and 19 of 20 in control logic, and the three survivors are those that the
specification's verification section argues equivalent.

Every project check of the 1.2 lane passed in ``make signoff``:

.. code-block:: text

   SCAN SHIFT PASS   (8 chains of 3,907 and 3,908 flops, no lockup latch added)
   XCHECK PASS       (0 unknown control outputs)
   ARBITRATION PASS
   PULSE TEST PASS   (RTL and final netlist)
   CAPTURE PASS      (31,259 registers compared, 719 differ between phases, all masked, 2,261 masked in all)
   PASS clocks (skew 80 ps, insertion 350 ps at slow, scan trees within 3 cycles and 10000 ps): 33 checks
   PASS cells: SLVT 6.24% of 120297 logic cells (limit 25%), starting utilization 52.2% (target 52%)

``make pass-hold-views`` wrote the views, whose boundary-arc check found 10
arcs within 5 ps at each corner, and the LEF check passed its 6 checks.

Time and memory
---------------

The command took 169 minutes, within the five hours asked of it, but with the
release 1.2 whole run cut short it does not show the time of all three.
Memory, sampled once a minute, decides how many whole runs fit. Two at 4 cores
each, in their later checks, reached 41 GB of the machine's 47, and two at 7
cores, both in their first checks, passed 42 GB within seven minutes before
one was killed. Three whole runs side by side therefore do not fit beside the
project's checks. The release 1.0 and 1.1 whole runs took 117 and 122 minutes
side by side, ending 146 and 152 minutes after the start, and their checks
took 14 and 16 minutes more. ``make signoff`` now starts the release 1.2 whole
run only when one of the other two has ended, after its lane's own checks.
With a release 1.2 whole run of 55 to 120 minutes (14 and 4 cores), the command
would end between about 200 and 270 minutes, but the changed command has not
been run end to end.

``make signoff`` end to end on ``ffbc36f``
------------------------------------------

``make signoff SIGNOFF_THREADS=4`` then ran once more, alone on the machine,
from a clean clone of ``ffbc36f`` beside the locked limits with an empty
``build/``, in the form that starts the release 1.2 whole run once another
whole run has ended. A CI run (8 of 8 passed, 1,109 s) ran beside the release
1.2 whole run for 18 of its minutes. Every step passed, and the command ended
with::

   signoff took 18958 s
   signoff: 31 passed, 0 failed

All three whole runs gave SIGNOFF PASS with the lock compared, and their
figures equal those of the first hand-off and of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS meadowlark_sync-last_marker: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 532 s
   PASS  slack        54 of 54 items passed, 5857 s
   PASS  gatesim      24 of 24 items passed, 9376 s
   PASS  drc          3 of 3 items passed, 10096 s
   PASS  mutants      2 of 2 items passed, 10325 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync-pass_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 gave setup +36.4 ps and hold +6.0 ps, release 1.1 +23.3 ps and
+6.1 ps, and release 1.2 +23.3 ps and +6.1 ps. Every project check of the
three lanes passed again, with the figures above (SLVT 6.27%, 6.26% and
6.24%; clocks 33 checks each).

The command took 316 minutes, 16 over the five hours asked, so that target
is missed in this form. The databases were built after 1,156 s, the release
1.0 and 1.1 whole runs took 109 minutes each side by side (6,520 s and
6,567 s), and the release 1.2 whole run started after 8,618 s. At 4 cores,
with the machine otherwise nearly idle, it took 172 minutes (10,325 s), where
it took 52 to 55 minutes at 14 cores. Memory peaked at 39.9 GB with two whole
runs and at 25.8 GB with the release 1.2 run alone.

``make signoff`` now starts the release 1.2 whole run once both other whole
runs have ended, and gives it ``SIGNOFF_LATE_THREADS`` = 12 cores
(``8fe9ce0``). With the release 1.2 run at about 55 minutes, the command
would end after about 200 minutes, but that form has not been run end to
end.

What was not checked
--------------------

The register files have typical-only timing views and no characterized
power, so timing through them, the power and the static drop are estimates.
The deck ran on 104 of the die's 516 windows, and LVS traces metal and vias to
the cells' pins, since the kit has no LVS deck. ``make signoff`` with the
release 1.2 whole run at 12 cores has not been run end to end.
