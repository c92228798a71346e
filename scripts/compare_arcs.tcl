# Boundary arcs of the flat block against those of its Liberty view
# Words: tolerance in ps, then the flat and the view results of one corner

lassign $argv tolerance flat_file view_file

proc read_arcs {path} {
    set arcs {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[scan $line "%s %f" name value] == 2} {
            dict set arcs $name $value
        } elseif {[scan $line "%s %s" name word] == 2 && $word eq "missing"} {
            dict set arcs $name missing
        } else {
            puts "unread line in $path: $line"
            exit 1
        }
    }
    close $file
    return $arcs
}

set flat [read_arcs $flat_file]
set view [read_arcs $view_file]
if {![dict size $flat]} {
    puts "FAIL: no arcs in $flat_file"
    exit 1
}

set failures 0
puts [format "%-22s %9s %9s %9s" arc flat view difference]
dict for {name flat_value} $flat {
    set view_value [expr {[dict exists $view $name] ? [dict get $view $name] : "missing"}]
    if {"missing" in [list $flat_value $view_value]} {
        puts [format "%-22s %9s %9s   FAIL, no path" $name $flat_value $view_value]
        incr failures
        continue
    }
    set difference [expr {$view_value - $flat_value}]
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : ""}]
    if {$verdict ne ""} {
        incr failures
    }
    puts [format "%-22s %9.1f %9.1f %9.1f %s" $name $flat_value $view_value $difference $verdict]
}
foreach name [dict keys $view] {
    if {![dict exists $flat $name]} {
        puts "$name: in the view only, FAIL"
        incr failures
    }
}

if {$failures} {
    puts "FAIL: $failures of [dict size $flat] arcs differ by more than $tolerance ps or have no path"
    exit 1
}
puts "PASS: [dict size $flat] arcs within $tolerance ps"
