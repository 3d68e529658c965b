source [file join [file dirname [info script]] load.tcl]

load_stage repair
run_hook detail_place_start

set spare_targets {}
if {$spare_clusters} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spare_targets $inst [$inst getLocation]
        }
    }
}

detailed_placement

# A cluster set down among the select gates of a bank channel was pushed
# 25 to 45 um out of the pin span while the gates spread. Once the rest is
# legal, such a cluster goes back and takes the nearest free sites.
if {$spare_clusters} {
    set returned 0
    foreach {inst target} $spare_targets {
        lassign [$inst getLocation] x y
        if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) > [um $spare_return_distance]} {
            $inst setLocation {*}$target
            incr returned
        }
    }
    puts "spare cells returned to their clusters: $returned"
    detailed_placement

    # The clusters then stay put while the tree and the repairs that follow
    # legalize their own cells.
    foreach {inst target} $spare_targets {
        $inst setPlacementStatus FIRM
    }
}
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints place

# REPORTS
# Slow corner, ideal clock, derated as the sign-off corners are.
estimate_parasitics -placement
report_design_area > $report_dir/place_area.txt
report_cell_usage > $report_dir/place_cells.txt
timing_summary $report_dir/place_timing.txt
report_tns >> $report_dir/place_timing.txt
report_wns >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.txt

run_hook detail_place_end
save_stage place
write_verilog $build_dir/place.v
