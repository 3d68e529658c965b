source [file join [file dirname [info script]] load.tcl]

# The grid stage's DEF with the netlist's unplaced cells left out, so that
# the GDS and the database hold the same cells for a drc run of the grid alone.
read_physical
read_db $::build_dir/pdn.odb
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "grid layout: $removed unplaced cells left out, [llength [$block getInsts]] kept"
write_def $::env(GRID_LAYOUT)/final.def
