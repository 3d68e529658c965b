source [file join [file dirname [info script]] backend_load.tcl]
set backend_scenes [list func $func_sdc {ss tt ff} shift $shift_sdc {ss ff}]

load_backend_stage [stage_database final]
set block [ord::get_db_block]
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT
# Each layer in use is blocked over the die. The kit's technology LEF has no
# overlap layer, so the outline stays the bounding box, and the L shows as
# obstructions clipped to its two arms: the notch is left free for the
# cache that sits there.
write_abstract_lef -bloat_occupied_layers $views_dir/ipf_box.lef

set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [ord::dbu_to_microns [lindex $point 0]]
    lappend ys [ord::dbu_to_microns [lindex $point 1]]
}
lassign [lsort -real -unique $xs] left notch_x right
lassign [lsort -real -unique $ys] bottom notch_y top
set arms [list [list $left $bottom $notch_x $top] [list $notch_x $bottom $right $notch_y]]

set source [open $views_dir/ipf_box.lef]
set target [open $views_dir/ipf.lef w]
set in_obstructions 0
set clipped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        foreach arm $arms {
            lassign $arm ax1 ay1 ax2 ay2
            set cx1 [expr {max($x1, $ax1)}]
            set cy1 [expr {max($y1, $ay1)}]
            set cx2 [expr {min($x2, $ax2)}]
            set cy2 [expr {min($y2, $ay2)}]
            if {$cx1 < $cx2 && $cy1 < $cy2} {
                puts $target [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $cx1 $cy1 $cx2 $cy2]
            }
        }
        incr clipped
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $views_dir/ipf_box.lef
puts "abstract: $clipped obstruction rectangles clipped to the L"

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells [concat $decap_cells $filler_cells [list $tap_master]] $views_dir/ipf.v
foreach {mode sdc corners} $backend_scenes {
    write_sdc -mode $mode $views_dir/ipf_$mode.sdc
}

# PIN TABLE
set channel [open $views_dir/ipf_pins.tsv w]
puts $channel "# Pins of ipf from the final layout, written by flow/views.tcl; centres in um"
puts $channel "port\tdirection\tlayer\tx_um\ty_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] \
                [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
}
close $channel
