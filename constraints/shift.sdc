# Scan shift mode

source constraints/clocks.sdc

# Shift mode: scan_clk reaches every register through the clock controllers
# and the pclk multiplexer.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl

# Tester
# The tester drives every input and strobes every output on scan_clk while
# shifting, with the same share of the cycle as the APB.
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] smp_tvalid smp_tdata[*] res_tready paddr[*] psel penable pwrite pwdata[*]}]
set tester_outputs [get_ports {scan_out[*] res_tvalid res_tdata[*] res_tlast prdata[*] pready pslverr}]
set_input_delay {*}$tester_clock -max 4000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 4000 $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs
