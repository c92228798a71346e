# Port budgets and crossings of the functional and capture modes

source /opt/signoff/sdc.tcl

# Sample stream
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -max 510 [get_ports {smp_tvalid smp_tdata[*]}]
set_input_delay {*}$sample_clock -min 0 [get_ports {smp_tvalid smp_tdata[*]}]

# Result stream
# res_tready comes from the demodulator's register and gets the same half
# of the cycle as the result outputs.
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 500 [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay {*}$core_clock -max 500 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0 [get_ports res_tready]

# APB
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -min 0 [get_ports {prdata[*] pready pslverr}]

# Scan ports
# The tester drives and strobes them on scan_clk as in shift mode. Outside
# shift scan_clk clocks no register, so there is no mean arrival to count
# from.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock scan_clk -max 4000 $scan_inputs
set_input_delay -clock scan_clk -min 0 $scan_inputs
set_output_delay -clock scan_clk -max 4000 $scan_outputs
set_output_delay -clock scan_clk -min 0 $scan_outputs
# scan_in reaches only the scan inputs of the first flops of the chains,
# which shift mode times. The tester holds it still outside shift, so the
# bound of one tester cycle only keeps the crossing bounded, and hold has
# no meaning.
set_max_delay -ignore_clock_latency 10000 -from $scan_inputs
set_false_path -hold -from $scan_inputs
# scan_out is strobed only while shifting.
set_false_path -to $scan_outputs

# Sample to core crossings
# The FIFOs' Gray pointers and words cross through two-flop synchronizers.
# The bound of one clk_core period keeps the pointer bits within one capture
# edge of each other, and hold has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# APB to core crossings
# Configuration and status cross with a synchronized enable and are held
# while it settles. The bound of one clk_core period keeps every bit of a
# word within the same capture edge, and hold has no meaning between
# asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
