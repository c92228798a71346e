First routed pass and sign-off in every mode
============================================

The flow now goes from the RTL to the GDS: clock tree, global and detailed
route, a scripted repair on the routed database, filler cells, the final
database and the GDS merge, and the hand-off views. The sign-off command then
ran whole, with the functional, shift and capture modes each timed at the slow,
typical and fast corners. This record follows the runs that took the block
there and what each one changed.

Detailed routing
----------------

The first detailed route ended with 819 violations, 811 of them in two
128x64 files, along the pin edge of each:

.. code-block:: text

   [WARNING DRT-9910] 819 violations are left after 5 rounds; this layout does not close.
     33 at ( 105.57 18.77 ) - ( 105.68 19.99 ): pins or wires hemmed in by obstructions or supply wires

The files' pins are 24 nm squares at the file's edge, with the supply rails
48 nm inside. Of the 16 files, only the two whose pins an M5 track crossed
near the middle (16 and 12 nm from the inner edge) failed; there the router
set its via on the pin, and the via's M4 reached the rails. The floorplan now
moves a file by whole sites towards its pin side until no M5 track crosses its
pins more than 10 nm from the inner edge. The next route ended with no
violation, and so has every route since.

Crossings and the reset bypass
------------------------------

The crossing check showed the raw ``core_rst_n`` at 941 core registers in the
functional mode. Synthesis had given the bypass multiplexer of the reset
synchronizer a consensus term that case analysis cannot close, as it had done
to the clock multiplexer before. The bypass is now an AO22 cell, and the check
finds the reset only at the synchronizers' first stages. This was the last RTL
change, and the RTL is frozen from it.

The first whole run
-------------------

The first whole sign-off run was on the layout of commit ``0e114e5`` (core
403.3 by 100.4 um). Setup and hold in the functional and capture modes were
met at every corner, and so were the clocks, the constraints, equivalence,
LVS, routing and power. It failed on these, each then mended:

.. code-block:: text

   FAIL  structure    fail unread_input: paddr[0], paddr[1]
   FAIL  crossings    fail unlisted/func: 8 crossings ... to scan_out[0] (scan_clk) ...
   FAIL  electrical   fail slew/func/SS: 10 pins over; worst rebuffer1929/A 0.334 ns (at most 0.32)
   FAIL  slack        fail hold/shift/SS: -0.052849 ns, scan_in[0] to u_lane0.u_fifo.entry_inverted[5][32]$_DFFE_PP_/SI
   FAIL  drc          fail rule/V6.S.1-2-3: 12568 of 'Min. spacing between V6 : 45nm'
                      fail rule/M7.W.2: 12 of 'Max. horizontal width of M7 : 640nm'
   FAIL  ir           fail drop/VDD: 4.4907 % (at most 3), 31.4 mV at u_lane1.u_corr.u_delay.u_macro

* The two low address bits are not decoded, as the interface says, and the
  configuration lists them. The last flop of each chain reaches ``scan_out``,
  which is strobed only in shift mode, and the configuration lists those eight
  crossings with that reason.
* The flow repairs the functional mode only, so nothing had repaired hold from
  the ports that the tester drives in shift mode. The new repair stage times
  shift mode on extracted wires and adds hold buffers there, after a slew
  repair in the functional mode with 20 ps in hand under the 320 ps limit.
* M6 and M8 both run along the strip, and their stacked vias left V6 bar cuts
  34 nm apart and an M7 pad as long as the strip. The grid now joins them
  through M7 straps of 0.544 um at a pitch of 16 um, with the V6 cuts at a
  pitch of 0.34 by 0.078 um.
* The drop is worst at the register files. The analysis feeds each file's
  power into the grid near its middle, through the few M4 to M5 vias of one
  supply rail, so a 1.5 mW file drops 31 mV while the standard cells drop at
  most 2%. Denser M5 straps over the files, at a pitch of 1.08 um, blocked the
  router at the pin edges (50 violations left) and were taken out again.

The run on commit ``96b9860``, with the M7 straps at a pitch of 16 um and the
repair aiming 60 ps under the slew limit, cleared the deck's rules and the
crossings, and left these:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 8.0261 % (at most 3), 56.2 mV at u_lane0.u_accum.u_history_odd.u_macro
   FAIL  electrical   fail slew/func/SS: 15 pins over; worst rebuffer1951/A 0.3766 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.003118 ns, res_tready to u_result.beat[40]$_DFFE_PP_/D
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed

* The slew misses all lie on the buffer tree of ``scan_en``, which case
  analysis holds constant in every mode, so neither the flow's repairs nor the
  repair stage saw a transition there. The clock tree hook now repairs that
  tree and the one of ``scan_mode`` with their case analysis set aside. A try
  that did this in the repair stage instead left the tree's new buffers far
  from their loads, at 534 ps.
* The repair stage read +19 ps on the ``res_tready`` path, so it now keeps 25 ps
  of setup in hand.
* With M7 straps every 16 um, each M6 strap carried its current up to 8 um to
  the next one. At the M6 pitch of 5.4 um the drop fell to 4.1% on VDD and
  4.3% on VSS, the lowest of the grids tried, and its worst points lie at the
  32x46 files. A wide pair of M5 straps across the middle of each file, where
  the analysis feeds the file's power in, had not lowered it (9.3% with the
  M7 straps at 16 um), and was taken out.

The whole run with ``make signoff`` on commit ``7b143c0`` ended in SIGNOFF FAIL
with 23 checks passed:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1: BENCH FAIL, after: ERROR at 3.250 ns: res_tvalid not low during core_rst_n
   FAIL  electrical   fail slew/func/SS: 10 pins over; worst u_lane3.u_timing.disarm_pulse$_SDFF_PP0_/SE 0.5131 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.01723 ns, res_tready to u_result.beat[6]$_DFFE_PP_/D; 14 of 63971 endpoints miss
   FAIL  ir           fail drop/VDD: 4.0514 % (at most 3), 28.4 mV at u_lane0.u_corr.u_delay.u_macro
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

* The repair of the scan enable tree at the clock tree had not held after
  routing. The repair stage now sets the case analysis of ``scan_mode`` and
  ``scan_en`` aside while it repairs their limits (21 slew misses, 51 buffers),
  and a run of the electrical, slack and routing checks on commit ``51ccfdd``
  passed electrical 19 of 19 and routing.
* The setup miss from ``res_tready`` grew from -3.1 to -17.2 ps. The path
  carries two hold buffers that the flow's repair put on the port, and the
  repair stage, which no longer repairs hold in the functional mode, keeps it.
  A registered ``res_tready`` or hold budgets at that port are the next steps.
* The final netlist fails every bench run from random start 1, where
  ``res_tvalid`` is still high three clock edges into ``core_rst_n``; the other
  random starts, the all-ones start and the synthesized netlist pass. The run
  on commit ``96b9860`` passed from every start. A start-up of the clock
  controller's gate from an arbitrary state is suspected but not shown.
* The project's own checks passed but for the register file lead: skew 7.2
  and 25.6 ps, insertion at most 281.6 ps, SLVT 4.79%, starting utilization
  52.3%, scan shift through all eight chains, the capture simulation (700
  registers differ over six phases, all of them masked), the pulse test and
  the X check.

Starting utilization
--------------------

The project's own cell check found the floorplan at 58.0%, against the
specification's 52%. The flow sized the core on the synthesized netlist before
the flops became scan flops, which the plan counts. The swap now comes before
the outline is sized, and the core grew from 403.3 by 100.4 um to 424.4 by
105.8 um. The floorplan stands at 52.3% and the placed design at 53.2%.

Clock trees
-----------

On the new outline, at SS and measured by ``scripts/check_clocks.tcl`` on the
final layout's parasitics, ``clk_smp`` reaches its registers between 263.6 and
274.7 ps (skew 11.1 ps) and ``clk_core`` between 253.9 and 278.7 ps (skew
24.7 ps). With the late derate the largest insertion is 303.6 ps, under the
350 ps limit either way. Seven of the 16 register files lead their driving
registers by less than the 35 ps that the fast corner needs (the south files
of lanes 0 and 3 and two of lane 1), because the highest tap below the tree's
root gives too little, and their input hold is met by hold buffers instead.

.. list-table:: Figures by run (ps; setup at SS and hold at FF, functional mode)
   :header-rows: 1

   * - Figure
     - First route (``78fe538``)
     - Reset bypass (``0e114e5``)
     - New outline (``0a6943c``)
   * - Core (um)
     - 402.9 by 100.4
     - 403.3 by 100.4
     - 424.4 by 105.8
   * - Setup WNS at global route, ``clk_core`` / ``clk_smp``
     - +47.9 / +190.9
     - +60.0 / +167.5
     - +37.3 / +144.6
   * - Hold WNS at global route
     - +6.2
     - +6.1
     - +5.3
   * - Router violations
     - 819
     - 0
     - 0
   * - Instances at global route
     - 120,885
     - 120,806
     - 120,516
