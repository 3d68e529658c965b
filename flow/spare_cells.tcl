# SPARE CELL CLUSTERS
# One cluster in every square of the standard-cell area that has room for
# one, at the least crowded free point of the square. A
# square that holds one of the late change's entry registers puts its
# cluster beside that register instead. Gate inputs are tied low and kept
# from repair; the flops are left free, so that the clock tree reaches them
# and the chains take them.

set db [ord::get_db]
set square [um $spare_square]
set step [um 1.0]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

# FREE AREA
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend macro_boxes [$blockage getBBox]
    }
}
set halo_x [um $macro_halo_x]
set halo_y [um $macro_halo_y]

proc free_point {x y} {
    set in_row 0
    foreach box $::row_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] - $::halo_x && $x < [$box xMax] + $::halo_x \
            && $y >= [$box yMin] - $::halo_y && $y < [$box yMax] + $::halo_y} {
            return 0
        }
    }
    return 1
}

# ANCHORS
# The change's entry registers by their RTL names, whatever suffix
# synthesis gave them.
set anchors {}
foreach name $spare_anchors {
    set found {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        if {[string first $name $inst_name] == 0 \
            && [string index $inst_name [string length $name]] in {"" "$"}} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spare cells: anchor $name matches [llength $found] instances"
    }
    lappend anchors [lindex $found 0]
    # The register stays where its cluster is set down.
    [lindex $found 0] setPlacementStatus FIRM
    lappend spare_insts [lindex $found 0]
}

# CROWDING
# Cell area by 2 um bin. A cluster set down among the select gates of a bank
# channel was moved 50 um by legalization, so each cluster goes to the least
# crowded free point of its square.
set bin [um 2.0]
array set crowd {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]"
    set area [expr {double([$box dx]) * [$box dy]}]
    set crowd($key) [expr {[info exists crowd($key)] ? $crowd($key) + $area : $area}]
}

proc crowding {x y} {
    set total 0.0
    for {set bx [expr {($x - [um 3.0]) / $::bin}]} {$bx <= ($x + [um 3.0]) / $::bin} {incr bx} {
        for {set by [expr {($y - [um 1.0]) / $::bin}]} {$by <= ($y + [um 1.0]) / $::bin} {incr by} {
            if {[info exists ::crowd($bx,$by)]} {
                set total [expr {$total + $::crowd($bx,$by)}]
            }
        }
    }
    return $total
}

# SQUARES
set die [$block getDieArea]
set sites {}
for {set x0 [$die xMin]} {$x0 < [$die xMax]} {incr x0 $square} {
    for {set y0 [$die yMin]} {$y0 < [$die yMax]} {incr y0 $square} {
        set points {}
        for {set x [expr {$x0 + $step / 2}]} {$x < min($x0 + $square, [$die xMax])} {incr x $step} {
            for {set y [expr {$y0 + $step / 2}]} {$y < min($y0 + $square, [$die yMax])} {incr y $step} {
                if {[free_point $x $y]} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] < $spare_min_room} {
            continue
        }
        set place {}
        foreach anchor $anchors {
            lassign [$anchor getLocation] ax ay
            if {$ax >= $x0 && $ax < $x0 + $square && $ay >= $y0 && $ay < $y0 + $square} {
                set place [list $ax $ay]
            }
        }
        if {![llength $place]} {
            set cx [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
            set cy [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
            set best ""
            foreach point $points {
                set score [list [crowding {*}$point] [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]]
                if {$best eq "" || [lindex $score 0] < [lindex $best 0] \
                    || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                    set best $score
                    set place $point
                }
            }
        }
        lappend sites $place
    }
}

# A cluster inside a port band or the line output queue's region joins
# its group, since the detailed placer takes no other cell into a region.
proc region_group {x y} {
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return {}
}

# CLUSTERS
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spare cells: no clock or scan_en net"
}
set tie_master [spare_master $spare_tie_low]
set cluster 0
set cells 0
foreach place $sites {
    lassign $place x y
    set group [region_group $x $y]
    set prefix spare_$cluster
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    lappend spare_insts $tie
    $tie setDoNotTouch 1
    if {$group ne ""} {
        $group addInst $tie
    }
    set offset [[$tie getMaster] getWidth]
    foreach {kind master_name count} $spare_cluster_cells {
        set master [spare_master $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                switch -- $pin {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable_net }
                    SI { }
                    default { $iterm connect $low }
                }
            }
            # Rows of the cluster's cells east of its tie cell, two rows high.
            $inst setLocation [expr {$x + $offset}] [expr {$y + ($k % 2) * [um $row_height]}]
            $inst setPlacementStatus FIRM
            lappend spare_insts $inst
            if {$group ne ""} {
                $group addInst $inst
            }
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            if {$k % 2} {
                set offset [expr {$offset + [$master getWidth]}]
            }
            incr cells
        }
        set offset [expr {$offset + [$master getWidth]}]
    }
    $low setDoNotTouch 1
    incr cluster
    incr cells
}
puts "spare clusters: $cluster, cells $cells"
