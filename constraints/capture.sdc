# At-speed capture mode

source constraints/clocks.sdc

# Capture mode: the clock controllers give clk_smp and clk_core pulses at
# full rate, and pclk passes as in the functional mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The test program masks every register that the other fast clock reaches,
# so the crossings keep their functional bounds from interfaces.sdc.
source constraints/boundary.sdc
source constraints/interfaces.sdc
