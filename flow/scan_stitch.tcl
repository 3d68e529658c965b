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

run_hook scan_stitch_end
save_stage stitch
