# Scan flops

# Every flop but the clock controllers' own becomes the scan flop of the same
# size and threshold, enabled by scan_en. The scan inputs stay open until the
# chains are stitched after placement. The flow's own scan commands fail on
# this kit, so the swap is done on the database.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size vt]} continue
    if {[regexp {^u_(smp|core)_clock\.} $name]} {
        incr kept
        continue
    }
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "$name has no scan twin" }

    # A master with other pins can't be swapped in place, so the scan flop
    # is made anew under the same name.
    set scan_flop [odb::dbInst_create $block $master "$name.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "Scan flops: $swapped swapped, $kept kept plain in the clock controllers"
