source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
# The specification's figures, not the flow's: the flow settings are checked
# against them below. Any failure, or a layout that cannot be read, exits 1.
set spec_chain_count 16
set spec_notch_width_share 0.4
set spec_notch_height_share 0.5
set spec_start_utilization 0.52
set spec_utilization_low 0.49       ;# starting figure less what synthesis may vary
set spec_utilization_high 0.62      ;# leaves room for the tree and repair
set spec_macro_clearance 15.0
set spec_top_signal_layer 7
set spec_orientations {R0 MY}
set spec_box_um2 79986

# The compact derivative's slot is 90% of the block's box, which its
# starting utilization follows.
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "ipf_compact"} {
    set spec_start_utilization 0.583
    set spec_utilization_low 0.553
    set spec_utilization_high 0.683
    set spec_box_um2 71986
}

set results {}
proc result {ok item detail} {
    lappend ::results [list [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
    set failed 0
    set lines {}
    foreach entry $::results {
        lassign $entry verdict item detail
        lappend lines "$verdict $item: $detail"
        if {$verdict eq "FAIL"} {
            incr failed
        }
    }
    lappend lines "[expr {[llength $::results] - $failed}] passed, $failed failed"
    set text [join $lines \n]
    puts $text
    if {[info exists ::env(CHECK_REPORT)]} {
        file mkdir [file dirname $::env(CHECK_REPORT)]
        set channel [open $::env(CHECK_REPORT) w]
        puts $channel $text
        close $channel
    }
    exit [expr {$failed ? 1 : 0}]
}

if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    result 0 read "cannot read the layout: $message"
    finish
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
result [expr {$scan_chain_count == $spec_chain_count}] settings.chains "scan_chain_count $scan_chain_count"
result [expr {$notch_width_share == $spec_notch_width_share && $notch_height_share == $spec_notch_height_share}] \
    settings.notch "notch shares $notch_width_share x $notch_height_share"
result [expr {$target_utilization == $spec_start_utilization}] settings.utilization \
    "target_utilization $target_utilization"
result [expr {$macro_spacing >= $spec_macro_clearance && $pin_channel >= $spec_macro_clearance \
    && $tag_channel >= $spec_macro_clearance}] settings.spacing \
    "macro spacing $macro_spacing, pin channel $pin_channel, tag channel $tag_channel"
set top_layer [$tech findLayer $max_signal_layer]
set top_clock [$tech findLayer $max_clock_layer]
result [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] <= $spec_top_signal_layer
    && $top_clock ne "NULL" && [$top_clock getRoutingLevel] <= $spec_top_signal_layer}] \
    settings.layers "signals up to $max_signal_layer, clock up to $max_clock_layer"

# OUTLINE
# The die must be the L: six corners, the notch at the north-east.
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    set xy [list [$point getX] [$point getY]]
    if {$xy ni $points} {
        lappend points $xy
    }
}
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3
    || [$die xMin] != 0 || [$die yMin] != 0
    || [lsearch -exact $points [list $width $height]] >= 0} {
    result 0 outline "die is not an L with its notch at the north-east: $points"
    finish
}
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set width_share [expr {1.0 - double($notch_x) / $width}]
set height_share [expr {1.0 - double($notch_y) / $height}]
result [expr {abs($width_share - $spec_notch_width_share) < 0.005 && abs($height_share - $spec_notch_height_share) < 0.005}] \
    outline [format "%.3f x %.3f um, notch %.3f x %.3f um, %.1f%% of the width and %.1f%% of the height" \
    [um $width] [um $height] [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]] \
    [expr {100 * $width_share}] [expr {100 * $height_share}]]
set box_area [expr {[um $width] * [um $height]}]
set l_area [expr {$box_area - [um [expr {$width - $notch_x}]] * [um [expr {$height - $notch_y}]]}]
result [expr {$box_area <= $spec_box_um2}] outline.area \
    [format "box %.0f um2 (at most %.0f), L %.0f um2" $box_area $spec_box_um2 $l_area]

proc in_notch {x1 y1 x2 y2} {
    return [expr {$x2 > $::notch_x && $y2 > $::notch_y && $x1 < $::width && $y1 < $::height}]
}

# UTILIZATION
# Cells and macros over the core of the L; taps, end caps and fill count as
# neither, since the kit's rows need them whatever the design.
set core_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set notch_cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend notch_cells [$inst getName]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isEndCap] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= $spec_utilization_low && $utilization <= $spec_utilization_high}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2; allowed %.0f to %.0f%%)" \
    [expr {100 * $utilization}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] \
    [expr {100 * $spec_utilization_low}] [expr {100 * $spec_utilization_high}]]

# NOTCH
result [expr {![llength $notch_cells]}] notch.cells "[llength $notch_cells] instances in the notch [lrange $notch_cells 0 4]"
set notch_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr notch_rows
    }
}
result [expr {!$notch_rows}] notch.rows "$notch_rows rows reach into the notch"

set notch_pins {}
set pin_layers_bad {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend notch_pins [$bterm getName]
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $spec_top_signal_layer} {
                lappend pin_layers_bad [$bterm getName]
            }
        }
    }
}
result [expr {![llength $notch_pins]}] notch.pins "[llength $notch_pins] pins in the notch [lrange $notch_pins 0 4]"

set notch_wires 0
set signal_wires_high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr notch_wires
            }
            if {!$supply} {
                incr signal_wires_high
            }
        }
    }
    # A routed wire is read as its path points and layers. The notch is a
    # corner of the die, so a straight segment can only reach into it from
    # a point inside it.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
                if {$x > $notch_x && $y > $notch_y} {
                    incr notch_wires
                }
                continue
            } else {
                continue
            }
            if {[$layer getRoutingLevel] > $spec_top_signal_layer} {
                incr signal_wires_high
            }
        }
    }
}
result [expr {!$notch_wires}] notch.wires "$notch_wires wire or strap shapes in the notch"

# LAYERS
result [expr {![llength $pin_layers_bad] && !$signal_wires_high}] layers \
    "[llength $pin_layers_bad] signal pins and $signal_wires_high signal shapes above M$spec_top_signal_layer"

# PINS
# Each port on its edge, and the fill and request buses with bit 0 nearest
# the inner corner.
proc pin_box {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return {}
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {box} {
    lassign $box x1 y1 x2 y2
    if {$y1 == 0} { return south }
    if {$x1 == 0} { return west }
    if {$y2 == $::notch_y && $x1 >= $::notch_x} { return floor }
    if {$x2 == $::notch_x && $y1 >= $::notch_y} { return wall }
    if {$y2 == $::height} { return north }
    if {$x2 == $::width} { return east }
    return inside
}

set sides {
    fill_ floor req_ wall redir_ south line_ south reg_ west scan_ west clk west rst_n west
}
set misplaced {}
set unplaced {}
array set bus_bits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {![llength $box]} {
        lappend unplaced $name
        continue
    }
    set wanted ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} {
            set wanted $side
            break
        }
    }
    set edge [edge_of $box]
    if {$wanted eq "" || $edge ne $wanted} {
        lappend misplaced "$name ($edge)"
    }
    if {[regexp {^(fill_[a-z]+|req_[a-z]+)\[(\d+)\]$} $name -> bus bit]} {
        lassign $box x1 y1 x2 y2
        set along [expr {[string match fill_* $bus] ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        lappend bus_bits($bus) [list $bit $along]
    }
}
result [expr {![llength $unplaced]}] pins.placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
result [expr {![llength $misplaced]}] pins.sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Each signal pin's centre line on a routing track of its layer.
proc on_track {grid axis coordinate} {
    set count [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [expr {$axis eq "x" ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin lines step
        set offset [expr {$coordinate - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
            return 1
        }
    }
    return 0
}
set off_track {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        lappend off_track "[$bterm getName] (no tracks on [$layer getName])"
    } elseif {[$layer getDirection] eq "VERTICAL"} {
        if {![on_track $grid x [expr {([$box xMin] + [$box xMax]) / 2}]]} {
            lappend off_track [$bterm getName]
        }
    } elseif {![on_track $grid y [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        lappend off_track [$bterm getName]
    }
}
result [expr {![llength $off_track]}] pins.tracks "[llength $off_track] pins off their layer's tracks [lrange $off_track 0 4]"

set disorder {}
foreach bus [lsort [array names bus_bits]] {
    set previous -1
    foreach entry [lsort -integer -index 0 $bus_bits($bus)] {
        lassign $entry bit along
        if {$along <= $previous} {
            lappend disorder "$bus\[$bit\]"
        }
        set previous $along
    }
}
result [expr {[array size bus_bits] >= 4 && ![llength $disorder]}] pins.order \
    "[array size bus_bits] fill and request buses, [llength $disorder] bits out of order from the corner [lrange $disorder 0 4]"

# MACROS
# N or FN only, on the manufacturing grid, and either flush with an edge of
# the L or a clearance away from it; two macros abut, keep the clearance
# too, or stand the settings' stack gap apart, as the two depth halves of a
# line macro column do.
set grid [$tech getManufacturingGrid]
set clearance [ord::microns_to_dbu $spec_macro_clearance]
set turned {}
set off_grid {}
set too_close {}
set edges [list \
    [list x 0 0 $height] [list x $width 0 $notch_y] [list x $notch_x $notch_y $height] \
    [list y 0 0 $width] [list y $height 0 $notch_x] [list y $notch_y $notch_x $width]]
proc gap_ok {gap} {
    return [expr {$gap == 0 || $gap == [ord::microns_to_dbu $::macro_stack_gap] || $gap >= $::clearance}]
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni $spec_orientations} {
        lappend turned "$name ([$inst getOrient])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid $name
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach edge $edges {
        lassign $edge axis position low high
        if {$axis eq "x" && $y2 > $low && $y1 < $high} {
            set gap [expr {min(abs($x1 - $position), abs($x2 - $position))}]
        } elseif {$axis eq "y" && $x2 > $low && $x1 < $high} {
            set gap [expr {min(abs($y1 - $position), abs($y2 - $position))}]
        } else {
            continue
        }
        if {![gap_ok $gap]} {
            lappend too_close [format "%s %.3f um from an edge" $name [um $gap]]
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        lassign [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] u1 v1 u2 v2
        set gap_x [expr {max($u1 - $x2, $x1 - $u2)}]
        set gap_y [expr {max($v1 - $y2, $y1 - $v2)}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend too_close "$name overlaps [$other getName]"
        } elseif {$gap_y < 0 && ![gap_ok $gap_x] || $gap_x < 0 && ![gap_ok $gap_y]} {
            lappend too_close [format "%s %.3f um from %s" $name [um [expr {max($gap_x, $gap_y)}]] [$other getName]]
        }
    }
}
result [expr {[llength $macros] == 21}] macros.count "[llength $macros] macros"
result [expr {![llength $turned]}] macros.orientation "[llength $turned] not N or FN [lrange $turned 0 4]"
result [expr {![llength $off_grid]}] macros.grid "[llength $off_grid] off the manufacturing grid"
result [expr {![llength $too_close]}] macros.spacing "[llength $too_close] spacing faults [lrange $too_close 0 4]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins, across any
# buffers and inverters, to its scan_out port.
proc is_pass_cell {master_name} {
    return [expr {[string match BUF* $master_name] || [string match INV* $master_name] || [string match HB* $master_name]}]
}

proc scan_reach {net parity visited_name} {
    upvar $visited_name visited
    set found {}
    if {$net eq "NULL" || [info exists visited($net)]} {
        return $found
    }
    set visited($net) 1
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match $::scan_flop_pattern $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[is_pass_cell $master_name]} {
            set step [expr {[string match INV* $master_name] ? 1 : 0}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[scan_reach [$output getNet] [expr {$parity ^ $step}] visited]
                }
            }
        }
    }
    return $found
}

proc reaches_reset {net depth} {
    if {$net eq "NULL" || $depth > 4} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "rst_n"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_pass_cell [[[$iterm getInst] getMaster] getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [reaches_reset [$input getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc drives_clock_gate {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match $scan_flop_pattern [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}

set lengths {}
set chain_faults {}
array set in_chain {}
for {set chain 0} {$chain < $spec_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing or open"
        continue
    }
    set net [$bterm getNet]
    set parity 0
    set length 0
    set last {}
    while 1 {
        array unset visited
        set found [scan_reach $net $parity visited]
        if {[llength $found] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops ([llength $found] ways on)"
            break
        }
        lassign [lindex $found 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on $object"
            } elseif {$parity} {
                lappend chain_faults "chain $chain inverts its data"
            }
            break
        }
        if {[info exists in_chain($object)]} {
            lappend chain_faults "chain $chain meets [$object getName] a second time"
            break
        }
        set in_chain($object) $chain
        set last $object
        incr length
        set net [[$object findITerm QN] getNet]
        set parity [expr {$parity ^ 1}]
    }
    if {[llength $last] && [reaches_reset [[$last findITerm D] getNet] 0]} {
        lappend chain_faults "chain $chain ends on the reset synchroniser's first stage"
    }
    if {[llength $last] && [drives_clock_gate $last]} {
        lappend chain_faults "chain $chain ends on a clock gate's enable register"
    }
    lappend lengths $length
}
set chained [array size in_chain]
result [expr {[llength $lengths] == $spec_chain_count && ![llength $chain_faults]}] scan.chains \
    "[llength $lengths] chains traced, [llength $chain_faults] faults [lrange $chain_faults 0 3]"
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
} else {
    set shortest 0
    set longest 0
}
result [expr {$longest - $shortest <= 1 && $shortest > 0}] scan.balance "lengths $shortest to $longest"
result [expr {$scan_flops > 0 && $chained == $scan_flops && ![llength $plain_flops]}] scan.coverage \
    "$chained of $scan_flops scan flops on a chain, [llength $plain_flops] flops without scan [lrange $plain_flops 0 3]"

finish
