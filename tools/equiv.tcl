# Equivalence of a placed netlist with the RTL, by eqcheck
# Words: top module, RTL file list, netlist, synthesis stages, output
# folder. Exits with eqcheck's status, which is 0 only on a proof.

lassign $argv top file_list netlist stages out_dir

# eqcheck refuses a path through a symbolic link, and inputs in the folder
# it runs in, so the inputs go one folder below the real output folder.
set out_dir [file normalize $out_dir]
file delete -force $out_dir
file mkdir $out_dir/inputs

# Libraries, as synthesis reads them
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [glob $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {32x46 64x64 128x64} {
    lappend libraries $library_dir/fakeregfile_$macro.lib
}

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*|//.*} $line ""]]
    if {$line ne ""} { lappend sources [file normalize $line] }
}
close $handle

# The scan outputs are wired by the chain stitching alone, so they are
# compared neither in the RTL nor in the netlist.
set removed_ports {scan_out}

# Reference
set command [list gatesyn ref --top $top -o $out_dir/inputs/reference.v --findings $out_dir/inputs/findings.txt]
foreach library $libraries { lappend command --lib $library }
foreach port $removed_ports { lappend command --remove-port $port }
if {[catch {exec {*}$command {*}$sources >& $out_dir/reference.log}]} {
    puts [exec tail -20 $out_dir/reference.log]
    exit 4
}

# Netlist, with the removed ports as inner wires
set handle [open $netlist]
set text [read $handle]
close $handle
foreach port $removed_ports {
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set body [string range $text [expr {$header_end + 1}] end]
    if {![regsub [string map [list PORT $port] {(\(|,)\s*PORT\s*,}] $header {\1} header]
        && ![regsub [string map [list PORT $port] {,\s*PORT\s*\)}] $header ")" header]} {
        error "$netlist has no port $port"
    }
    if {![regsub [string map [list PORT $port] {\n\s*output\s+((\[[^]]*\]\s*)?)PORT\s*;}] $body "\n wire \\1$port;" body]} {
        error "$netlist does not declare the output $port"
    }
    set text $header$body
}
set handle [open $out_dir/inputs/netlist.v w]
puts -nonewline $handle $text
close $handle

# Job
set quoted_libraries [join [lmap library $libraries {string cat ' $library '}] ", "]
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[$quoted_libraries\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_smp', 'clk_core', 'pclk', 'scan_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
puts $job "hints: \['[file normalize $stages]'\]"
puts $job "threads: 4"
# A proof takes under a minute. A run that finds neither a proof nor a
# difference in ten minutes fails, as a difference does.
puts $job "budget_wall_s: 600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Proof
cd $out_dir
set started [clock seconds]
set status [catch {exec eqcheck --config job.yaml >& console.log}]
set verdict [lsearch -inline -regexp [split [exec cat console.log] "\n"] {Verdict:}]
if {$verdict eq ""} { set verdict "no verdict: [exec tail -5 console.log]" }
puts [regsub {^.*\[eqcheck\] } $verdict ""]
puts "eqcheck took [expr {[clock seconds] - $started}] s"
if {$status == 0} { exit 0 }
set code [lindex $::errorCode 2]
exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 5}]
