Runs
====

Each row is one run of the flow on the whole block. Timing is in ps at the slow
corner for setup and the fast corner for hold, functional mode, with the
constraints' uncertainty and 5% OCV. Placed runs use ideal clocks and estimated
wires. Overflow and DRC apply from global and detailed routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Record
   * - First synthesis, W = 16
     - ``dc47be6``
     - placement
     - ``clk_core`` -234.6 / -41,041 (clock multiplexer repaired by hand)
     - -10.5
     - 
     - 
     - 115,779 (synthesis)
     - 21,916 (synthesis)
     - ``first_synthesis.rst``
   * - Reset bypass out of the synthesis timing, W = 8
     - ``7356abd``
     - placement
     - ``clk_core`` -45.5 / -677
     - -10.8
     - 
     - 
     - 116,021
     - 20,286
     - ``reset_bypass.rst``
   * - Lane markers registered at the centre
     - ``c42596f``
     - placement
     - ``clk_core`` +30.0, ``clk_smp`` +214.7
     - -6.1
     - 
     - 
     - 116,921
     - 20,403
     - ``marker_register.rst``
   * - Clock tree trial, on a copy of the flow
     - ``c42596f``
     - global route
     - ``clk_core`` +47.9, ``clk_smp`` +190.9
     - +6.2
     - 2 edges, 2 tracks over
     - 
     - 120,885
     - 
     - ``clock_tree_trial.rst``
