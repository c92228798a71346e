Register file grid
==================

The sign-off run on commit ``7b143c0`` failed the static drop at the 32x46
register files:

.. code-block:: text

   drop/VDD  fail  4.0514 % (at most 3), 28.4 mV at u_lane0.u_corr.u_delay.u_macro (52.396, 99.744)
   drop/VSS  fail  4.2963 % (at most 3), 30.1 mV at u_lane2.u_corr.u_delay.u_macro (275.47, 98.976)

Cause
-----

The analysis gives each file its Liberty power plus the specification's
figure, so a 32x46 file draws 6.39 mW (9.1 mA) and a 64x64 or 128x64 file
8.0 mW (11.5 mA). It feeds that current into the middle of every supply rail
of the file, and the rails meet in the file's node. Before this change only
the core's M5 straps crossed the files, at their 5.4 um pitch. Over a 32x46
file that is one strap of each net, so each rail reached the grid through
one two-cut via up to 2.3 um from its middle.

We split the drop by layer from the analysis' own current report. Along the
path that carries the most current from the file's node up to M7, each
segment's current is multiplied by its resistance, which comes from the
layer's sheet resistance as the analysis sets it, the strap's width and the
cuts of each via by the kit's cut classes. The shares add up to the reported
drop within 0.01 mV.

.. list-table:: Drop by layer at the worst 32x46 file (mV)
   :header-rows: 1

   * - Layer
     - VDD before (lane 0)
     - VDD after (lane 2)
     - VSS before (lane 2)
     - VSS after (lane 1)
   * - M4 rail, feed to first cut
     - 8.46 (30%)
     - 2.74 (19%)
     - 13.39 (45%)
     - 1.42 (13%)
   * - V4
     - 7.86 (28%)
     - 0.80 (5%)
     - 6.83 (23%)
     - 1.42 (13%)
   * - M5
     - 2.60 (9%)
     - 0.58 (4%)
     - 0.00
     - 0.00
   * - V5
     - 2.63 (9%)
     - 0.76 (5%)
     - 2.29 (8%)
     - 0.95 (9%)
   * - M6
     - 1.93 (7%)
     - 4.31 (29%)
     - 5.47 (18%)
     - 4.96 (44%)
   * - V6
     - 0.63 (2%)
     - 0.72 (5%)
     - 0.43 (1%)
     - 0.31 (3%)
   * - M7 to M9
     - 4.25 (15%)
     - 4.78 (33%)
     - 1.67 (6%)
     - 2.10 (19%)
   * - Total
     - 28.36
     - 14.69
     - 30.07
     - 11.15

Fix
---

Each file now has M5 straps of 0.216 um over its body, in pairs at a pitch
of 1.056 um, three pairs on a 32x46 file and five on the larger ones. Each
strap meets every rail of its net with one bar of 8 cuts, and meets the
core's M6 straps with three bars of 8 cuts. The grid script finds the files
by their master's name and groups them by size and by the side that their
pins face, so that the straps keep 2 um clear of the pin edge and 0.6 um of
the other. A second bar on a rail would leave 7 nm of the via's M4 beside the
cuts, and the deck sees no other M4 there, because the files are black boxes
in the GDS.

The first try kept only 1.1 um clear of the pin edge, and the router left
three markers at one 128x64 file, where the wire on a data pin came too close
to the file's supply rail:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:net8280
       bbox = (405.4800, 19.4160) - (405.5160, 19.4400) on Layer M4

At 2 um the router left none. The files' places did not change. The drop
check on the new layout passed both rails:

.. code-block:: text

   drop/VDD  pass  2.099 % (at most 3), 14.7 mV at u_lane2.u_corr.u_delay.u_macro (275.362, 99.744)
   drop/VSS  pass  1.5936 % (at most 3), 11.2 mV at u_lane1.u_corr.u_delay.u_macro (152.89, 98.976)

Results
-------

The run after the change is on commit ``ee14e41``, which also holds the
registered ``res_tready``. Its layout was built before the grid script's
comments were rewritten, and the committed script gives the same supply wires
in the floorplan. The files' power in the analysis is the same within 0.1%.

.. list-table:: Worst static drop by rail and file size (mV, % of 0.7 V)
   :header-rows: 1

   * - Rail and file
     - Before (``7b143c0``)
     - After (``ee14e41``)
   * - VDD, 32x46
     - 28.36 (4.05%)
     - 14.69 (2.10%)
   * - VDD, 64x64
     - 19.62 (2.80%)
     - 9.40 (1.34%)
   * - VDD, 128x64
     - 15.63 (2.23%)
     - 11.17 (1.60%)
   * - VDD, standard cells
     - 10.00 (1.43%)
     - 10.36 (1.48%)
   * - VSS, 32x46
     - 30.07 (4.30%)
     - 11.15 (1.59%)
   * - VSS, 64x64
     - 19.67 (2.81%)
     - 7.72 (1.10%)
   * - VSS, 128x64
     - 14.74 (2.11%)
     - 6.62 (0.95%)
   * - VSS, standard cells
     - 9.10 (1.30%)
     - 9.69 (1.38%)
   * - Router markers
     - 0
     - 0

The M4 rail and its cuts no longer dominate. The largest remaining shares lie
in the core's M6 straps and above M7, and the worst 128x64 file on VDD, at
the east end of the strip, loses 8.0 of its 11.2 mV above M7.

Not checked
-----------

The routing and DRC checks of the sign-off command passed on the same layout
(0 router markers, 0 opens, 0 shorts). The deck ran on 104 of the die's 516
windows, which held 210 of the new bars of V4, and found no rule broken beyond
those that stock blocks break too.

Timing, the electrical checks and the rest of the sign-off run were not rerun
on this layout. At global route the flow read a setup WNS of +9.0 ps on
``clk_core``, against +41.9 ps in the flow on commit ``9361f7d`` without this
change, on a path in lane 3's estimator; whether the straps over the files
caused that is not known. The open item of the sign-off configuration for the
drop no longer has anything failing under it, and the drop check fails on it
for that reason alone.
