Integration notes
=================

Meadowlark-SYNC is delivered as one flat hard block in ASAP7. This page gives
what the top level needs beyond the ports and registers, which are in the
interface description.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views/``: the GDS, the netlist, the LEF abstract, the SPEF, a Liberty
timing view at the slow and at the fast corner, and the constraints of the
three modes. Each timing view is written in a session of its own, with only its
corner loaded, and without the boundary's driving cells, because the tool that
writes it would count the clock port's driver into every arc. The kit has one
set of extraction rules, so one SPEF serves both corners. The timing views
leave out the path exceptions that name a ``-through`` or ``-to`` point, so
they can be tighter than the block. The register files stay black boxes in the
GDS, because the kit gives them no layout, and their timing is typical only, so
paths through them are estimates.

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
