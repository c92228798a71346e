Power-up reset in gate-level simulation
=======================================

The sign-off gate-level simulation of the final netlist failed every bench run
from random start 1, with ``res_tvalid`` still high at the falling edge after
the third ``clk_core`` edge of the power-up reset (3.25 ns). The synthesized
netlist, the other two random starts and the start from all ones passed.

A waveform of that run showed the cause. The ``clk_core`` controller started
with its gate open, but the first stage of its ``scan_mode`` synchronizer
started at 1. The synchronized ``scan_mode`` read 1 after the first edge, so the
gate enable fell at the second edge and the gate swallowed the third. The reset
synchronizer had already taken the pin at the first two edges, and the result
register was cleared at the fourth edge instead of the third.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` edge
     - Time (ns)
     - Gate
     - Synchronized ``scan_mode`` after the edge
     - Gate enable after the edge
     - Core reset after the edge
     - ``res_tvalid`` at the next falling edge
   * - 1
     - 0.75
     - passes
     - 1
     - 1
     - inactive
     - 1
   * - 2
     - 1.75
     - passes
     - 0
     - 0
     - active
     - 1
   * - 3
     - 2.75
     - closed
     - 0
     - 1
     - active
     - 1 (bench error at 3.25 ns)
   * - 4
     - 3.75
     - passes
     - 0
     - 1
     - active
     - 0

The design works as intended. The bench's bound of three edges holds for a
reset while the controller runs, and not at power-up, where the controller's
registers have no reset. In the worst start the gate stays closed for the first
three edges and opens at the fourth, and the outputs reach their reset values at
the sixth. The interface description now gives both latencies, and the bench
allows six edges for the first reset of a run and keeps three for every later
reset.

.. list-table::
   :header-rows: 1

   * - Gate-level simulation
     - Synthesized netlist
     - Final netlist
   * - Previous sign-off run, bench of ``e568993``
     - 48 of 48 runs pass
     - 36 of 48 runs pass, all 12 from random start 1 fail
   * - Same final netlist, bench of ``e3d390c``
     -
     - 21 of 21 runs pass (all 12 from random start 1, and 9 others)
   * - Sign-off run on the current layout, bench of ``e3d390c``
     - 48 of 48 runs pass
     - 48 of 48 runs pass

The bench now also judges ``res_tlast`` during a core reset, and ``pready`` at
every ``pclk`` edge while ``presetn`` is low instead of from the third. Both
checks failed, at 6.25 ns and 6.7 ns, on an RTL copy that held ``res_tlast``
high and ``pready`` at the synchronized reset alone. Coverage and mutants were
not rerun with the new bench.
