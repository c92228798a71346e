Integration notes
=================

Meadowlark-SYNC is delivered as one flat hard block in ASAP7. This page gives
what the top level needs beyond the ports and registers, which are in the
interface description.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views/`` and then holds the Liberty views to flat timing. The timing
views are written from the functional constraints on the built clock tree, each
corner in a session of its own with only that corner's libraries loaded, and
with the routed wires read back from the SPEF.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corner and mode
     - Left out
   * - ``meadowlark_sync.gds``
     - The merged layout of cells and routing
     - None
     - The register files' layout, since the kit has none, so they stay black
       boxes
   * - ``meadowlark_sync.v``
     - The flat final netlist, with the scan chains, clock trees and repair
       buffers
     - None
     - Tap, fill and decap cells
   * - ``meadowlark_sync.lef``
     - The outline, the pins, and obstructions over every layer that the block
       uses
     - None
     - The cells and wires inside, which the obstructions cover
   * - ``meadowlark_sync.spef``
     - Resistance, ground and coupling capacitance of every routed net
     - The kit's one set of extraction rules, so it serves both corners
     - Wires inside the register files
   * - ``meadowlark_sync_slow.lib``
     - Pin capacitances, setup and hold at each input, and delays from each
       clock and input to each output
     - SS, 0.63 V, 100 C, functional mode
     - Path exceptions that name a ``-through`` or ``-to`` point, the
       boundary's driving cells, shift and capture modes
   * - ``meadowlark_sync_fast.lib``
     - As the slow view
     - FF, 0.77 V, 0 C, functional mode
     - As the slow view
   * - ``constraints/*.sdc``
     - Clocks, port budgets, crossings and case analysis of the func, shift and
       capture modes
     - Both corners, all three modes
     - None. The port budgets count from the mean clock arrival inside the
       block

The timing views are written without the boundary's driving cells, because the
tool that writes them counts the clock port's driver into every arc. Without
the exceptions that they drop, they can only be tighter than the block. Their
setup and hold values already hold the block's 5% on-chip variation, while
their delays hold none, so the top derates the block's delays as it derates its
own cells. The register files' timing is typical only, so paths through them
are estimates.

Boundary arc check
~~~~~~~~~~~~~~~~~~

The sign-off command does not compare the Liberty views with the layout, so
``make views`` ends with ``make check-arcs``. At each corner it times a few
arcs twice in OpenSTA, flat from the final netlist and SPEF, and through the
Liberty view placed alone in an empty top. Both sides read the functional
constraints without driving cells. Each arc is timed from the clock edge at
its port with no uncertainty, and with paths from the other inputs cut, so that
the slack gives the arc itself. The arcs are the setup and hold of
``smp_tdata[0]`` to ``clk_smp`` and of ``pwdata[0]`` to ``pclk``, the latest
and earliest clock to output of ``res_tdata[0]`` from ``clk_core`` and of
``prdata[0]`` from ``pclk``, and the APB read from ``paddr`` to ``prdata[0]``.
The check fails where the two sides differ by more than 5 ps, or where either
side finds no path.

Both sides see the same boundary: an input slew of zero and 5 fF on each
output. The view's tables then need no interpolation in slew, and interpolate
in load between 2.88 and 11.52 fF, where delay is close to linear. What remains
is the difference between two delay calculators on the same SPEF. Together
these gave at most 1.1 ps. The tolerance of 5 ps stays below the 8 ps hold
uncertainty, so an error that passes the check is covered by the top's margin.

The check ran at commit ``7e4bedb`` on the final layout, and passed at both
corners. All times are in ps.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, flat
     - Slow, view
     - Fast, flat
     - Fast, view
   * - ``smp_tdata[0]`` setup
     - -38.2
     - -38.3
     - -59.4
     - -59.4
   * - ``smp_tdata[0]`` hold
     - 140.1
     - 139.3
     - 113.0
     - 112.8
   * - ``res_tdata[0]`` latest
     - 454.3
     - 453.3
     - 250.3
     - 250.1
   * - ``res_tdata[0]`` earliest
     - 377.3
     - 377.3
     - 213.0
     - 213.1
   * - ``pwdata[0]`` setup
     - 236.3
     - 236.5
     - 101.0
     - 101.1
   * - ``pwdata[0]`` hold
     - -64.6
     - -65.7
     - -16.6
     - -16.8
   * - ``prdata[0]`` latest
     - 459.8
     - 458.7
     - 230.8
     - 230.7
   * - ``prdata[0]`` earliest
     - 281.4
     - 281.4
     - 143.4
     - 143.4
   * - ``paddr`` to ``prdata[0]`` latest
     - 429.1
     - 429.7
     - 213.8
     - 213.9
   * - ``paddr`` to ``prdata[0]`` earliest
     - 194.3
     - 193.9
     - 90.4
     - 90.3

To see the check fail, scale the tables of one pin in a copy of a view and
point the check at that copy:

.. code-block:: sh

   mkdir -p /tmp/scaled_views
   tclsh scripts/scale_liberty_arc.tcl build/views/meadowlark_sync_slow.lib 'res_tdata[0]' 1.05 \
       > /tmp/scaled_views/meadowlark_sync_slow.lib
   make check-arcs ARC_VIEWS=/tmp/scaled_views ARC_CORNERS=slow

With the tables 5% up, ``res_tdata[0]`` read 475.9 and 396.2 ps against 454.3
and 377.3 ps flat, and the check failed on both arcs.

Floorplan
---------

The block is a strip of about 4:1 between the RF front-end interface to the north
and the demodulator to the south. The sample bus and ``clk_smp`` enter on the north
edge, lane ``c`` above its own column with lane 0 at the west end. Results,
``clk_core``, ``pclk`` and the APB enter at the middle of the south edge, and the
scan ports on the west edge. Signals use M2 to M7, and the supply straps on M7
run at a pitch of 5.4 um. The supply comes from above on M8 and M9 straps, and
the top level must drop its own M9 onto them. The die is 428.5 by 110.1 um.

Clocks
------

The four clocks are asynchronous to each other and are created only on their
ports. Each fast clock enters a clock controller next to its pin, whose gate and
multiplexer are timed by case analysis on ``scan_mode`` and ``scan_en``. The
top level should balance its neighbours against the insertion delay from the
block pin to the registers, which is held to 350 ps or less at the slow corner.

Test program
------------

The tester must follow these rules, because the block's controllers rely on them
to give whole pulses:

* Keep ``scan_clk`` low around every change of ``scan_mode`` and ``scan_en``.
* Change ``scan_en`` only while ``scan_mode`` is 1, and at least 16 cycles of
  each fast clock after any change of ``scan_mode``.
* Keep ``pclk`` low around every change of ``scan_mode`` and ``scan_en``, and give
  it a fixed number of pulses in capture. ``pclk`` has no gate of its own.
* After each change of ``scan_en``, wait the settling time that the interface
  description gives under test modes before the next edge of ``scan_clk`` or
  ``pclk``.
* In capture, each fall of ``scan_en`` gives exactly two pulses of ``clk_smp``
  and two of ``clk_core``, at unrelated phases.

Crossings between the clocks that pulse in capture are not captured. The test
program masks every register that a path from another such clock reaches
(``clk_smp``, ``clk_core`` or ``pclk``), and every register whose data input such
a register reaches through logic alone, because that register takes the unknown
value on the second pulse. ``make capture-mask`` writes the list to
``build/capture/mask_list.txt``, one register instance a line, from the crossing
report of the final layout. It holds the FIFO word registers and pointer
synchronizers, the configuration copies and the status snapshot, and the
accumulator, timing and offset registers behind them. ``make capture`` runs the
final netlist in capture mode at six trigger phases, from a state with traffic
in flight and from 16 random scan loads, and fails if a register that differs
between the phases is missing from the list.

Resets
------

Each reset pin is synchronized inside the block, and a domain leaves reset at
the second edge of its own clock that sees its pin high. While ``scan_mode`` is 1
the synchronizers are bypassed and the pins reach the registers directly.
