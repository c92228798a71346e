Timing views without wires
==========================

The first run of the boundary arc check on the Liberty views of the final
layout failed every arc at the slow corner. ``flow/views.tcl`` wrote the views
right after extraction, but the router's timer sees extracted wires only once
the SPEF is read back, and the script never read it (see Tools, Notes on the
views). Flat timing of the netlist without its SPEF gave the view's figures to
within 0.5 ps, so each view had been timed on pin capacitances alone.

The slow session now extracts and writes the SPEF, and each corner's session
reads it back before it writes its view. The check then passed at both corners
(commit ``7e4bedb``), with every arc within 1.1 ps of flat timing.

.. list-table::
   :header-rows: 1

   * - Slow corner (ps)
     - Flat
     - View before
     - View after
   * - ``smp_tdata[0]`` setup
     - -38.2
     - 47.4
     - -38.3
   * - ``smp_tdata[0]`` hold
     - 140.1
     - 44.4
     - 139.3
   * - ``res_tdata[0]`` latest
     - 454.3
     - 343.5
     - 453.3
   * - ``res_tdata[0]`` earliest
     - 377.3
     - 281.5
     - 377.3
   * - ``pwdata[0]`` setup
     - 236.3
     - 220.5
     - 236.5
   * - ``pwdata[0]`` hold
     - -64.6
     - -39.5
     - -65.7

A view without wires put the block's outputs about 100 ps early, which hides
setup misses at the top, and asked for about 95 ps less hold at the inputs,
which hides hold misses.
The ``prdata[0]`` arcs of that first run also held the APB read from ``paddr``,
whose input delay follows the mean clock arrival in flat timing only. The check
now cuts the other inputs' paths and times that read as an arc of its own.
