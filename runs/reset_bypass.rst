Reset bypass in synthesis
=========================

With the stream-timing products pipelined, placed ``clk_core`` still missed by
137.3 ps (TNS -3,369 ps), spread over stream timing, the accumulator's leaky sum,
the offset estimator and the sequencer. The synthesis log showed the cause:
synthesis cannot carry ``scan_mode = 0`` through the reset synchronizers' scan
bypass, took the path from ``core_rst_n`` through that bypass as its worst
path, judged the clock out of reach and relaxed every path, so adders came out
as ripple chains.

Synthesis now treats the three reset ports as false paths for its own timing
only. Placement and the sign-off command still time them under the
constraints' ``set_max_delay`` bounds.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - WNS (ps)
     - TNS (ps)
   * - Before
     - -137.3
     - -3,369
   * - After
     - -45.5
     - -677

All remaining failing endpoints lay in the sequencer, on paths from the lane
markers at the east end to its lane-time comparison.
