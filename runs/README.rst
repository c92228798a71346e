Runs
====

Each row is one run of the flow on the whole block. Timing is in ps at the slow
corner for setup and the fast corner for hold, functional mode, with the
constraints' uncertainty and 5% OCV. Placed runs use ideal clocks and estimated
wires, global-route runs the routes' estimate, and sign-off runs the sign-off
command's own extraction in every mode. Overflow and DRC apply from global and
detailed routing on; DRC counts the router's markers, and for sign-off runs
also the rules of the kit's deck that failed.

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
   * - First detailed route
     - ``78fe538``
     - detailed route
     - ``clk_core`` +47.9, ``clk_smp`` +190.9 (global route)
     - +6.2
     - 1 edge, 1 track over
     - 819 router markers
     - 120,885
     - 
     - ``first_routed_pass.rst``
   * - M5 tracks off the file pins, reset bypass from cells, first whole
       sign-off run
     - ``0e114e5``
     - sign-off
     - met in the functional and capture modes; shift hold -52.8
     - +7.0 (global route)
     - none
     - 0 router markers; deck: V6 spacing, M7 width
     - 120,806
     - 
     - ``first_routed_pass.rst``
   * - Outline at 52% with scan flops, repair stage for shift hold
     - ``11295a4``
     - sign-off
     - met in every mode and corner (54 of 54 slack items)
     - met
     - none
     - 0 router markers
     - 120,516
     - 
     - ``first_routed_pass.rst``
   * - M7 straps at 16 um, repair with 60 ps of slew in hand
     - ``96b9860``
     - sign-off
     - ``res_tready`` to ``u_result.beat[40]`` -3.1 at SS, functional and
       capture; else met
     - +7.2
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 120,969
     - 20,746
     - ``first_routed_pass.rst``
   * - M7 straps at the M6 pitch, scan enable tree repaired at the clock
       tree, whole run with ``make signoff``
     - ``7b143c0``
     - sign-off
     - ``res_tready`` to ``u_result.beat[6]`` -17.2 at SS, functional and
       capture; else met
     - +6.8
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 121,374
     - 20,775
     - ``first_routed_pass.rst``
   * - Scan enable tree repaired with its case analysis set aside
     - ``51ccfdd``
     - sign-off (electrical, slack and routing only)
     - as above
     - met
     - none
     - 0 router markers
     - 
     - 
     - ``first_routed_pass.rst``
   * - ``res_tready`` registered at the port
     - ``60e1f63``
     - sign-off (slack, electrical and routing only)
     - met in every mode and corner, +50.0 at SS
     - +7.0
     - none
     - 0 router markers
     - 121,012 (without taps and fill)
     - 20,798
     - ``result_ready_register.rst``
   * - M5 straps over the register files
     - ``ee14e41``
     - sign-off (ir, routing and drc only)
     - ``clk_core`` +9.0, ``clk_smp`` +180.6 (global route)
     - +5.5 (global route)
     - 1 edge, 1 track over
     - 0 router markers
     - 120,425
     - 
     - ``register_file_grid.rst``
   * - Register file straps with ``res_tready`` registered
     - ``7268cc6``
     - sign-off (slack, electrical, routing and ir only)
     - met in every mode and corner, +33.8 at SS
     - +7.0
     - none
     - 0 router markers
     - 
     - 
     - ``register_file_grid.rst``
   * - Release 1.0: outline frozen as fixed areas, ``make signoff`` from a
       clean checkout
     - ``e51b78e``
     - sign-off, whole run, SIGNOFF PASS
     - met in every mode and corner, +36.4 at SS
     - +6.0
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 119,905 (logic cells)
     - 20,734
     - ``release_1_0.rst``
   * - Release 1.1 ECO, run C: ``LAST_MARKER`` on the release 1.0 database
     - ``6fb3e26``
     - sign-off, whole run on the ECO configuration, SIGNOFF FAIL
     - ECO lockup latch to ``u_regs.snapshot[62]`` -693 at SS, functional
       and capture (2 endpoints); else met
     - +6.1
     - none
     - 0 router markers
     - 
     - 
     - ``last_marker_eco.rst``
   * - Release 1.1 ECO, run D: chain ends only after the tree before
     - ``cffa9fe``
     - sign-off, whole run on the ECO configuration, SIGNOFF PASS
     - met in every mode and corner, +23.3 at SS
     - +6.1
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 120,146 (logic cells)
     - 20,772
     - ``last_marker_eco.rst``
   * - Release 1.1 hand-off: ``make signoff`` and the release bars on clean
       clones
     - ``4dcfe7e``
     - sign-off, whole runs on both configurations, SIGNOFF PASS
     - met in every mode and corner, +23.3 at SS (1.0: +36.4)
     - +6.1 (1.0: +6.0)
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 120,146 (logic cells)
     - 20,772
     - ``release_1_1.rst``
   * - Release 1.2 ECO, layout 1: the pass hold on the release 1.1 database
     - ``26900eb``
     - ECO layout, sign-off slack, electrical, frozen and goals
     - ``u_seq.best_boundary[3]`` to ``u_lane1`` taken entry -92.3 at SS,
       functional and capture; 14 pins over the slew limit
     - +2.9
     - none
     - 0 router markers
     - 
     - 
     - ``pass_hold_eco.rst``
   * - Release 1.2 ECO, layout 3: select held back, buffers over 40 um
     - 
     - ECO layout, the same checks
     - -68.6 at SS on 7 taken entries; slew met
     - +6.1
     - none
     - 0 router markers
     - 
     - 
     - ``pass_hold_eco.rst``
   * - Release 1.2 ECO, layout 5: median places and larger drives
     - ``9b4a584``
     - ECO layout, the same checks
     - met in every mode and corner, +23.3 at SS (the release 1.1 path)
     - +6.1
     - none
     - 0 router markers
     - 
     - 
     - ``pass_hold_eco.rst``
   * - Release 1.2 hand-off: ``make signoff`` beside the locked limits, then
       the release 1.2 whole run and the release bars on its database
     - ``dddce86``
     - sign-off, whole runs on all three configurations
     - met in every mode and corner, +23.3 at SS (1.0: +36.4)
     - +6.1 (1.0: +6.0)
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 120,297 (logic cells)
     - 20,794
     - ``release_1_2.rst``
   * - ``make signoff`` end to end beside the locked limits, 316 minutes,
       31 of 31 steps passed
     - ``ffbc36f``
     - sign-off, whole runs on all three configurations
     - met in every mode and corner, +23.3 at SS (1.0: +36.4)
     - +6.1 (1.0: +6.0)
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 120,297 (logic cells)
     - 20,794
     - ``release_1_2.rst``
   * - Release 1.3: seven faults mended, laid out anew from the RTL, whole
       run with the record written
     - ``d08347f``
     - sign-off, whole run
     - met in every mode and corner, +35.1 at SS (+292.6 in shift)
     - +7.1
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 126,996 (logic cells)
     - 21,687
     - ``release_1_3.rst``
   * - Release 1.3 with the kept passes on gated clocks, whole run with the
       record written
     - ``d941eec``
     - sign-off, whole run
     - met in every mode and corner, +38.6 at SS (+171.1 in shift)
     - +9.7
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 122,129 (logic cells)
     - 21,084
     - ``pass_store_gates.rst``
   * - ``make signoff`` end to end on a clean clone, 2,630 s, 12 of 12 steps
       passed, record compared
     - ``c7a9574``
     - sign-off, whole run
     - met in every mode and corner, +38.6 at SS (+171.1 in shift)
     - +9.7
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 122,129 (logic cells)
     - 21,084
     - ``pass_store_gates.rst``
   * - Release bars: ``signoff run --release`` on a clean clone beside the
       locked limits, after ``make final`` from an empty ``build/``
     - ``8d30500``
     - sign-off, whole run with the release bars
     - met in every mode and corner, +38.6 at SS (+171.1 in shift)
     - +9.7
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 122,129 (logic cells)
     - 21,084
     - ``pass_store_gates.rst``
   * - Release 1.4: four faults of the stream timing mended and the FIFO
       entries on gated clocks, ``make signoff`` end to end on a clean clone,
       2,823 s, 12 of 12 steps passed, record written
     - ``da6dfc9``
     - sign-off, whole run
     - met in every mode and corner, +37.8 at SS (+248.8 in shift)
     - +6.9
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 121,978 (logic cells)
     - 21,250
     - ``release_1_4.rst``
   * - Release bars: ``signoff run --release`` on a clean clone beside the
       locked limits, after ``make final`` from an empty ``build/``
     - ``65530e8``
     - sign-off, whole run with the release bars
     - met in every mode and corner, +37.8 at SS (+248.8 in shift)
     - +6.9
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 121,978 (logic cells)
     - 21,250
     - ``release_1_4.rst``
   * - Release 1.5: the half totals replaced by the level rise, ``make
       signoff`` on a clean clone, 11 of 12 steps passed (the views' boundary
       arcs failed by 14.2 ps)
     - ``04f82df``
     - sign-off, whole run
     - met in every mode and corner, +39.6 at SS (+333.8 in shift)
     - +7.5
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 122,258 (logic cells)
     - 21,293
     - ``release_1_5.rst``
   * - Release 1.5 with each input timed on its own arcs in the views, ``make
       signoff`` end to end on a clean clone, 2,859 s, 12 of 12 steps passed,
       record written
     - ``f9c9953``
     - sign-off, whole run
     - met in every mode and corner, +39.6 at SS (+333.8 in shift)
     - +7.5
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 122,258 (logic cells)
     - 21,293
     - ``release_1_5.rst``
   * - Release bars: ``signoff run --release`` on a clean clone beside the
       locked limits, after ``make final`` from an empty ``build/``
     - ``9758043``
     - sign-off, whole run with the release bars
     - met in every mode and corner, +39.6 at SS (+333.8 in shift)
     - +7.5
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 122,258 (logic cells)
     - 21,293
     - ``release_1_5.rst``
   * - Release 1.6, first form of the mends (held floor and outside maximum
       in two registers, the shift carried with each pass), from the
       uncommitted tree on ``b07da85``; sign-off ``--only slack,electrical``
       and the project's checks
     - none
     - sign-off, slack and electrical
     - met in every mode and corner, +33.3 at SS
     - +7.1
     - 3 tracks on 3 edges at global route, 0 short of tracks
     - 0 router markers
     - 109,328 (synthesis)
     - 21,293
     - ``release_1_6.rst`` (starting utilization 53.2%, ``check-cells``
       failed)
   * - Release 1.6: one held limit, the segment-end registers on a gated
       clock, ``make signoff`` on a clean clone, 5,944 s, 12 of 12 steps
       passed, record written
     - ``bcd0c8a``
     - sign-off, whole run
     - met in every mode and corner, +42.5 at SS (+198.3 in shift)
     - +7.3
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 125,025 (logic cells)
     - 21,509
     - ``release_1_6.rst``
   * - Release bars: ``signoff run --release`` on a clean clone beside the
       locked limits, after ``make final`` from an empty ``build/``
     - ``a0998e9``
     - sign-off, whole run with the release bars
     - met in every mode and corner, +42.5 at SS (+198.3 in shift)
     - +7.3
     - none
     - 0 router markers; deck clean in the 104 windows it drew
     - 125,025 (logic cells)
     - 21,509
     - ``release_1_6.rst``
