# Hand-off views of the routed block: LEF abstract, SPEF, and the timing
# view of one corner

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
read_db $::env(FINAL_ODB)

# One corner a session
# With several corners loaded, the fast view took the slow corner's clock to
# output, which would hide hold misses at the top.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# Parasitics of the routed wires
# The slow session extracts and writes the SPEF, and both sessions time with
# it read back. Extraction alone left the timing view without wires, which
# put the clock to output of res_tdata 110 ps early.
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $out_dir/meadowlark_sync.spef
}

# LEF abstract
# The writer blocks every layer in use over the whole block. The top level
# feeds the supply on M8 and M9, so the straps on those layers are listed
# here, and the Makefile makes them the supply pins' shapes and opens the
# rest of both layers.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/abstract/written.lef

    set block [ord::get_db_block]
    set straps [open $out_dir/abstract/supply_straps.txt w]
    puts $straps "units [$block getDbUnitsPerMicron]"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                puts $straps "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $straps
}

read_spef $out_dir/meadowlark_sync.spef

# Functional constraints of the built tree
# The boundary's driving cells stay out of the view, because the tool that
# writes it counts the clock port's driver into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(FUNCTIONAL_SDC)

# Each input of a cell on its own arcs, as the sign-off timer takes them. A
# cell with two inputs on one net was 14 ps faster otherwise.
source $::env(TIMING_VIEW_HOOK)

write_timing_model -library_name meadowlark_sync_$corner $out_dir/meadowlark_sync_$corner.lib
