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
