source [file join [file dirname [info script]] backend_load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# CLOSED DATABASE
set frozen_db $::env(ECO_FROZEN_DB)
load_backend_stage $frozen_db
run_hook eco_layout_start
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $::env(ECO_FROZEN_SPEF)
read_modes
stage_figures eco_frozen

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

proc frozen_inst {name} {
    if {![dict exists $::instances $name]} {
        error "patch names $name, which the database does not hold"
    }
    return [dict get $::instances $name]
}

proc frozen_net {name} {
    if {![dict exists $::nets $name]} {
        error "patch names net $name, which the database does not hold"
    }
    return [dict get $::nets $name]
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

set touched {}
set added {}
set new_registers {}
set new_nets {}
set clock_siblings {}
set old_nets {}
set moved_endpoints {}

# Fill comes out first, so that the ring around the stack macro is free.
# The notch pins stop short of the edge while the router works, as in the
# frozen block's route (see the back-end notes, Notch pins).
remove_fillers
shorten_notch_pins
global_route -start_incremental

# PATCH
# Each line of the patch adds a cell or a net, connects a pin, or moves an
# endpoint of the database onto a new net.
proc patch_net {kind name} {
    switch -- $kind {
        new { return [dict get $::new_nets $name] }
        db { return [frozen_net $name] }
        default { error "patch reference $kind $name is not handled" }
    }
}

set channel [open $::env(ECO_PATCH)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        cell - register {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [database_name $name]]
            dict set instances $name $inst
            dict set added $name $inst
            if {$kind eq "register"} {
                dict set new_registers $name $inst
            }
        }
        connect {
            lassign $fields - name pin kind target
            set net [patch_net $kind $target]
            [pin_of [dict get $added $name] $pin] connect $net
            touch $net
        }
        reconnect {
            lassign $fields - name pin kind target
            set iterm [pin_of [frozen_inst $name] $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [patch_net $kind $target]
            touch $old
            touch [patch_net $kind $target]
            lappend old_nets $old
            lappend moved_endpoints $iterm
        }
        clock {
            dict set clock_siblings [lindex $fields 1] [lrange $fields 2 end]
        }
        default {
            error "patch line not understood: $line"
        }
    }
}
puts "eco: [dict size $added] cells, [dict size $new_registers] of them registers, [dict size $new_nets] nets"

# SWEEP
# Logic left without a load behind an endpoint that moved goes, back to the
# registers, macros and ports.
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}] || [has_load $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    set outputs_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
            lappend inputs $input
        }
    }
    dict set removed [plain [$inst getName]] [$master getName]
    foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL"} {
            $iterm disconnect
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        touch $input
        lappend work $input
    }
}
puts "eco: [dict size $removed] cells swept"

# PLACEMENT OF NEW CELLS
# Each new cell is drawn to the mean of the placed pins that it reaches.
# Cells whose mean lies near the stack macro go to the ring kept free
# around it, spread evenly along its middle line in the order of their
# projections onto it. The others go to the free sites nearest their mean,
# since the read-out logic of the register port taps 2,135 nets of the
# database, and drawn into the ring they asked the global route for 263 to
# 275% of the tracks beside the macro (87,296 router markers after the first
# pass). The placer then legalizes the new cells alone.
set stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $stack_macro_master} {
        lappend stack $inst
    }
}
if {[llength $stack] != 1} {
    error "expected one $stack_macro_master, found [llength $stack]"
}
set stack_box [[lindex $stack 0] getBBox]
set half_ring [um [expr {$stack_keepout / 2.0}]]
set ring_x0 [expr {[$stack_box xMin] - $half_ring}]
set ring_y0 [expr {[$stack_box yMin] - $half_ring}]
set ring_x1 [expr {[$stack_box xMax] + $half_ring}]
set ring_y1 [expr {[$stack_box yMax] + $half_ring}]
set ring_width [expr {$ring_x1 - $ring_x0}]
set ring_height [expr {$ring_y1 - $ring_y0}]
set ring_length [expr {2 * ($ring_width + $ring_height)}]

# Distance along the ring's middle line, counter-clockwise from its
# south-west corner, of the point nearest to (x, y), and back.
proc ring_position {x y} {
    set x [expr {min(max($x, $::ring_x0), $::ring_x1)}]
    set y [expr {min(max($y, $::ring_y0), $::ring_y1)}]
    set gaps [list [list [expr {$y - $::ring_y0}] south] [list [expr {$::ring_x1 - $x}] east] \
        [list [expr {$::ring_y1 - $y}] north] [list [expr {$x - $::ring_x0}] west]]
    switch -- [lindex [lsort -integer -index 0 $gaps] 0 1] {
        south { return [expr {$x - $::ring_x0}] }
        east { return [expr {$::ring_width + $y - $::ring_y0}] }
        north { return [expr {$::ring_width + $::ring_height + $::ring_x1 - $x}] }
        west { return [expr {2 * $::ring_width + $::ring_height + $::ring_y1 - $y}] }
    }
}

proc ring_point {position} {
    set along [expr {fmod($position, $::ring_length)}]
    if {$along < $::ring_width} {
        return [list [expr {round($::ring_x0 + $along)}] $::ring_y0]
    }
    set along [expr {$along - $::ring_width}]
    if {$along < $::ring_height} {
        return [list $::ring_x1 [expr {round($::ring_y0 + $along)}]]
    }
    set along [expr {$along - $::ring_height}]
    if {$along < $::ring_width} {
        return [list [expr {round($::ring_x1 - $along)}] $::ring_y1]
    }
    set along [expr {$along - $::ring_width}]
    return [list $::ring_x0 [expr {round($::ring_y1 - $along)}]]
}

# A cell that drives endpoints of the database goes beside them, since the
# late input of an endpoint's repair is the old net, which reached the
# endpoint before. Drawn to the mean of its pins, one read-out repair
# gate stood 100 um from its register (trial E12).
set endpoint_names {}
foreach iterm $moved_endpoints {
    dict set endpoint_names [plain [[$iterm getInst] getName]] 1
}
set placed {}
set anchored {}
dict for {name inst} $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other isInputSignal] && [dict exists $endpoint_names [plain [$other_inst getName]]]} {
                lassign [centre [$other getBBox]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count} {
        dict set placed $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        dict set anchored $name 1
    }
}
lassign [centre $stack_box] stack_x stack_y
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $added {
        if {[dict exists $anchored $name]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [plain [$other_inst getName]]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $added $other_name]} {
                    if {![dict exists $placed $other_name]} {
                        continue
                    }
                    lassign [dict get $placed $other_name] x y
                } else {
                    lassign [centre [$other_inst getBBox]] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set placed $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } elseif {![dict exists $placed $name]} {
            dict set placed $name [list $stack_x $stack_y]
        }
    }
}
proc box_distance {x y box} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {$dx + $dy}]
}

# A cell bound for the ring goes to the ring point nearest its mean, and
# the legalizer spreads cells that share a point. Spread evenly along the
# ring, the check's gates of one path stood up to 60 um apart (E12).
set order {}
dict for {name point} $placed {
    set inst [dict get $added $name]
    lassign $point x y
    if {![dict exists $anchored $name] && [box_distance $x $y $stack_box] <= [um $eco_ring_reach]} {
        lassign [ring_point [ring_position $x $y]] x y
        lappend order $name
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $order] new cells in the ring around the stack macro, [dict size $anchored] beside the endpoints that they drive, [expr {[dict size $added] - [llength $order] - [dict size $anchored]}] beside their logic"

# CLOCK AND SCAN ENABLE OF NEW REGISTERS
# A new register takes the clock net of the nearest register that shares
# its clock in the patched netlist, so it hangs on a leaf of the built
# tree, and the scan enable net of the nearest scan flop.
proc distance {first second} {
    lassign [centre [$first getBBox]] x0 y0
    lassign [centre [$second getBBox]] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc nearest {inst candidates} {
    set best {}
    set best_distance {}
    foreach candidate $candidates {
        set gap [distance $inst $candidate]
        if {$best eq "" || $gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    return $best
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]] && ![dict exists $added [plain [$inst getName]]]} {
        lappend scan_flops $inst
    }
}
set clock_groups {}
dict for {name inst} $new_registers {
    set siblings [lmap sibling [dict get $clock_siblings $name] {frozen_inst $sibling}]
    set clock [[pin_of [nearest $inst $siblings] CLK] getNet]
    dict lappend clock_groups [$clock getName] $inst
    set enable [[pin_of [nearest $inst $scan_flops] SE] getNet]
    [pin_of $inst SE] connect $enable
    touch $enable
}

# A leaf that would take more than a few new registers gets a twin of its
# buffer instead, on the same parent net, for each group of up to a leaf's
# size, placed among them. All on the nearest leaf, one leaf took 36 new
# registers to 56 sinks and broke the clock slew limit at TT (63.3 ps for
# 60, E17).
set leaf_buffers 0
dict for {net_name members} $clock_groups {
    set clock [$block findNet $net_name]
    set driver [$clock getFirstOutput]
    set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    set inputs {}
    if {$driver_inst ne "NULL"} {
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $members] <= $eco_leaf_new_sinks || [llength $inputs] != 1} {
        foreach inst $members {
            [pin_of $inst CLK] connect $clock
        }
        touch $clock
        continue
    }
    set parent [[lindex $inputs 0] getNet]
    set members [lsort -command {apply {{a b} {
        expr {[lindex [centre [$a getBBox]] 0] - [lindex [centre [$b getBBox]] 0]}
    }}} $members]
    set groups [expr {([llength $members] + $eco_leaf_size - 1) / $eco_leaf_size}]
    set size [expr {([llength $members] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set name eco_clock_leaf_[incr leaf_buffers]
        set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [centre [$inst getBBox]] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        dict set added $name $buffer
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [pin_of $buffer [[[lindex $inputs 0] getMTerm] getName]] connect $parent
        [pin_of $buffer [[$driver getMTerm] getName]] connect $leaf
        foreach inst $group {
            [pin_of $inst CLK] connect $leaf
        }
        touch $leaf
    }
    touch $parent
}
puts "eco: $leaf_buffers new clock leaf buffers"

# SCAN CHAINS
# Chains are traced back from scan_out through buffers, inverters and scan
# inputs. New registers join the chain of the nearest scan flop, at the
# scan input of the flop after it (or of that flop itself, if it ends its
# chain), since buffers and inverters on a chain may also drive logic: one
# such inverter, rewired on the first trial, broke ctrl_share[0]. A group
# of odd length ends on an inverter, so that every flop behind it keeps
# the polarity that the chain table gives it.
proc trace_chain {chain} {
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set elements {}
    set net [$bterm getNet]
    while {1} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_in\[$chain\]"} {
                return [lreverse $elements]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "chain $chain: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match $::scan_flop_pattern $master_name]} {
            lappend elements [list flop $inst]
            set pin SI
        } elseif {[string match INV* $master_name]} {
            lappend elements [list invert $inst]
            set pin A
        } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
            lappend elements [list pass $inst]
            set pin A
        } else {
            error "chain $chain: [$inst getName] ($master_name) on the chain"
        }
        set net [[pin_of $inst $pin] getNet]
        if {$net eq "NULL"} {
            error "chain $chain: [$inst getName] $pin is open"
        }
    }
}

set target_of {}
set chain_flops {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops {}
    foreach element [trace_chain $chain] {
        lassign $element kind inst
        if {$kind eq "flop"} {
            lappend flops $inst
        }
    }
    foreach inst $flops next [lrange $flops 1 end] {
        dict set target_of [$inst getName] [expr {$next eq "" ? $inst : $next}]
    }
    dict set chain_flops $chain $flops
}

# The chains stay balanced within one flop: each takes a quota of the new
# registers that brings it to the common length, and the pairs of register
# and chain are taken nearest first while the chain's quota lasts. Joined
# to the nearest chain alone, the chains ran from 570 to 614 flops (E15).
set total [dict size $new_registers]
dict for {chain flops} $chain_flops {
    incr total [llength $flops]
}
set longer [expr {$total % $scan_chain_count}]
set quota {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set length [expr {$total / $scan_chain_count + ($chain < $longer)}]
    dict set quota $chain [expr {$length - [llength [dict get $chain_flops $chain]]}]
}
if {[tcl::mathop::+ {*}[dict values $quota]] != [dict size $new_registers] || [tcl::mathfunc::min {*}[dict values $quota]] < 0} {
    error "new registers cannot balance the chains: quotas [dict values $quota]"
}
set pairs {}
dict for {name inst} $new_registers {
    dict for {chain flops} $chain_flops {
        set flop [nearest $inst $flops]
        lappend pairs [list [distance $inst $flop] $name $chain [$flop getName]]
    }
}
set groups {}
set joined {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap name chain flop
    if {[dict exists $joined $name] || [dict get $quota $chain] == 0} {
        continue
    }
    dict set joined $name 1
    dict incr quota $chain -1
    dict lappend groups [[dict get $target_of $flop] getName] [dict get $new_registers $name]
}
set inverter_master [$db findMaster $scan_tail_inverter]
set scan_inverters 0
dict for {target_name members} $groups {
    set scan_input [pin_of [$block findInst $target_name] SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    touch $previous
    foreach inst $members {
        [pin_of $inst SI] connect $previous
        set previous [[pin_of $inst QN] getNet]
    }
    if {[llength $members] % 2} {
        set name eco_scan_invert_[incr scan_inverters]
        set inverter [odb::dbInst_create $block $inverter_master $name]
        lassign [centre [[lindex $members end] getBBox]] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        dict set added $name $inverter
        set inverted [odb::dbNet_create $block ${name}_out]
        [pin_of $inverter A] connect $previous
        [pin_of $inverter Y] connect $inverted
        set previous $inverted
    }
    $scan_input connect $previous
    touch $previous
}
puts "eco: [dict size $new_registers] registers stitched before [dict size $groups] flops, $scan_inverters inverters"

# LEGALIZE
# Cells of the database are locked, so that only new and resized cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::added [plain [$inst getName]]] && ![dict exists $::resized [plain [$inst getName]]] \
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# SCAN ENABLE REPEATERS
# The router reworks nets beside the change, and one upper net of the
# scan_en tree came back 16% longer (429 um) and 23 ps over the slew limit
# at SS (E18, E19). The timer reads no slew there while the modes hold
# scan_en. Any scan_en net whose routed wire in the database is longer than
# scan_enable_max_wire, the length that leaves room for that growth under
# the limit, gets a repeater for its farther half of loads, which the router
# then draws as two lighter nets.
set long_enable_nets {}
foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]] && [$net getWire] ne "NULL"
        && [[$net getWire] getLength] > [um $scan_enable_max_wire]} {
        lappend long_enable_nets $net
        puts [format "eco: scan enable net %s has %.1f um of wire" [$net getName] \
            [ord::dbu_to_microns [[$net getWire] getLength]]]
    }
}
set scan_enable_repeaters 0
foreach net $long_enable_nets {
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
        }
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x $x0
    set sum_y $y0
    foreach load $far {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
    }
    set count [expr {[llength $far] + 1}]
    set name eco_scan_en_repeater_[incr scan_enable_repeaters]
    insert_buffer -buffer_cell $scan_enable_port_buffer \
        -load_pins [lmap load $far {sta::db_to_sta_pin [lindex $load 1]}] \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name $name -net_name ${name}_net
    foreach repeater [$block getInsts] {
        if {[string match ${name}* [$repeater getName]]} {
            dict set added [plain [$repeater getName]] $repeater
            foreach iterm [$repeater getITerms] {
                touch [$iterm getNet]
            }
        }
    }
}
puts "eco: $scan_enable_repeaters scan enable repeaters"

set resized {}
legalize

# REPAIR OF THE NEW PATHS
# Only the new cells and nets, and the nets of the database that new cells
# now load with their drivers, are open to repair. Everything else is kept
# from it for the session. The new taps slowed drivers of the database
# beyond the slew limit (1,437 pins on the first trial), and an unfenced
# repair would also rework paths that the change does not touch.
set open_nets {}
set open_cells {}
dict for {name inst} $added {
    dict set open_cells $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict set open_nets [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set open_cells [plain [[$driver getInst] getName]] 1
        }
    }
}
set fenced_cells {}
set fenced_nets {}
set masters {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $open_cells $name]} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    } elseif {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend fenced_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend fenced_nets $net
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
# Setup repair sizes every open cell together, since the fence already
# keeps it to the change: with -few_cells it resized 21 cells and left the
# parity paths 720 ps short.
# At the repair's default price of area the parity ends, far behind the
# rest, were set apart and their cells left at the smallest size (trial E7:
# -638.9 ps at SS). The change is small, so area is cheap here; the hook
# sets the repair's price.
# The repair works on estimated wires, and the routed change read up to
# 66 ps over the slew limit and 24 ps short on a wave select that the
# change loads (trial E13), so it keeps margins.
run_hook eco_repair_start
repair_design -slew_margin $eco_layout_slew_margin -cap_margin $eco_layout_slew_margin \
    -max_utilization $cts_max_utilization
repair_timing -setup -setup_margin $eco_layout_setup_margin -max_utilization $cts_max_utilization
repair_hold $eco_layout_hold_margin
repair_design -slew_margin $eco_layout_slew_margin -cap_margin $eco_layout_slew_margin \
    -max_utilization $cts_max_utilization
foreach inst $fenced_cells {
    $inst setDoNotTouch 0
}
foreach net $fenced_nets {
    $net setDoNotTouch 0
}

# New cells of the repair join the change, cells it removed leave it, and
# resized cells of the database are counted and moved like new ones. The
# repair also shifted two cells of the database by a site on one trial,
# whose wires then missed their pins, so their nets are rerouted too.
foreach name [dict keys $added] {
    if {[$block findInst [database_name $name]] eq "NULL"} {
        dict unset added $name
    }
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set added [plain [$inst getName]] $inst
        incr repair_cells
    }
}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $added [plain $name]] && [[$inst getMaster] getName] ne $master} {
        dict set resized [plain $name] $inst
    }
}
set shifted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $added [plain $name]] && ![dict exists $resized [plain $name]] \
        && [$inst getLocation] ne [dict get $before $name]} {
        dict set shifted [plain $name] $inst
    }
}
puts "eco: repair added $repair_cells cells, resized [dict size $resized] and shifted [dict size $shifted] of the database"
legalize
dict for {name inst} [dict merge $added $resized $shifted] {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# REROUTE
# Every net whose pins changed loses its wires and is routed again. A
# route that stops on a pin without access (DRT-1231) on a net that the
# patch did not touch gets that instance's nets opened too, and runs again.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

proc route_once {} {
    detailed_route -output_drc $::report_dir/eco_layout_drc.rpt -or_seed $::route_seed \
        -droute_time_limit $::eco_route_time_limit \
        -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer -verbose 1
}

proc route_with_retries {} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {route_once} message]} {
            return
        }
        if {![regexp {DRT-1231} $message]} {
            error $message
        }
        set opened 0
        foreach name [regexp -all -inline {[^\s,]+} $message] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr opened
                }
            }
        }
        puts "eco: DRT-1231, $opened more nets opened"
        if {!$opened} {
            error $message
        }
    }
    error "detailed route still stops after 3 attempts"
}

route_with_retries
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
route_with_retries
set markers [count_markers $report_dir/eco_layout_drc.rpt]

# A route left with markers is routed once more, which reworks only the
# marked places: two trials of the same patch ended on 143 and 257.
if {$markers > 0} {
    route_with_retries
    set markers [count_markers $report_dir/eco_layout_drc.rpt]
}

# ROUTED REPAIR
# The change is repaired on estimated wires, and routed it read up to 73 ps
# over the slew limit and 25 ps short on a wave select that it loads, on
# cells outside the repair's fence (trial E14). One round as in the frozen
# block's last stage follows on the extracted block, open to every cell
# but kept to the paths and nets that fail, and what it changes counts as
# part of the change.
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set state [plain [$inst getName]] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $state
}

# Both modes hold scan_en by case analysis, and the timer then gives its
# tree no slew, though sign-off limits it: a rerouted net of the tree read
# 343 ps for 320 (E18). Slew and load are counted and repaired with the
# functional mode read from the flow's constraints, which leave scan_en
# free, and the modes are read again for timing.
proc free_scan_enable {} {
    read_sdc -mode func constraints/ipf_flow.sdc
    foreach net [$::block getNets] {
        if {[string match scan_en* [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
}

proc routed_figures {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
    write_spef $::build_dir/routed_change.spef
    read_spef $::build_dir/routed_change.spef
    free_scan_enable
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    read_modes
    set setup [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -max -scene $scene}]]
    set hold [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -min -scene $scene}]]
    puts [format "eco: routed, setup %.1f ps, hold %.1f ps, %d slew or load violations" $setup $hold $electrical]
    return [list $setup $hold $electrical]
}

# A second round mends what the first one's own new buffers left: on E16
# a wave select still missed by 6.1 ps behind two of them.
lassign [routed_figures] setup_wns hold_wns electrical
set routed_rounds 0
while {$routed_rounds < $eco_routed_rounds && ($setup_wns < 0 || $hold_wns < 0 || $electrical > 0)} {
    incr routed_rounds
    set before [cell_state]
    remove_fillers
    global_route -start_incremental
    # Only sizes and new buffers, so that every net whose pins change
    # belongs to a changed cell: a swapped pin, a clone or a removed buffer
    # would leave old wires on a net that no changed cell names.
    free_scan_enable
    repair_design -max_utilization $cts_max_utilization
    read_modes
    repair_timing -setup -few_cells -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves \
        -skip_remap -max_utilization $cts_max_utilization
    repair_hold $eco_layout_hold_margin -hold_missed_only
    free_scan_enable
    repair_design -max_utilization $cts_max_utilization
    read_modes
    set after [cell_state]
    set round_cells {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict set added $name [$block findInst [database_name $name]]
            dict set round_cells $name 1
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            if {![dict exists $added $name]} {
                dict set resized $name [$block findInst [database_name $name]]
            }
            dict set round_cells $name 1
        }
    }
    legalize
    set after [cell_state]
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            dict set round_cells $name 1
        }
    }
    set round_nets {}
    foreach name [dict keys $round_cells] {
        foreach iterm [[$block findInst [database_name $name]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set round_nets [$net getName] $net
                touch $net
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    puts "eco: routed repair changed [dict size $round_cells] cells, [dict size $round_nets] nets rerouted"
    global_route -end_incremental
    route_with_retries
    filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
    global_connect
    route_with_retries
    set markers [count_markers $report_dir/eco_layout_drc.rpt]
    if {$markers > 0} {
        route_with_retries
        set markers [count_markers $report_dir/eco_layout_drc.rpt]
    }
    lassign [routed_figures] setup_wns hold_wns electrical
}
check_placement -verbose

run_hook eco_layout_end
restore_notch_pins
save_stage final
write_verilog -remove_cells [concat $decap_cells $filler_cells [list $tap_master]] $build_dir/final.v

# CHAIN TABLE
set table [open $report_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tinverted"
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set parity 0
    set position 0
    foreach element [trace_chain $chain] {
        lassign $element kind inst
        if {$kind eq "flop"} {
            puts $table [format "%d\t%d\t%s\t%d" $chain $position [$inst getName] $parity]
            incr position
            set parity [expr {!$parity}]
        } elseif {$kind eq "invert"} {
            set parity [expr {!$parity}]
        }
    }
    lappend lengths $position
}
close $table

# RECORD
set channel [open $report_dir/eco_changes.txt w]
puts $channel "added [dict size $added]"
puts $channel "new_registers [dict size $new_registers]"
puts $channel "scan_inverters $scan_inverters"
puts $channel "swept [dict size $removed]"
puts $channel "repair_cells $repair_cells"
puts $channel "resized [dict size $resized]"
puts $channel "shifted [dict size $shifted]"
puts $channel "rerouted_nets [dict size $touched]"
puts $channel "routed_repair_rounds $routed_rounds"
puts $channel "chain_lengths $lengths"
dict for {name master} $removed {
    puts $channel "swept $name $master"
}
close $channel

# FINAL TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_modes
stage_figures final
set channel [open $report_dir/final_figures.txt a]
figure $channel drc_violations $markers
close $channel
stage_paths final

# PATHS OF THE CHANGE
# The worst slack into the new registers and the moved endpoints, and
# through the new registers' outputs, over every scene, apart from the
# rest of the block.
proc worst_pin_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

set ends [lmap iterm $moved_endpoints {sta::db_to_sta_pin $iterm}]
set outputs {}
dict for {name inst} $new_registers {
    lappend ends [sta::db_to_sta_pin [pin_of $inst D]]
    lappend outputs [sta::db_to_sta_pin [pin_of $inst QN]]
}
set channel [open $report_dir/eco_figures.txt w]
figure $channel setup_into_change_ps [format %.1f [worst_pin_slack $ends slack_max]]
figure $channel hold_into_change_ps [format %.1f [worst_pin_slack $ends slack_min]]
figure $channel setup_from_new_registers_ps [format %.1f [worst_pin_slack $outputs slack_max]]
figure $channel hold_from_new_registers_ps [format %.1f [worst_pin_slack $outputs slack_min]]
close $channel
report_checks -path_delay max -to $ends -group_path_count 5 -digits 1 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -to $ends -group_path_count 5 -digits 1 > $report_dir/eco_hold_paths.txt
report_checks -path_delay max -through $outputs -group_path_count 5 -digits 1 >> $report_dir/eco_setup_paths.txt
report_checks -path_delay min -through $outputs -group_path_count 5 -digits 1 >> $report_dir/eco_hold_paths.txt
