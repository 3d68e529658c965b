source [file join [file dirname [info script]] load.tcl]

load_stage place
run_hook congestion_start
set block [ord::get_db_block]

# The router's view of the placement: overflow over the whole block and in
# a box around the inner corner of the L, where the fill bus and the bank
# outputs cross.
# The router writes the marker file only where something overflows.
set markers $report_dir/congestion_markers.rpt
file delete $markers
global_route -allow_congestion -verbose -congestion_report_file $markers

set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
set corner_x [ord::dbu_to_microns [lindex [lsort -integer -unique $xs] 1]]
set corner_y [ord::dbu_to_microns [lindex [lsort -integer -unique $ys] 1]]
set corner_box [list [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] \
    [expr {$corner_x + $corner_reach}] [expr {$corner_y + $corner_reach}]]

set totals {all 0 corner 0}
set overflow {all 0 corner 0}
set worst {all 0 corner 0}
set channel [open [expr {[file exists $markers] ? $markers : "/dev/null"}]]
set congestion 0
while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(-?\d+)} $line -> value]} {
        set congestion $value
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
        set scopes all
        lassign $corner_box cx1 cy1 cx2 cy2
        if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
            lappend scopes corner
        }
        foreach scope $scopes {
            dict incr totals $scope
            dict incr overflow $scope $congestion
            if {$congestion > [dict get $worst $scope]} {
                dict set worst $scope $congestion
            }
        }
    }
}
close $channel

set channel [open $report_dir/congestion.txt w]
puts $channel [format "inner corner box %.1f %.1f %.1f %.1f um" {*}$corner_box]
foreach scope {all corner} {
    puts $channel [format "%-6s overflowing gcell edges %d, overflow tracks %d, worst edge %d tracks over" \
        $scope [dict get $totals $scope] [dict get $overflow $scope] [dict get $worst $scope]]
}
close $channel

run_hook congestion_end
save_stage congestion
