source [file join [file dirname [info script]] load.tcl]

load_stage floorplan
run_hook pdn_start
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over logic and macros alike, and a
# mesh on M8 and M9. M7 carries no supply, so that it stays free for the buses.
# M6 and M8 both run east-west and never cross, so the mesh drops straight onto
# the M5 straps through stacked vias.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 bars across their width; the M5 straps that
# pass over them drop onto every bar.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -dont_add_pins

# FEED POINTS
# The block's supply pins stand only where the chip's bumps would land: a
# bump every bump_pitch um in both directions, VDD and VSS alternating, each
# taken to the nearest M9 strap of its net.
set m9 [$tech findLayer M9]
proc straps_of {net_name layer} {
    set boxes {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && ![$box isVia]} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set die [$block getDieArea]
set half_feed [expr {[um $feed_length] / 2}]
set feed_rows {}
foreach net_name {VDD VSS} parity {0 1} {
    set net [$block findNet $net_name]
    set straps [straps_of $net_name $m9]
    if {![llength $straps]} {
        error "no M9 strap on $net_name"
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set column 0
    for {set x [expr {[um $bump_pitch] / 2}]} {$x < [$die xMax]} {set x [expr {$x + [um $bump_pitch]}]} {
        set row 0
        for {set y [expr {[um $bump_pitch] / 2}]} {$y < [$die yMax]} {set y [expr {$y + [um $bump_pitch]}]} {
            if {($column + $row) % 2 == $parity} {
                set best {}
                set best_distance 1e12
                foreach strap $straps {
                    lassign $strap x1 y1 x2 y2
                    if {$y - $half_feed < $y1 || $y + $half_feed > $y2} {
                        continue
                    }
                    set distance [expr {abs(($x1 + $x2) / 2 - $x)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $strap
                    }
                }
                if {[llength $best] && $best_distance < [um $bump_pitch] / 2} {
                    lassign $best x1 y1 x2 y2
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $m9 $x1 [expr {$y - $half_feed}] $x2 [expr {$y + $half_feed}]
                    $pin setPlacementStatus FIRM
                    lappend feed_rows [list $net_name [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] \
                        [ord::dbu_to_microns $y]]
                }
            }
            incr row
        }
        incr column
    }
}

set channel [open $report_dir/feed_points.tsv w]
puts $channel "net\tlayer\tx_um\ty_um"
foreach row $feed_rows {
    puts $channel [format "%s\tM9\t%.3f\t%.3f" {*}$row]
}
close $channel
puts "feed points: [llength $feed_rows]"

check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn_end
save_stage pdn
