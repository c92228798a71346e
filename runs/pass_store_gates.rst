Pass store on gated clocks
==========================

The mends of release 1.3 raised the starting utilization from 52.2% to 54.0%
on the outline frozen at release 1.0, and ``make check-cells`` failed on it.
Synthesis gave 115,416 instances and 32,154 flip-flops, against 110,816 and
31,273 for the release 1.2 RTL. About 11,700 um2 of the 20,678 um2 of cells at
the floorplan are flip-flops at the size of their scan twin, so the cells that
serve the flip-flops are where area can go without touching the function.

Where the area was
------------------

The synthesized netlist of ``53d2a17`` showed two kinds of cell around the
flip-flops that cost more than the mends themselves:

* 19,207 ``AO32x1`` cells (2,240 um2), most of them enable and reset
  multiplexers in front of flip-flops, since the kit has no flip-flop with an
  enable pin.
* 17,858 inverters on flip-flop outputs (780 um2), since the kit's flip-flops
  have only an inverted output and synthesis keeps each register's polarity
  for the equivalence checks.

The largest group of enabled flip-flops is the pass store: each lane keeps
eight entries of 160 bits (a 16-bit tag and 144 bits of pass sums), 5,120
flip-flops in all, and each bit had its multiplexer and an inverter on its
feedback.

Three changes were measured by synthesis alone before one was laid out. The
utilization figures of the first three rows are estimates from the synthesis
area and the scan flops' extra area, not floorplans.

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Flip-flops
     - Synthesis area (um2)
     - Starting utilization
   * - None (``53d2a17``)
     - 115,416
     - 32,154
     - 21,726.2
     - 54.0% (floorplan)
   * - Synthesis free to drop or join constant and equal registers
     - 112,184
     - 31,472
     - 21,376.6
     - about 53.1%
   * - Gated clocks for the pass store and the FIFO words
     - 103,680
     - 32,154
     - 20,571.8
     - about 51.5%
   * - Gated clocks for the pass store alone (``cca84d1``)
     - 109,945
     - 32,154
     - 21,110.9
     - 52.7% (floorplan)

Freeing the registers would join the lanes' local copies of the stream
distance into one across the strip, which the RTL keeps apart on purpose, and
alone it leaves the utilization above 53%. Gating the FIFO words as well would
put 32 more gates into the ``clk_smp`` trees at 880 MHz for a result further
below 52% than the pass store alone is above it. The pass store alone was
laid out.

The change
----------

Each stream's four entries shift on a clock of their own, behind an integrated
clock gate whose enable is the stream's pass write. The entries then need no
enable multiplexer and no feedback. The gate's test enable is ``scan_mode`` and
``scan_en`` together, so the gates are open in shift. Scan stitching and the
chain check count a gate outside the clock controllers as part of the tree
above it, and the capture mask list masks the registers behind a gate whose
enable a masked register reaches. The design review's section on these gates
lists the cases behind each of these.

The bench's twelve runs pass on the RTL. The floorplan check gives:

.. code-block:: text

   synthesized netlist, before the scan flops      47.3%  (109929 cells)
   floorplan, the starting utilization             52.7%  (20090.2 um2 of cells)
   PASS scan chains: 8 of lengths 4017 4018, 2 lockup latches

The flow ran unchanged from the floorplan to the final layout in 6 minutes 52
seconds. At global route, setup slack was +28.1 ps on ``clk_core`` and
+32.9 ps on ``clk_smp`` at SS, and hold slack +7.0 ps at FF.

Sign-off
--------

The whole run on the new layout (``make signoff SIGNOFF_RUN_LANE=record`` on
``d941eec``, 12 threads) gave SIGNOFF PASS with 28 checks passed in 2,342 s and
wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 2342 s
   figures: bench_samples_per_cycle=8 bench_latency_cycles=113 synth_cells=1.0993e+05 ...
     power_mw=180.36 period_ns=1.1364 setup_slack_ns=0.03857 hold_slack_ns=0.009722
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``d08347f``)
     - Gated pass store (``d941eec``)
   * - Instances after synthesis
     - 115,416
     - 109,945
   * - Starting utilization
     - 54.0%
     - 52.7%
   * - Logic cells at the end
     - 126,996
     - 122,129
   * - Setup, SS, functional and capture
     - +35.1 ps
     - +38.6 ps
   * - Hold, FF
     - +7.1 ps
     - +9.7 ps
   * - Skew at SS, ``clk_smp`` and ``clk_core``
     - 26.1 and 25.2 ps
     - 7.6 and 26.5 ps
   * - Largest insertion at SS
     - 292.4 ps
     - 294.4 ps
   * - Static drop, VDD and VSS
     - 2.14% and 1.62%
     - 2.15% and 1.60%
   * - Power at TT on the workload
     - 188.6 mW
     - 180.4 mW
   * - Wire length
     - 613,220 um
     - 593,080 um

The project's checks on the same database passed: ``check-cells`` (SLVT 3.20%
of 122,129 logic cells, starting utilization 52.7%), ``check-clocks``, the
capture mask (2,349 registers) and the capture simulation (702 registers that
differ between phases, all masked), the pulse test, the X check, arbitration,
the status copy and the views with their boundary arcs. The scan shift test
failed at first, because its own chain tracer still took each gate as a clock
tree of its own and asked for lockup latches between gated and ungated flops.
The simulation itself shifted every chain correctly. With the tracer taking
the gates as the stitching does (``0e75e1f``), the test passed on the same
netlist.

The mutant draw of this run left four survivors: the two called equivalent in
the specification, bit 6 of the magnitude test in lane 0 and ``tracking_busy``
in lane 2. Cases ``magnitude_margin`` and ``busy_threshold`` of the
``channels`` run were added after it, and each fails on a copy of the RTL with
its mutant in that lane.

``make signoff`` on a clean clone of ``c7a9574``, which holds both new cases,
built the same final netlist and DEF (sha1 ``e2f80a475240`` and
``0f8f35b140e6``) after 386 s and took 2,630 s in all. All 12 steps passed,
and the whole run gave SIGNOFF PASS with 28 passed and the record compared
(17 of 17 figures). Its mutant draw catches 29 of 30 over the design and 19 of
20 in control logic. The two survivors are the ones that the specification
calls equivalent.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2184 s
           note: survivor 10 (all): rtl/regfile_64x64.v:13: ...
           note: survivor 97 (control): rtl/estimator_lane.v:461: ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff took 2630 s
   signoff: 12 passed, 0 failed

The clone had no locked limits beside it, so the lock check was not
applicable there. The run in the working tree compared the lock.

The release bars ran on a clean clone of ``8d30500`` beside the locked limits:
``make final`` from an empty ``build/`` took 416 s, and ``signoff run
signoff/meadowlark_sync.toml --release`` with 12 threads took 2,203 s more.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meadowlark_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of ``8d30500`` with an empty home) passed 7 of
7 steps in 1,125 s.
