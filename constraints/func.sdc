# Functional mode

source constraints/clocks.sdc

# Functional mode: each clock controller passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/interfaces.sdc
