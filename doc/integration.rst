Integration notes
=================

Meadowlark-SYNC is delivered as one flat hard block in ASAP7. This page gives
what the top level needs beyond the ports and registers, which are in the
interface description.

Views
-----

The hand-off views (the GDS, the LEF abstract, a Liberty view for each corner,
the netlist, the SPEF of each corner and the SDC of each mode) are written from
the routed database. The flow reaches placement so far, so these views are not
yet built. The SDC of each mode is in ``constraints/``. The register files stay
black boxes in the GDS, because the kit gives them no layout.

Floorplan
---------

The block is a strip of about 4:1 between the RF front-end interface to the north
and the demodulator to the south. The sample bus and ``clk_smp`` enter on the north
edge, lane ``c`` above its own column with lane 0 at the west end. Results,
``clk_core``, ``pclk`` and the APB enter at the middle of the south edge, and the
scan ports on the west edge. Signals use M1 to M7. The supply comes from above on
M8 and M9 straps, and the top level must drop its own M9 onto them.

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
* In capture, each fall of ``scan_en`` gives exactly two pulses of ``clk_smp``
  and two of ``clk_core``, at unrelated phases.

Crossings between ``clk_smp`` and ``clk_core`` are not captured. The test program
masks every register that a path from the other fast clock reaches, and every
register that such a register feeds on the second pulse. The list is taken from
the crossing report of the sign-off run on the routed netlist. It is not yet
generated; see the open items in the README.

Resets
------

Each reset pin is synchronized inside the block, and a domain leaves reset at
the second edge of its own clock that sees its pin high. While ``scan_mode`` is 1
the synchronizers are bypassed and the pins reach the registers directly.
