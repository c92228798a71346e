Integration notes
=================

Meadowlark-SYNC is delivered as one flat hard block in ASAP7, with a die of
428.468 by 110.117 um. This page gives what the top level and the test program
need beyond the ports and registers, which are in the interface description.
Figures come from the release run on commit ``e51b78e`` unless they name
another run.

Pins
----

The block sits between the RF front-end interface to the north and the
demodulator to the south. Each lane's sample bits stand above the lane's own
column, lane 0 at the west end. Pin positions are in um from the die's
south-west corner, and every signal pin stands on the die edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``clk_smp``
     - north
     - M5
     - x 214.092
   * - ``smp_rst_n``, ``smp_tvalid``
     - north
     - M5
     - x 215.100, 216.108
   * - ``smp_tdata[31:0]``, lane 0
     - north
     - M5
     - x 3.612 to 101.004
   * - ``smp_tdata[63:32]``, lane 1
     - north
     - M5
     - x 104.172 to 201.516
   * - ``smp_tdata[95:64]``, lane 2
     - north
     - M5
     - x 226.668 to 324.060
   * - ``smp_tdata[127:96]``, lane 3
     - north
     - M5
     - x 327.228 to 424.620
   * - ``clk_core``
     - south
     - M5
     - x 214.092
   * - ``core_rst_n``, ``res_tvalid``, ``res_tready``, ``res_tlast``,
       ``res_tdata[63:0]``
     - south
     - M5
     - x 200.028 to 212.892, in that order at a pitch of 0.192
   * - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``pready``,
       ``pslverr``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``
     - south
     - M5
     - x 215.100 to 230.844, in that order at a pitch of 0.192
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - west
     - M4
     - y 45.516 to 63.516, in that order at a pitch of 1.008
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps 1.6 um wide across the block, VDD and VSS in turn every 8 um
   * - ``VDD``, ``VSS``
     - top
     - M8
     - straps 1.6 um wide along the block, a VDD and VSS pair every 16.2 um

Signals use M2 to M7. M8 and M9 hold only the supply straps, and the top level
feeds the block from above through them. The LEF abstract gives the straps of
both layers as the shapes of the ``VDD`` and ``VSS`` pins and leaves the rest
of M8 and M9 open.

Clocks
------

The four clocks are asynchronous to each other and are created only on their
ports. Each fast clock enters a clock controller next to its pin, whose gate and
multiplexer are timed by case analysis on ``scan_mode`` and ``scan_en``. Below
the ``clk_core`` controller, each lane's pass store has two integrated clock
gates, and below the ``clk_smp`` controller each lane's FIFO has eight, which
``scan_mode`` and ``scan_en`` together hold open in shift. Their registers
count among the registers of the clock above them in the table. The top
level balances its neighbours against the insertion delay from the block pin to
the registers. The figures below are the arrival at the registers behind each
controller, in ps, from ``make check-clocks`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least
     - Mean
     - Most
     - Skew
     - Most, late derate
   * - ``clk_smp``
     - SS
     - 12,764
     - 285.0
     - 293.8
     - 313.6
     - 28.6
     - 339.7
   * - ``clk_smp``
     - FF
     - 12,764
     - 169.2
     - 177.1
     - 182.5
     - 13.2
     - 197.2
   * - ``clk_core``
     - SS
     - 19,770
     - 296.9
     - 315.5
     - 329.1
     - 32.2
     - 356.8
   * - ``clk_core``
     - FF
     - 19,770
     - 174.8
     - 188.7
     - 202.7
     - 27.9
     - 218.8
   * - ``pclk``
     - SS
     - 206
     - 90.3
     - 91.2
     - 92.3
     - 2.0
     - 101.2
   * - ``pclk``
     - FF
     - 206
     - 54.5
     - 55.4
     - 56.5
     - 2.0
     - 61.5

The capture mode gives the same figures. In shift mode ``scan_clk`` reaches the
registers 407.4 ps after its pin on average at SS (249.4 ps at FF), as the
sign-off command reads it. The register files' clock pins lead their driving
registers by 34.0 to 58.1 ps at FF. Six hold cells stand on the inputs of lane
1's two history files and its sum file, and the other files' input hold is met
by the data paths.

Port budgets
------------

Each port budget is counted from the mean clock arrival at the registers of its
clock, so the top level times its own side of a port from its own clock pin and
the block's insertion delay does not enter the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``smp_tvalid``, ``smp_tdata``
     - ``clk_smp``
     - 626.4 ps of the 1136.4 ps cycle (input delay 510 ps)
   * - ``res_tvalid``, ``res_tdata``, ``res_tlast``
     - ``clk_core``
     - 500 ps (output delay 500 ps)
   * - ``res_tready``
     - ``clk_core``
     - 500 ps (input delay 500 ps), into one register
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 6 ns (input delay 4 ns)
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 6 ns (output delay 4 ns)
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``, shift only
     - 6 ns (4 ns each side)

Each output drives 5 fF, and each input comes from a ``BUFx4`` of the neighbour.
The resets are asynchronous and reach their synchronizers within one cycle of
the fastest domain they clear.

Resets
------

Each reset pin is synchronized inside the block by two flip-flops, and a
domain leaves reset at the second edge of its own clock that sees its pin high.
Every reset must be held low for at least 8 cycles of its own clock while that
clock runs. While ``scan_mode`` is 1 the synchronizers are bypassed and the pins
reach the registers directly.

After a reset pin falls in mid-traffic, ``res_tvalid`` and ``res_tlast`` are 0
from the third ``clk_core`` edge. At power-up the clock controller may start
with its gate closed for up to three edges, so they are 0 from the sixth edge.
``pready`` is low at once while ``presetn`` is low, because the pin gates it.
The interface description gives the table for every output.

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
* While ``scan_mode`` is 1, change a reset pin only while ``scan_en`` is 1 and
  ``scan_clk`` is low. The resets bypass their synchronizers in test mode.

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
between the phases is missing from the list. In the release run the list held
2,353 registers (649 reached from another clock and 1,704 more on the second
pulse), and the 713 registers that differed between phases were all on it. No
register that an unknown reaches by the second pulse drives the enable of a
pass-store or FIFO clock gate, so none of the gated registers is masked.

The pulse test of both clock controllers is part of the hand-off, and
``tests/pulse/result.rst`` holds its result, generated by ``make
pulse-netlist``. In the release run on commit ``e51b78e`` each controller, in the
RTL and as it stands in the final netlist, gave exactly two full-width pulses
for each of 2,000 triggers, with no short phase and no unknown value at any
change of ``scan_mode`` or ``scan_en``. The shortest phase seen was 0.568 ns on
``clk_smp`` and 0.500 ns on ``clk_core``, half of each period. The simulation is
four-state without delays, so it judges the controllers' logic and not the
timing of their cells.

Power and static drop
---------------------

The sign-off command's power analysis of the sustained workload (bench run
``workload``, functional mode, TT) gives 187.5 mW for release 1.0 (release run
on ``e51b78e``) and 187.4 mW for release 1.1, with the clock trees at 15.5 mW
and leakage at 2.2 mW. The register files' share, 121.8 mW, holds their power
twice:

* 85.8 mW is the Liberty internal power of the kit's abstract register-file
  models at the workload's activity: 44.1 mW for the 128x64 files, 22.1 mW
  for the 64x64 files and 19.6 mW for the 32x46 files (power of each
  instance, release 1.1 run). These models are not characterized for the
  block's files, so this part is an estimate.
* 36 mW is the sum of the figures that the sign-off limits give each file
  for the static drop, 1.5 mW per 32x46 file and 2.5 mW per 64x64 or 128x64
  file (4 and 12 files), which the sign-off command adds to each instance's
  own Liberty power.

Both parts describe the power of the same 16 files, so the 36 mW counts it a
second time. Counting the files once, at the limits' figures, the
block takes about 101.6 mW; counting them once by the kit's models, about
151.4 mW. The static drop below is computed with the sum, so it is the larger
of the two.

The static drop, with each rail fed at its M9 pins as from ideal bumps, is
2.14% (15.0 mV) on VDD at the 32x46 file of lane 3 and 1.61% (11.3 mV) on VSS
at the 32x46 file of lane 1, against the specification's 3% per rail. The top
level's own drop adds to these, so its share of the limit is what remains.
Each register file has M5 straps of its own over its body, which keep 2 um
clear of its pin edge, so a top-level grid needs no strap over the files.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views/`` and then holds the Liberty views to flat timing. The timing
views are written from the functional constraints on the built clock tree, each
corner in a session of its own with only that corner's libraries loaded, and
with the routed wires read back from the SPEF. Each input of a cell is timed on
its own arcs, as the sign-off timer does, also where two inputs of one cell
share a net. Timing such inputs as switching together made the earliest
``pclk`` to ``prdata[0]`` arc 14 ps shorter in the view than in flat timing.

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
     - The outline (428.468 by 110.117 um), the signal pins, the ``VDD`` and
       ``VSS`` pins with the supply straps on M8 and M9 as their shapes, and
       obstructions over the whole block on M1 to M7 and the threshold
       implants
     - None
     - The cells and wires on M1 to M7, which the obstructions cover, and the
       vias that join the straps, whose metal lies within them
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
is the difference between two delay calculators on the same SPEF, which came
to at most 1.7 ps. The tolerance of 5 ps stays below the 8 ps hold
uncertainty, so an error that passes the check is covered by the top's margin.

The check ran in the release run on commit ``e51b78e``, on the final layout, and
passed at both corners with at most 1.7 ps between the two sides. All times are
in ps.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, flat
     - Slow, view
     - Fast, flat
     - Fast, view
   * - ``smp_tdata[0]`` setup
     - -18.1
     - -18.1
     - -48.7
     - -48.6
   * - ``smp_tdata[0]`` hold
     - 120.9
     - 119.8
     - 102.0
     - 101.7
   * - ``res_tdata[0]`` latest
     - 543.5
     - 542.5
     - 312.7
     - 312.5
   * - ``res_tdata[0]`` earliest
     - 381.5
     - 380.7
     - 213.2
     - 213.1
   * - ``pwdata[0]`` setup
     - 218.9
     - 218.8
     - 89.4
     - 89.4
   * - ``pwdata[0]`` hold
     - -2.8
     - -4.5
     - 12.9
     - 12.4
   * - ``prdata[0]`` latest
     - 460.2
     - 458.9
     - 232.6
     - 232.3
   * - ``prdata[0]`` earliest
     - 283.2
     - 283.2
     - 145.0
     - 145.0
   * - ``paddr`` to ``prdata[0]`` latest
     - 446.8
     - 447.4
     - 226.2
     - 226.6
   * - ``paddr`` to ``prdata[0]`` earliest
     - 178.2
     - 178.1
     - 85.0
     - 84.8

To see the check fail, scale the tables of one pin in a copy of a view and
point the check at that copy:

.. code-block:: sh

   mkdir -p /tmp/scaled_views
   tclsh scripts/scale_liberty_arc.tcl build/views/meadowlark_sync_slow.lib 'res_tdata[0]' 1.05 \
       > /tmp/scaled_views/meadowlark_sync_slow.lib
   make check-arcs ARC_VIEWS=/tmp/scaled_views ARC_CORNERS=slow

On the layout of commit ``7e4bedb``, with the tables 5% up, ``res_tdata[0]``
read 475.9 and 396.2 ps against 454.3 and 377.3 ps flat, and the check failed
on both arcs.

LEF abstract
~~~~~~~~~~~~

The top level sees the block through its LEF abstract. M1 to M7 are closed to
it over the whole block. On M8 and M9 it connects its own grid to the block's
straps, and the rest of both layers is free for its own wiring.

.. list-table::
   :header-rows: 1

   * - Layers
     - In the abstract
   * - M1 to M7, and the LVT, RVT and SLVT implants
     - One obstruction over the whole block on each layer
   * - M4 and M5
     - The signal pins, as in the pin table above
   * - M8
     - The 6 ``VDD`` and 7 ``VSS`` straps as pin shapes, and nothing else
   * - M9
     - The 26 ``VDD`` and 27 ``VSS`` straps as pin shapes, and nothing else

``VDD`` is ``USE POWER`` and ``VSS`` is ``USE GROUND``, and each has one port
that holds all of its straps on both layers. The router's abstract writer
blocks every layer that the block uses over the whole die, and its supply pins
carry only the M9 pins of the grid. ``make views`` therefore lists the supply
straps on M8 and M9 from the final database and writes them as the supply
pins' shapes in place of the M8 and M9 obstructions.

``make check-lef``, which ``make views`` also runs, reads the abstract and the
final DEF. It fails where M8 or M9 holds an obstruction, where a supply strap
of the DEF on M8 or M9 is not a shape of its pin or the pin's use differs from
the net's, where a pin shape on M8 or M9 is not a strap of its net, where the
metal of a supply via on M8 or M9 lies outside the pin shapes, where a signal
net is routed on M8 or M9, and where any of M1 to M7 is not obstructed over
the whole core. Another abstract can be
checked with ``make check-lef LEF_VIEW=path``.

On the release 1.0 database the check passes. The abstract that the writer
gives alone, as release 1.0 delivered it, fails three of its six checks: M8
and M9 are obstructed over the whole block, the 13 M8 straps are missing from
the supply pins, and so the metal of 1,366 vias on M8 lies outside the pin
shapes.
