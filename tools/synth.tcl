# gatesyn script: meadowlark_sync at the slow corner
# Words: the RTL file list, then the output folder.

lassign $argv file_list out_dir
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# The first file sets the units, and the register files come last.
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {32x46 64x64 128x64} {
    read_liberty $library_dir/fakeregfile_$macro.lib
}

# Cells
# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan.
# SLVT is kept off flops, latches, clock gates and clock inverters.
set_dont_use {
    DFFHQx4_* SDF* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_SL DHL*_SL DLL*_SL ICG*_SL CKINVDC*_SL
}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set sources {}
foreach line [split [string trim [read [set handle [open $file_list]]]] "\n"] {
    set line [string trim [regsub {#.*|//.*} $line ""]]
    if {$line ne ""} { lappend sources $line }
}
close $handle
read_rtl -top meadowlark_sync {*}$sources
set_thread_count 4

read_sdc -read_dir /opt/signoff constraints/func.sdc

# gatesyn cuts paths at a case-analysed port but carries no constant through
# the clock multiplexers, so scan_clk would reach every register beside the
# functional clocks. The functional mode is built without it.
set_disable_timing [get_ports scan_clk]

# The reset ports also reach every register through the reset synchronizers'
# scan bypass, which the same case analysis closes. gatesyn took that bypass
# for the latest path and relaxed the whole clock (FLOW-042), so the build
# leaves the reset ports out. Placement and sign-off time them.
set_false_path -from [get_ports {core_rst_n smp_rst_n presetn}]

# Instantiated clock gates stay as written, also where one is always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The stages guide the equivalence check and leave the netlist as it is.
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt

set instances 0
set registers 0
set register_files 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    incr instances
    if {[string match fakeregfile_* $kind]} { incr register_files }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $kind]} { incr registers }
    if {[string match *_SL $kind]} { incr slvt }
    set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out_dir/cells.rpt w]
puts $summary [format "%-24s %10d" instances $instances]
puts $summary [format "%-24s %10d" flops $registers]
puts $summary [format "%-24s %10d" "register files" $register_files]
puts $summary [format "%-24s %10d  (%.1f%%)" "SLVT instances" $slvt [expr {100.0 * $slvt / $instances}]]
puts $summary [format "%-24s %10.1f um2" area $area]
close $summary

write_netlist $out_dir/meadowlark_sync.v
