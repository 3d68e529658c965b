source [file join [file dirname [info script]] backend_load.tcl]

# ONE CORNER
# A session with several corners gives every view the slow clock-to-output,
# so each corner's view is written in a session of its own.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
read_physical
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db [stage_database final]

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock port would count its delay into every arc of
# the view, so the functional SDC is read from a copy without them.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach file [list $func_sdc $common_sdc] {
    set source [open $file]
    set target [open $sdc_dir/[file tail $file] w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $target $line
        }
    }
    close $source
    close $target
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $func_sdc]
source $platform/setRC.tcl

# PARASITICS AND VIEW
# The kit has one set of extraction rules, so the three corners' SPEF files
# hold the same parasitics. Shorts that the router left are extracted as
# they stand; the routing report counts them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $views_dir/ipf_$corner.spef
read_spef $views_dir/ipf_$corner.spef
read_sdc $sdc_dir/[file tail $func_sdc]
write_timing_model -library_name ipf_$corner -cell_name ipf $views_dir/ipf_$corner.lib
