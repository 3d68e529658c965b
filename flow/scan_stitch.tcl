source [file join [file dirname [info script]] load.tcl]

load_stage gplace
run_hook scan_stitch_start
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Placement may have resized a scan flop since the swap, so every size counts.
set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "[$inst getName] is stitched already"
        }
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "$flop_count scan flops for $scan_chain_count chains"
}

# ORDER
# A serpentine over bands of the die, west to east in even bands and back in
# odd ones, so that consecutive flops are neighbours. Cutting that order into
# equal runs balances the chains to within one flop.
set band [um $scan_band_height]
set keyed {}
foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
}

# ENDPOINT RULE
# No chain may end on the first stage of the reset synchroniser, or on a flop
# that drives a clock gate's enable: the tail is moved one place up instead.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst]]
        }
    }
    return {}
}

proc reaches_reset_port {net depth} {
    set driver [driver_of $net]
    if {![llength $driver] || $depth > 4} {
        return 0
    }
    lassign $driver kind object
    if {$kind eq "port"} {
        return [expr {$object eq "rst_n"}]
    }
    set master [[$object getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
        return 0
    }
    foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal]} {
            return [reaches_reset_port [$iterm getNet] [expr {$depth + 1}]]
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
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] &&
            [[$iterm getMTerm] getName] eq "ENA"} {
            return 1
        }
    }
    return 0
}

proc bad_tail {inst} {
    return [expr {[reaches_reset_port [[$inst findITerm D] getNet] 0] || [drives_clock_gate $inst]}]
}

# CHAINS
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set tail [expr {$length - 1}]
    while {$tail > 0 && [bad_tail [lindex $members $tail]]} {
        incr tail -1
    }
    if {$tail == 0 && [bad_tail [lindex $members 0]]} {
        error "chain $chain has no flop that may end it"
    }
    if {$tail != $length - 1} {
        set moved [lindex $members $tail]
        set members [lreplace $members $tail $tail]
        lappend members $moved
    }
    lappend chains $members
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The scan output ports stand tied low in the netlist. Each gets a net of its
# own, and a tie cell left without a load goes.
proc free_scan_out {name} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    set net [odb::dbNet_create $::block "scan_chain_out_[string map {[ _ ] {}} $name]"]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
    return $net
}

# STITCH
# SDFH has only QN, so every hop inverts. A flop at an odd place holds the
# complement of the bit shifted in, and an odd chain ends on an inverter so
# that each chain passes its data through uninverted.
set buffer_master [$db findMaster $scan_tail_buffer]
set inverter_master [$db findMaster $scan_tail_inverter]
set table [open $report_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tinverted"
set lengths {}
set chain 0
foreach members $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        puts $table [format "%d\t%d\t%s\t%d" $chain $position [$inst getName] [expr {$position % 2}]]
        set previous [output_net $inst]
        incr position
    }
    set last [lindex $members end]
    set tail_master [expr {$position % 2 ? $inverter_master : $buffer_master}]
    set tail [odb::dbInst_create $block $tail_master "scan_tail_$chain"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect [free_scan_out "scan_out\[$chain\]"]
    $tail setLocation {*}[$last getLocation]
    $tail setPlacementStatus PLACED
    lappend lengths $position
    incr chain
}
close $table

# Each chain's input gets its port buffer here, now that it has loads.
set port_buffer_master [$db findMaster $port_buffer]
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [needs_port_buffer $bterm]} {
        buffer_port $bterm $port_buffer_master scan_in_buffer_$scan_port_buffers
        incr scan_port_buffers
    }
}
puts "scan input port buffers: $scan_port_buffers"
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set channel [open $report_dir/scan_stitch.txt w]
puts $channel "chains [llength $lengths]"
puts $channel "flops $flop_count"
puts $channel "lengths $lengths"
puts $channel "shortest $shortest"
puts $channel "longest $longest"
close $channel
puts "scan chains: [llength $lengths], lengths $shortest to $longest"
if {$longest - $shortest > 1} {
    error "chains differ by [expr {$longest - $shortest}] flops"
}

# SCAN ENABLE TREE
# scan_en reaches every flop, clock gate and SRAM enable. The buffers and
# inverters that global placement hung on it go first, and each load keeps
# the polarity that it had. The loads are then split by location into
# clusters of at most scan_enable_fanout and, at the leaves, at most
# scan_enable_span across, each driven by a buffer at its centre, level by
# level up to the port. Loads that take the complement get a tree of their
# own under one inverter. The tree's nets are kept from repair, which would
# otherwise chain the leaf buffers one behind another.
proc split_by_location {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($span_x, $span_y) <= $span || [llength $items] == 1} {
        return [list $items]
    }
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_by_location [lrange $sorted $half end] $size $span]]
}

# Loads behind a net, through buffers and inverters, as {iterm parity}.
proc enable_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name] || [string match INV* $master_name]} {
            set output [[$inst findITerm Y] getNet]
            set step [string match INV* $master_name]
            $iterm disconnect
            lappend loads {*}[enable_loads $output [expr {$parity ^ $step}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Builds the levels under a root net and returns the number of buffers.
proc build_tree {iterms root_net prefix} {
    set items [lmap iterm $iterms {concat [list $iterm] [centre_of $iterm]}]
    set level 0
    set count 0
    set span [um $::scan_enable_span]
    while {[llength $items] > $::scan_enable_fanout || $level == 0} {
        set next {}
        set index 0
        foreach cluster [split_by_location $items $::scan_enable_fanout $span] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
            set name "${prefix}_${level}_$index"
            set buffer [add_cell [expr {$level ? $::trunk_buffer : $::leaf_buffer}] $name $x $y]
            set net [odb::dbNet_create $::block "${name}_out"]
            [$buffer findITerm Y] connect $net
            foreach item $cluster {
                [lindex $item 0] connect $net
            }
            $net setDoNotTouch 1
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr count
        }
        set items $next
        set span 1e12
        incr level
    }
    foreach item $items {
        [lindex $item 0] connect $root_net
    }
    puts "$prefix: [llength $iterms] loads, $count buffers in $level levels"
    return $count
}

# Both modes hold scan_en constant, so timing sees no slew on the tree and
# repair never sizes it: the levels above the leaves get a stronger buffer.
set leaf_buffer [$db findMaster $scan_enable_leaf_buffer]
set trunk_buffer [$db findMaster $scan_enable_trunk_buffer]
set enable_net [[$block findBTerm scan_en] getNet]
set true_loads {}
set complement_loads {}
foreach load [enable_loads $enable_net 0] {
    lassign $load iterm parity
    if {$parity} {
        lappend complement_loads $iterm
    } else {
        lappend true_loads $iterm
    }
}
set tree_buffers [build_tree $true_loads $enable_net scan_en_tree]
if {[llength $complement_loads]} {
    lassign [centre_of [lindex $complement_loads 0]] x y
    set inverter [add_cell [$db findMaster $scan_tail_inverter] scan_en_invert $x $y]
    [$inverter findITerm A] connect $enable_net
    set inverted_net [odb::dbNet_create $block scan_en_invert_out]
    [$inverter findITerm Y] connect $inverted_net
    incr tree_buffers [build_tree $complement_loads $inverted_net scan_en_invert_tree]
    $inverted_net setDoNotTouch 1
}

# PORT BUFFER AND REPEATERS
# The sign-off command wants a buffer at the port, and the timer sees no
# wire on a net under case analysis, so repair would not find the slew of
# the upper levels, which span the die. Each net of the tree whose driver
# is further than scan_enable_reach from some loads gets a repeater halfway
# to them, and so on down the new net.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set port_buffer [add_cell $trunk_buffer scan_en_port_buffer $x $y]
set port_net [odb::dbNet_create $block scan_en_port]
foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
}
[$port_buffer findITerm A] connect $enable_net
[$port_buffer findITerm Y] connect $port_net

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre_of $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}

proc add_repeaters {net depth} {
    lassign [driver_point $net] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre_of $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) > [um $::scan_enable_reach]} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far] || $depth > 4} {
        return 0
    }
    set x [expr {($x0 + [tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / [llength $far]) / 2}]
    set y [expr {($y0 + [tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / [llength $far]) / 2}]
    set name "scan_en_repeater_[incr ::enable_repeaters]"
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set repeater [add_cell $::trunk_buffer $name $x $y]
    set repeated [odb::dbNet_create $::block ${name}_out]
    foreach item $far {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $repeated
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $net setDoNotTouch $held
    $repeated setDoNotTouch 1
    return [expr {1 + [add_repeaters $repeated [expr {$depth + 1}]]}]
}

set enable_repeaters 0
set repeaters 0
foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
        incr repeaters [add_repeaters $net 0]
    }
}
puts "scan_en repeaters: $repeaters"
foreach net [list $enable_net $port_net] {
    $net setDoNotTouch 1
}
global_connect

set channel [open $report_dir/scan_stitch.txt a]
puts $channel "scan_en_loads [llength $true_loads]"
puts $channel "scan_en_complement_loads [llength $complement_loads]"
puts $channel "scan_en_buffers $tree_buffers"
puts $channel "scan_en_repeaters $repeaters"
close $channel

run_hook scan_stitch_end
save_stage stitch
