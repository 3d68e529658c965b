source [file join [file dirname [info script]] backend_load.tcl]

load_backend_stage [stage_database cts]
run_hook global_route_start
set block [ord::get_db_block]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc inner_corner_box {reach} {
    set xs {}
    set ys {}
    foreach point [[$::block getDieAreaPolygon] getPoints] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x [ord::dbu_to_microns [lindex [lsort -integer -unique $xs] 1]]
    set y [ord::dbu_to_microns [lindex [lsort -integer -unique $ys] 1]]
    return [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}

# INNER CORNER
# The gcell row that the notch floor cuts keeps only the tracks below the
# floor, and where the field stands flush with the notch wall the nets from
# the resolver to the row gap crowd into it at the corner (trial C2: five
# nets on four M6 tracks in every round). That row is closed to the global
# route over the last inner_corner_closure um before the wall, so that
# those nets take the full rows below it. The router cuts only gcells that
# the region covers whole, so it reaches inner_corner_row um either side of
# the floor; above the floor it lies over bank 3's macro, where no wire
# bound east can go anyway.
if {$inner_corner_closure > 0} {
    lassign [inner_corner_box 0] corner_x corner_y
    set_global_routing_region_adjustment [list [expr {$corner_x - $inner_corner_closure}] \
        [expr {$corner_y - $inner_corner_row}] $corner_x [expr {$corner_y + $inner_corner_row}]] \
        -layer M6 -adjustment 1.0
}

# Routes the whole block, which may end with overflow, and counts the
# overflowing gcell edges in the block and at the inner corner.
proc route_and_count {name} {
    set markers $::report_dir/${name}_congestion.rpt
    file delete $markers
    global_route -allow_congestion -verbose -congestion_iterations $::route_congestion_iterations \
        -congestion_report_file $markers
    lassign [inner_corner_box $::corner_reach] cx1 cy1 cx2 cy2
    set counts {all 0 corner 0}
    if {[file exists $markers]} {
        set channel [open $markers]
        while {[gets $channel line] >= 0} {
            if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
                dict incr counts all
                if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
                    dict incr counts corner
                }
            }
        }
        close $channel
    }
    set channel [open $::report_dir/${name}_overflow.txt w]
    puts $channel [format "inner corner box %.1f %.1f %.1f %.1f um" $cx1 $cy1 $cx2 $cy2]
    puts $channel "overflowing gcell edges, whole block [dict get $counts all]"
    puts $channel "overflowing gcell edges, inner corner [dict get $counts corner]"
    close $channel
    return [dict get $counts all]
}

# FIRST ROUTE
route_and_count groute_first
estimate_parasitics -global_routing
read_modes
stage_figures groute_before_repair

# REPAIR ON GLOBAL ROUTES
# The macro branch runs far over the bank field, and its routed wires are
# slower than their estimate at placement, so it is balanced again here.
balance_macro_branch global_routing $report_dir/groute_macro_clocks.txt
estimate_parasitics -global_routing
repair_design -max_utilization $cts_max_utilization
estimate_parasitics -global_routing
repair_timing -setup -few_cells -max_utilization $cts_max_utilization
estimate_parasitics -global_routing
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_connect

# SECOND ROUTE
# The repairs add thousands of cells, and an incremental update rerouted
# none of their nets, so the block is routed again in full. Hold is
# repaired once more on those routes: after a repair on the first route's
# estimates it still missed by 62 ps on the second's and by 54 ps once
# extracted, which an ECO on the routed block then had to find room for.
route_and_count groute_second
estimate_parasitics -global_routing
read_modes
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_connect

# FINAL ROUTE
# Detailed routing starts only from a route without overflow; a trial may
# allow some by ROUTE_OVERFLOW_LIMIT, and the report then says so.
set overflow [route_and_count groute]
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
if {$overflow > $overflow_limit} {
    error "global route overflows on $overflow gcell edges, see $report_dir/groute_congestion.rpt"
}
if {$overflow} {
    set channel [open $report_dir/groute_overflow.txt a]
    puts $channel "overflow allowed up to $overflow_limit edges for this run (ROUTE_OVERFLOW_LIMIT)"
    close $channel
}

# REPORTS
estimate_parasitics -global_routing
read_modes
report_clock_skew -digits 1 > $report_dir/groute_skew.txt
stage_figures groute
stage_paths groute
port_register_report groute
clock_slew_report groute

run_hook global_route_end
save_stage groute
