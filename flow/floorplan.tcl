source [file join [file dirname [info script]] load.tcl]

# DESIGN
read_physical
read_timing
read_verilog $::env(PNR_NETLIST)
link_design $design
read_constraints
check_constraints floorplan
run_hook floorplan_start

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
# An L: the north-east rectangle belongs to the instruction cache. The core is
# the die, so that macros flush with an edge sit on it.
set width [snap_up $die_width $site_width]
set height [snap_up $die_height [expr {2.16}]]
if {$notch_wall_x ne ""} {
    set notch_x $notch_wall_x
} else {
    set notch_x [snap_down [expr {$width * (1.0 - $notch_width_share)}] $site_width]
}
# The notch floor stands half a row above the last row boundary below it.
# On a boundary, the top rail of the rows beneath would straddle the floor,
# and the grid generator drops rails that leave the outline.
set notch_y [expr {[snap_down [expr {$height * (1.0 - $notch_height_share)}] $row_height] \
    + $row_height / 2}]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl
set_layers
puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]


# MACRO QUERIES
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Names from the netlist carry escapes before brackets; patterns see them plain.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-60s %-3s (%.3f, %.3f) (%.3f, %.3f)" [$inst getName] $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set line_macros [macros_of fakeram7_64x256]
set tag_macros [macros_of fakeregfile_128x64]
set stack_macros [macros_of fakeram_256x64]
if {[llength $line_macros] != 16 || [llength $tag_macros] != 4 || [llength $stack_macros] != 1} {
    error "expected 16 line, 4 tag and 1 stack macro, found\
        [llength $line_macros], [llength $tag_macros] and [llength $stack_macros]"
}

set line_master [[lindex $line_macros 0] getMaster]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set stack_master [[lindex $stack_macros 0] getMaster]
set stack_width [ord::dbu_to_microns [$stack_master getWidth]]
set stack_height [ord::dbu_to_microns [$stack_master getHeight]]

# BANK FIELD
# A group is two columns facing a pin channel: the west column is mirrored so
# that its pins face east, the east column is not. Each column stacks the two
# depth halves, depth 0 below. Groups sit flush with the west and top edges.
set group_width [expr {2 * $line_width + $pin_channel}]
set group_height [expr {2 * $line_height + $macro_stack_gap}]
set group_gap [snap_up $macro_spacing $macro_y_grid]
set field_width [expr {2 * $group_width + $group_column_gap}]
set field_bottom [expr {$height - 2 * $group_height - $group_gap}]
puts [format "bank field %.3f x %.3f um, bottom at %.3f um" $field_width \
    [expr {$height - $field_bottom}] $field_bottom]
set wall_gap [expr {$notch_x - $field_width}]
if {abs($wall_gap) > 1e-6 && $wall_gap < $macro_spacing - 1e-6} {
    error [format "bank field %.3f um wide leaves %.3f um to the notch wall" $field_width $wall_gap]
}

puts "line macros"
foreach inst $line_macros {
    if {![regexp $line_macro_pattern [plain_name $inst] -> bank half depth]} {
        error "line macro [$inst getName] does not match $line_macro_pattern"
    }
    set group_x [expr {[lindex $bank_group_column $bank] * ($group_width + $group_column_gap)}]
    set group_top [expr {$height - [lindex $bank_group_row $bank] * ($group_height + $group_gap)}]
    if {$half == 0} {
        set x $group_x
        set orient MY
    } else {
        set x [expr {$group_x + $line_width + $pin_channel}]
        set orient R0
    }
    set y [expr {$group_top - (2 - $depth) * $line_height - (1 - $depth) * $macro_stack_gap}]
    place_fixed $inst $x $y $orient
}

# FIELD GAPS
# Global placement keeps out of the gap between the two group rows but for
# the channels' mouths, which take the write data buffers, and out of the
# gap between the two group columns where there is one. The rows' gap is the fill bus's path west
# to the channels, and cells there, such as the wave table, which the
# placer drew in from the resolver, cost it tracks and put long wires on
# the redirect paths.
set row_gap_y [expr {$field_bottom + $group_height}]
if {$group_column_gap > 0} {
    set gap [odb::dbBlockage_create $block [um $group_width] [um $field_bottom] \
        [um [expr {$group_width + $group_column_gap}]] [um $height]]
    $gap setSoft
}
# With the field flush with the notch wall, the request pins face the gap's
# east mouth, and their registers' band there stays free.
set gap_x 0
foreach column {0 1} {
    set group_x [expr {$column * ($group_width + $group_column_gap)}]
    set mouth_x [expr {$group_x + $line_width}]
    set gap_end [expr {$group_x + $group_width}]
    if {abs($wall_gap) < 1e-6 && abs($gap_end - $notch_x) < 1e-6} {
        set gap_end [expr {$notch_x - $port_band}]
    }
    foreach {x1 x2} [list $gap_x $mouth_x [expr {$mouth_x + $pin_channel}] $gap_end] {
        set gap [odb::dbBlockage_create $block [um $x1] [um $row_gap_y] [um $x2] [um [expr {$row_gap_y + $group_gap}]]]
        $gap setSoft
    }
    set gap_x [expr {$group_x + $group_width}]
}

# PIN CHANNELS
# Where the field stands flush with the notch wall, the logic that the
# block's wall channel held (750 um2 on the block's placement) went into
# the bank channels instead, with the bank buses, and the router's crowding
# there rose fourfold (trial C1). Soft blockages keep global placement out
# of the channels; the select gates are set there by hand after it.
if {$channel_blockages} {
    foreach column {0 1} {
        set x1 [expr {$column * ($group_width + $group_column_gap) + $line_width}]
        set x2 [expr {$x1 + $pin_channel}]
        foreach {y1 y2} [list $field_bottom $row_gap_y [expr {$row_gap_y + $group_gap}] $height] {
            set channel [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
            $channel setSoft
        }
    }
}

# RESOLVER REGION
# The tag macros stand as two facing pairs against the east edge, the upper
# pair a channel's width below the notch floor.
set tag_pair_top [snap_down [expr {$notch_y - $macro_spacing}] $macro_y_grid]
puts "tag macros"
foreach inst $tag_macros {
    if {![regexp $tag_macro_pattern [plain_name $inst] -> bank]} {
        error "tag macro [$inst getName] does not match $tag_macro_pattern"
    }
    set pair [expr {$bank / 2}]
    if {$bank % 2 == 0} {
        set x [expr {$width - 2 * $tag_width - $tag_channel}]
        set orient MY
    } else {
        set x [expr {$width - $tag_width}]
        set orient R0
    }
    set y [expr {$tag_pair_top - ($pair + 1) * $tag_height}]
    place_fixed $inst $x $y $orient
}

# The first read pin of an upper line macro lies 48 nm above the macro below
# it, and as beside the tag pins, a via from M5 onto it broke the spacing to
# the macros' M4 shapes: run R16 left its 21 markers there, three at each
# column. M5 is closed over that corner, so the router reaches the pin on M4
# from the channel.
foreach inst $line_macros {
    regexp $line_macro_pattern [plain_name $inst] -> bank half depth
    if {$depth != 1} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] - [um $tag_pin_strip]}]
        set x2 [$box xMax]
    } else {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + [um $tag_pin_strip]}]
    }
    odb::dbObstruction_create $block [$tech findLayer M5] $x1 [$box yMin] $x2 \
        [expr {[$box yMin] + [um $line_corner_strip]}]
}

# Each tag macro's signal pins are 24 nm squares on M4 at its edge, 24 nm
# from the ends of its M4 supply bars. Reached by a via from M5 above, the
# via's M4 landing broke its spacing to those bars: run R11's router left
# 430 markers at the pin edge of the east pair. An M5 obstruction along that
# edge makes the router reach each pin on M4 from the channel.
foreach inst $tag_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] - [um $tag_pin_strip]}]
        set x2 [$box xMax]
    } else {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + [um $tag_pin_strip]}]
    }
    odb::dbObstruction_create $block [$tech findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
}

# The stack macro sits near the inner corner, pins west toward the corner's
# logic. A soft blockage keeps global placement out of a ring around it, which
# is left for the late change. A partial blockage would be simpler, but the
# placement check rejects the taps under it.
set stack [lindex $stack_macros 0]
set stack_x [expr {$notch_x + $stack_offset_x}]
set stack_y [expr {$tag_pair_top - $stack_height}]
puts "stack macro"
place_fixed $stack $stack_x $stack_y R0
if {$stack_keepout > 0} {
    set keepout [odb::dbBlockage_create $block \
        [um [expr {$stack_x - $stack_keepout}]] [um [expr {$stack_y - $stack_keepout}]] \
        [um [expr {$stack_x + $stack_width + $stack_keepout}]] \
        [um [expr {min($stack_y + $stack_height + $stack_keepout, $notch_y)}]]]
    $keepout setSoft
}

# PINS
# Each edge gets its ports in the order given, bit 0 first, spread over the
# span from start to end along the edge. Inward is the direction into the die.
proc bits_of {bus} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend names [list $index $name]
        }
    }
    if {![llength $names]} {
        error "no port $bus"
    }
    return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

set pin_rows {}

# Pins keep clear of the M5 strap pairs that the grid puts down later.
proc strap_free {layer_name along} {
    if {$layer_name ne "M5"} {
        return 1
    }
    set clearance [expr {2 * $::m5_strap_spacing}]
    set low [expr {$::m5_strap_offset - $::m5_strap_width / 2 - $clearance}]
    set high [expr {$::m5_strap_offset + 1.5 * $::m5_strap_width + $::m5_strap_spacing + $clearance}]
    set phase [expr {fmod($along, $::m5_strap_pitch)}]
    return [expr {$phase < $low || $phase > $high}]
}
proc place_edge {edge buses layer_name coordinate start end inward} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$edge in {south floor}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set pitch [ord::dbu_to_microns $step]
    set offset [ord::dbu_to_microns $origin]
    set pin_width [ord::dbu_to_microns [$layer getWidth]]
    set pin_depth [expr {4 * $pitch}]
    set pins {}
    foreach bus $buses {
        lappend pins {*}[bits_of $bus]
    }
    set count [llength $pins]

    # Tracks along the edge, less those under a supply strap of the same layer.
    set tracks {}
    set first [expr {int(ceil(($start - $offset) / $pitch))}]
    set last [expr {int(floor(($end - $offset) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
        set along [expr {$offset + $track * $pitch}]
        if {[strap_free $layer_name $along]} {
            lappend tracks $along
        }
    }
    set step [expr {[llength $tracks] / double($count)}]
    if {$step < 2} {
        error "$edge edge: $count pins for [llength $tracks] free tracks on $layer_name"
    }
    set index 0
    foreach pin $pins {
        set along [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        set across [expr {$coordinate + $inward * $pin_depth / 2.0}]
        if {$edge in {south floor}} {
            place_pin -pin_name $pin -layer $layer_name -location [list $along $across] \
                -pin_size [list $pin_width $pin_depth]
        } else {
            place_pin -pin_name $pin -layer $layer_name -location [list $across $along] \
                -pin_size [list $pin_depth $pin_width]
        }
        lappend ::pin_rows [list $edge $pin $layer_name $along]
        incr index
    }
}

set margin $pin_corner_margin
# The line port's bits gather from both bank channels, so its pins stand
# between them, and the redirect port takes the rest of the edge.
place_edge south {
    line_data line_addr line_wave line_epoch line_valid line_ready
} $pin_layer_horizontal_edge 0 [lindex $line_pin_span 0] [lindex $line_pin_span 1] 1
place_edge south {
    redir_valid redir_ready redir_wave redir_pc
} $pin_layer_horizontal_edge 0 [expr {[lindex $line_pin_span 1] + $margin}] [expr {$width - $margin}] 1
place_edge west {
    reg_rdata reg_wdata reg_addr reg_req reg_write reg_ack
    clk rst_n scan_en scan_in scan_out
} $pin_layer_vertical_edge 0 $margin $west_pin_top 1
place_edge floor {
    fill_valid fill_ready fill_id fill_data
} $pin_layer_horizontal_edge $notch_y [expr {$notch_x + $margin}] [expr {$width - $margin}] -1
place_edge wall {
    req_valid req_ready req_id req_addr
} $pin_layer_vertical_edge $notch_x [expr {$notch_y + $request_pin_offset}] \
    [expr {$notch_y + $request_pin_offset + $request_pin_span}] -1

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# NOTCH KEEP-OUT
# No wire of the block may enter the notch, whatever a tool makes of the
# polygon, so every routing layer gets an obstruction over it. On the layer
# of each notch edge's pins it is set back from that edge, since the
# router's checker marks a pin that ends on the edge against an obstruction
# there: 1,042 markers at 0.1 um of setback, with strips between the pins,
# and none at 1 um. The checker counts the notch itself as an obstruction,
# so wires stay off the edge between the pins all the same.
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set x1 $notch_x
    set y1 $notch_y
    if {[$layer getName] eq $pin_layer_horizontal_edge} {
        set y1 [expr {$notch_y + $notch_setback}]
    }
    if {[$layer getName] eq $pin_layer_vertical_edge} {
        set x1 [expr {$notch_x + $notch_setback}]
    }
    odb::dbObstruction_create $block $layer [um $x1] [um $y1] [um $width] [um $height]
}

# Pin order for integration, one row per pin from each edge's starting
# corner: west to east on the south edge and the notch floor, south to north
# on the west edge and the notch wall.
set channel [open $report_dir/pin_order.tsv w]
puts $channel "# Pin order of ipf, written by flow/floorplan.tcl; position along the edge in um"
puts $channel "edge\tport\tlayer\tposition_um"
foreach row $pin_rows {
    puts $channel [format "%s\t%s\t%s\t%.3f" {*}$row]
}
close $channel

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

run_hook floorplan_end
report_design_area
save_stage floorplan
