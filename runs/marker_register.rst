Lane markers at the centre
==========================

After the reset-bypass fix, the 34 failing ``clk_core`` endpoints all ended in
the sequencer's marker arbitration. The worst started at lane 3's marker
register at the east end, drove 17 fF towards the centre and passed about 11
levels of a 16-bit lane-time comparison:

.. code-block:: text

   u_lane3.u_timing.marker_sample -> u_seq.best_boundary   slack -45.5 ps

The sequencer now registers the markers, their streams, lane times and the lane
timings once at the centre before the arbitration. This costs one cycle of
latency, which the bench measures as 148 cycles in the late-marker case against
the limit of 160.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before (ps)
     - WNS after (ps)
   * - ``clk_core``
     - -45.5
     - +30.0
   * - ``clk_smp``
     - +183
     - +214.7
   * - hold at FF, ``clk_core``
     - -10.8
     - -5.4

Hold at the fast corner is left to hold repair after the clock tree, which is
not built yet.
