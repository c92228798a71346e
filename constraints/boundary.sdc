# Drivers, loads and resets at the block boundary

# Every input, clocks included, comes from a mid-size buffer of the neighbour.
# The block's timing views leave the driver out, because the neighbour's own
# view times it.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# An output drives one input of the neighbour over about 25 um of wire.
set_load 5 [all_outputs]

# Resets
# Each reset is asynchronous and enters every domain it clears through a
# reset synchronizer, which scan mode bypasses. The bound holds the reset's
# wires within one cycle of the fastest domain it clears, and hold has no
# meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 1000 -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan_mode and scan_en are held by case analysis in every mode, so they
# carry no port budget. The tester changes them only while scan_clk is low,
# and the clock controllers synchronize the change into each fast clock.
