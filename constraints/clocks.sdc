# Clocks of every mode (ps, fF)

create_clock -name clk_smp -period 1136.4 [get_ports clk_smp]
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 34 [get_clocks clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
