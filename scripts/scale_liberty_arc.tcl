# Copy of a Liberty view with the tables of one pin scaled, to see the
# boundary arc check fail
# Words: Liberty file, pin name, factor; the copy goes to standard output

lassign $argv liberty pin factor
set file [open $liberty]
set inside 0
set scaled 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside [expr {$name eq $pin}]
    }
    if {$inside && [regexp {^\s*(values\()?"[-0-9.,]+"} $line]} {
        set line [regsub -all {\-?[0-9]+\.?[0-9]*} $line {[expr {\0 * $factor}]}]
        set line [subst -nobackslashes -novariables $line]
        incr scaled
    }
    puts $line
}
close $file
if {!$scaled} {
    puts stderr "no tables of $pin in $liberty"
    exit 1
}
puts stderr "$scaled table rows of $pin scaled by $factor"
