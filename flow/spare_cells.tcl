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
# Each cluster has spare_tie_count tie cells. A later metal-only change may
# give any two neighbouring spare pins different nets, so the base routes
# them as different nets already: along each row of the cluster the tied
# inputs take the tie nets in turn, and each gate output drives (a link) the
# first input of a gate about half the cluster away, never a neighbour.
# Every spare pin then has its own via to M2 in the base, which a change
# reaches without touching M1.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spare cells: no clock or scan_en net"
}
set tie_master [spare_master $spare_tie_low]
set cluster 0
set cells 0
set cluster_cells {}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            return $iterm
        }
    }
    error "spare cells: [$inst getName] has no data input"
}

proc data_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend found $iterm
        }
    }
    return $found
}

# A pin's place: the centre of its shapes' box.
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set links 0
set chain_start {}
foreach place $sites {
    lassign $place x y
    set group [region_group $x $y]
    set prefix spare_$cluster
    set ties {}
    set lows {}
    set tie_width [$tie_master getWidth]
    for {set t 0} {$t < $spare_tie_count} {incr t} {
        set name [expr {$t ? "${prefix}_low_$t" : "${prefix}_low"}]
        set low [odb::dbNet_create $block $name]
        set tie [odb::dbInst_create $block $tie_master [expr {$t ? "${prefix}_tie_$t" : "${prefix}_tie"}]]
        [$tie findITerm L] connect $low
        $tie setLocation [expr {$x + ($t / 2) * $tie_width}] [expr {$y + ($t % 2) * [um $row_height]}]
        $tie setPlacementStatus FIRM
        lappend spare_insts $tie
        if {$group ne ""} {
            $group addInst $tie
        }
        lappend ties $tie
        lappend lows $low
    }
    set offset [expr {(($spare_tie_count + 1) / 2) * $tie_width}]
    set members {}
    foreach {kind master_name count} $spare_cluster_cells {
        set master [spare_master $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable_net }
                }
            }
            # Rows of the cluster's cells east of its tie cells, two rows high.
            $inst setLocation [expr {$x + $offset}] [expr {$y + ($k % 2) * [um $row_height]}]
            $inst setPlacementStatus FIRM
            lappend spare_insts $inst
            lappend members $inst
            if {$group ne ""} {
                $group addInst $inst
            }
            if {$k % 2} {
                set offset [expr {$offset + [$master getWidth]}]
            }
            incr cells
        }
        set offset [expr {$offset + [$master getWidth]}]
    }

    # LINKS: the gates from west to east, then each one's output into the
    # first input of the gate half the cluster further on in the order
    # g0, g(m), g1, g(m+1), ..., and the last output into the D pin of the
    # second flop.
    set gates {}
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} {
            lappend gates [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
        }
    }
    set gates [lmap entry [lsort -integer -index 0 [lsort -index 1 $gates]] {lindex $entry 2}]
    set half [expr {([llength $gates] + 1) / 2}]
    set order {}
    for {set k 0} {$k < $half} {incr k} {
        lappend order [lindex $gates $k]
        if {$k + $half < [llength $gates]} {
            lappend order [lindex $gates [expr {$k + $half}]]
        }
    }
    lappend order [$block findInst ${prefix}_flop_1]
    dict set chain_start $prefix [lindex $order 0]
    for {set k 0} {$k < [llength $order] - 1} {incr k} {
        set net [odb::dbNet_create $block ${prefix}_link_$k]
        [[lindex $order $k] findITerm Y] connect $net
        [first_input [lindex $order [expr {$k + 1}]]] connect $net
        $net setDoNotTouch 1
        incr links
    }

    # TIES: the other data inputs, row by row from west to east, take the
    # tie nets in turn.
    set rows {}
    foreach inst $members {
        foreach iterm [data_inputs $inst] {
            if {[$iterm getNet] eq "NULL"} {
                dict lappend rows [lindex [$inst getLocation] 1] [list [pin_x $iterm] [$inst getName] $iterm]
            }
        }
    }
    dict for {row pins} $rows {
        set turn 0
        foreach entry [lsort -integer -index 0 [lsort -index 1 $pins]] {
            [lindex $entry 2] connect [lindex $lows [expr {$turn % $spare_tie_count}]]
            incr turn
        }
    }

    foreach inst [concat $ties $members] {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach low $lows {
        $low setDoNotTouch 1
    }
    lappend cluster_cells $prefix
    incr cluster
    incr cells $spare_tie_count
}
puts "spare clusters: $cluster, cells $cells, links $links"

# An unread input that has a port buffer for the change drives a tied input
# of the nearest cluster's first linked gate, an AO22 whose other inputs
# are tied low, so that the buffer's output has its via too while the
# gate's output, and the links after it, stay constant.
foreach name $spare_port_inputs {
    set buffer [dict get $port_buffers $name]
    set output [$buffer findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_spare]
        $output connect $net
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set bx [$box xCenter]
    set by [$box yCenter]
    set best {}
    foreach prefix $cluster_cells {
        lassign [[$block findInst ${prefix}_tie] getLocation] tx ty
        set d [expr {abs($tx - $bx) + abs($ty - $by)}]
        if {$best eq "" || $d < [lindex $best 1]} {
            set best [list $prefix $d]
        }
    }
    set gate [dict get $chain_start [lindex $best 0]]
    if {![string match AO22* [[$gate getMaster] getName]]} {
        error "spare cells: [$gate getName] is not an AO22"
    }
    set load [first_input $gate]
    set tied [$load getNet]
    $gate setDoNotTouch 0
    $tied setDoNotTouch 0
    $load disconnect
    $load connect $net
    $tied setDoNotTouch 1
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    puts "spare port input $name: [$gate getName]/[[$load getMTerm] getName], [ord::dbu_to_microns [lindex $best 1]] um"
}
