set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry no straps, so that both stay with the signals. M8 drops
# onto the M5 straps through stacks of one cut a layer on an M7 track.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 1 -max_columns 1 \
    -ongrid {M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# Supply pins of every macro are M4 bars across its width. The line macros
# take the core's M5 straps alone.
set macro_halo [lrepeat 4 $macro_grid_halo]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# The tag macros draw eight times the line macros' current per area and the
# stack macro twice, so both get denser M5 straps. The tag macros' stacks
# also have three cut rows, 3.4 mV less than one row at the worst tag, and
# short enough to leave M6 over the west column to the signals that cross
# to the east one. The dense straps stop tag_pin_clearance short of the edge that holds the
# tag macro's signal pins. Run over the whole macro, they hemmed in the pins'
# vias, and run R8's router left 450 markers at the tag pins.
foreach {orient offset} [list MY $tag_strap_offset R0 [expr {$tag_strap_offset + $tag_pin_clearance}]] {
    define_pdn_grid -name tags_$orient -voltage_domains CORE -macro -cells fakeregfile_128x64 \
        -orient $orient -halo $macro_halo
    add_pdn_stripe -grid tags_$orient -layer M5 -width $tag_strap_width -spacing $tag_strap_spacing \
        -pitch $tag_strap_pitch -offset $offset -number_of_straps $tag_strap_count
    add_pdn_connect -grid tags_$orient -layers {M4 M5}
    add_pdn_connect -grid tags_$orient -layers {M5 M8} -cut_pitch $stack_cut_pitch \
        -max_rows $tag_stack_rows -max_columns 1
}

define_pdn_grid -name stack -voltage_domains CORE -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_stripe -grid stack -layer M5 -width $tag_strap_width -spacing $tag_strap_spacing \
    -pitch $stack_strap_pitch -offset $tag_strap_offset
add_pdn_connect -grid stack -layers {M4 M5}
add_pdn_connect -grid stack -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 1 -max_columns 1 \
    -ongrid {M7}

pdngen -dont_add_pins

# M6 PADS
# pdngen meets the M6 least area at each one-cut stack with a fill as tall as
# the pad is long (54 nm), which takes three M6 tracks. Each such fill is
# redrawn one track tall and long enough for the area instead.
set m6 [$tech findLayer M6]
set pad_height [$m6 getWidth]
set pad_length [expr {int(ceil(double([$m6 getArea]) / $pad_height / 2.0)) * 2}]
set redrawn 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "DRCFILL"} {
                continue
            }
            if {[$box yMax] - [$box yMin] > 2 * $pad_height || [$box xMax] - [$box xMin] > 2 * $pad_length} {
                continue
            }
            set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set x1 [expr {min([$box xMin], $x_centre - $pad_length / 2)}]
            set x2 [expr {max([$box xMax], $x_centre + $pad_length / 2)}]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $m6 $x1 [expr {$y_centre - $pad_height / 2}] \
                $x2 [expr {$y_centre + $pad_height / 2}] DRCFILL
            incr redrawn
        }
    }
}
puts "M6 pads redrawn one track tall: $redrawn"

# FEED POINTS
# A bump stands every bump_pitch um in both directions, VDD and VSS
# alternating, and its pad joins every M9 strap of its net whose centre lies
# under it. The chip's bumps do not stop at the block, so a pad that overhangs
# the die edge or the notch joins the straps under its overhang too. Each
# strap gets a pin over the length that the pad covers.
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
set pitch [um $bump_pitch]
set half_pad [expr {[um $bump_pad] / 2}]
set shortest [um 1.6]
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
    for {set x [expr {$pitch / 2}]} {$x - $half_pad < [$die xMax]} {incr x $pitch} {
        set row 0
        for {set y [expr {$pitch / 2}]} {$y - $half_pad < [$die yMax]} {incr y $pitch} {
            if {($column + $row) % 2 == $parity} {
                foreach strap $straps {
                    lassign $strap x1 y1 x2 y2
                    set bottom [expr {max($y1, $y - $half_pad)}]
                    set top [expr {min($y2, $y + $half_pad)}]
                    if {abs(($x1 + $x2) / 2 - $x) > $half_pad || $top - $bottom < $shortest} {
                        continue
                    }
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $m9 $x1 $bottom $x2 $top
                    $pin setPlacementStatus FIRM
                    lappend feed_rows [list $net_name [expr {($x1 + $x2) / 2}] $bottom $top $x $y]
                }
            }
            incr row
        }
        incr column
    }
}

set channel [open $report_dir/feed_points.tsv w]
puts $channel "net\tlayer\tx_um\ty_min_um\ty_max_um\tbump_x_um\tbump_y_um"
foreach row $feed_rows {
    puts $channel [format "%s\tM9\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" [lindex $row 0] \
        {*}[lmap value [lrange $row 1 end] {ord::dbu_to_microns $value}]]
}
close $channel
puts "feed pins: [llength $feed_rows]"
