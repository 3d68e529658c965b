source [file join [file dirname [info script]] load.tcl]

load_stage scan
run_hook global_place_start
set block [ord::get_db_block]

# PORT REGISTERS
# The registers on each port are held to a band along the port's edge. The
# placer would otherwise pull them toward their logic, since an ideal clock
# leaves the port budgets slack, and the output paths then lose that slack to
# the clock tree: the line outputs keep only a few tens of picoseconds at SS.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_pass_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Registers that drive a net, through buffers and up to levels gates, and
# the gates on the way, such as the reset gating of the valid and ready
# outputs.
proc drivers_of {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_pass_cell $inst] || $levels > 0} {
            if {![is_pass_cell $inst]} {
                lappend found $inst
            }
            set next [expr {[is_pass_cell $inst] ? $levels : $levels - 1}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[drivers_of [$input getNet] $next]
                }
            }
        }
    }
    return $found
}

# Registers whose data input a net reaches through buffers.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_pass_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$output getNet]]
                }
            }
        }
    }
    return $found
}

# PORT BUFFERS
# The sign-off command wants a buffer between each port and its logic. They
# go in before placement, so that the placer puts each beside its pin, in
# its edge's band. Repair would take them out again, so they are kept from
# it. The clock gets its tree later, and the scan ports their buffers once
# the chains are stitched.
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [string match scan_* $name] || (![needs_port_buffer $bterm] && $name ni $spare_port_inputs)} {
        continue
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    set buffer [buffer_port $bterm $port_buffer_master port_buffer_[dict size $port_buffers]]
    $buffer setDoNotTouch 1
    dict set port_buffers $name $buffer
}
puts "port buffers: [dict size $port_buffers]"

set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
lassign [lsort -integer -unique $xs] left notch_x right
lassign [lsort -integer -unique $ys] bottom notch_y top
set band [um $port_band]
set port_regions [list \
    south {line_* redir_*} [list 0 0 $right $band] \
    west {reg_* rst_n} [list 0 0 $band [um [expr {$west_pin_top + $pin_corner_margin}]]] \
    floor {fill_*} [list $notch_x [expr {$notch_y - [um $floor_port_band]}] $right $notch_y] \
    wall {req_*} [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] $notch_x \
        [um [expr {[ord::dbu_to_microns $notch_y] + $request_pin_offset + $request_pin_span}]]]]

foreach {edge patterns box} $port_regions {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || 1 ni [lmap pattern $patterns {string match $pattern $name}]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend registers {*}[drivers_of $net $port_register_levels]
        } else {
            lappend registers {*}[loads_of $net]
        }
    }
    dict for {name buffer} $port_buffers {
        if {1 in [lmap pattern $patterns {string match $pattern $name}]} {
            lappend registers $buffer
        }
    }
    set registers [lsort -unique $registers]
    set region [odb::dbRegion_create $block ${edge}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${edge}_ports]
    foreach inst $registers {
        $group addInst $inst
    }
    puts "port registers on the $edge edge: [llength $registers]"
}

# BANK READ DATA
# Each bank's selected read data, which placement follows below.
set bank_data {}
foreach net [$block getNets] {
    if {[regexp "^[string map {. \\.} $bank_data_bus]\\\[(\\d+)\\\]\$" [string map {\\ ""} [$net getName]] -> bit]} {
        dict set bank_data $bit $net
    }
}
if {[dict size $bank_data] != 4 * $bank_data_width} {
    error "found [dict size $bank_data] bits of $bank_data_bus, expected [expr {4 * $bank_data_width}]"
}

# WRITE DATA
# Each fill data bit writes one macro column in each of the four banks.
# Left to repair, one buffer drove all eight pins, and the nets crossed the
# lower bank groups on M6, the only east-west layer over the macros, level
# with the write pins, where they shorted among the pins' vias. Each bit
# gets a buffer for each channel instead, in the gap between the group rows
# at the channel's mouth, so that the bus runs west in that gap and down
# and up the channels. The buffers and their nets are kept from repair.
set line_boxes {}
foreach inst [$block getInsts] {
    if {[regexp $line_macro_pattern [string map {\\ ""} [$inst getName]] -> bank half depth]} {
        dict lappend line_boxes [lindex $bank_group_column $bank] [$inst getBBox]
        dict lappend line_boxes row[lindex $bank_group_row $bank] [$inst getBBox]
    }
}
set gap_bottom [tcl::mathfunc::max {*}[lmap box [dict get $line_boxes row1] {$box yMax}]]
set gap_top [tcl::mathfunc::min {*}[lmap box [dict get $line_boxes row0] {$box yMin}]]
set write_master [[ord::get_db] findMaster $write_buffer]
set write_groups {}
foreach column {0 1} {
    set boxes [dict get $line_boxes $column]
    set xs [lsort -integer [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]]
    # The channel lies between the west column's east edge and the east column's west edge.
    set west [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMin] < [lindex $xs 0] + [um 1] ? [$box xMax] : 0}}]]
    set east [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] > $west - [um 1] ? [$box xMin] : 1e12}}]]
    set region [odb::dbRegion_create $block write_column$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $gap_bottom $east $gap_top
    dict set write_groups $column [odb::dbGroup_create $region write_column$column]
    dict set write_places $column [list [expr {($west + $east) / 2}] [expr {($gap_bottom + $gap_top) / 2}]]
}

set write_buffers 0
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match wd_in* [[$iterm getMTerm] getName]] \
            && [regexp $line_macro_pattern [string map {\\ ""} [$inst getName]] -> bank half depth]} {
            dict lappend pins [lindex $bank_group_column $bank] $iterm
        }
    }
    dict for {column iterms} $pins {
        set name write_buffer_[incr write_buffers]
        set buffer [odb::dbInst_create $block $write_master $name]
        $buffer setLocation {*}[dict get $write_places $column]
        $buffer setPlacementStatus PLACED
        set column_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $column_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $column_net
        [dict get $write_groups $column] addInst $buffer
        $buffer setDoNotTouch 1
        $column_net setDoNotTouch 1
    }
}
puts "write data buffers at the channel mouths: $write_buffers"
if {$write_buffers != 2 * $bank_data_width} {
    error "expected [expr {2 * $bank_data_width}] write data buffers"
}

# LINE OUTPUT QUEUE
# The queue's registers feed the line port, so they are held to the south
# strip below the bank field, between the two bank channels whose read data
# they take. Left free, the placer put them in the bank channels among the
# macro pins, and held to the whole strip, it packed them under one channel
# and drew the other channel's data across the macros. The region stays
# clear of the port bands, since the detailed placer takes no cell into a
# region of another group.
set strip_top [um $south_strip_height]
set region [odb::dbRegion_create $block line_output_queue]
$region setRegionType INCLUSIVE
set channel_xs [lsort -integer [lmap place [dict values $write_places] {lindex $place 0}]]
odb::dbBox_create $region [lindex $channel_xs 0] $band [lindex $channel_xs end] $strip_top
set group [odb::dbGroup_create $region line_output_queue]
set queue 0
foreach inst [$block getInsts] {
    if {[string match u_line_output.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr queue
    }
}
puts "line output queue cells in the south strip: $queue"

# The gates that join the four banks' read data sit in the strip too. Left
# free, they gathered in bank 2's channel, the middle of their inputs, and
# drew the other banks' data across the macros on M6.
set joins 0
foreach net [dict values $bank_data] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr joins
        }
    }
}
puts "bank join gates in the south strip: $joins"
if {!$joins} {
    error "no load on the bank read data nets $bank_data_bus"
}

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

# Each bank's select gate for a bit goes beside the lower of the two read
# pins that it takes, in the bank's channel. Halfway between them, the gates
# stood in front of the depth-0 macro's write pins, where run R12 left its
# M6 shorts. The placer drew many toward the queue in the
# south strip and across the macros, and their read data with them. A fence
# around the channel would keep them there, but the detailed placer then
# takes no other cell into it, and the buffers behind the gates landed far
# away.
set moved_selects 0
set select_gates {}
foreach net [dict values $bank_data] {
    set gate [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    set sides {}
    set read_nets {}
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] in $read_nets} {
            continue
        }
        # A gate may take one read net on two inputs (AO32 with A2 = A3).
        lappend read_nets [$input getNet]
        # Timing-driven placement may have buffered a read net.
        set read_net [$input getNet]
        while {[set driver [$read_net getFirstOutput]] ne "NULL" && [is_pass_cell [$driver getInst]]} {
            set read_net [[lindex [lmap iterm [[$driver getInst] getITerms] \
                {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
        foreach pin [$read_net getITerms] {
            set macro [$pin getInst]
            if {[[$macro getMaster] isBlock]} {
                set box [$pin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend xs $x
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                set macro_box [$macro getBBox]
                lappend sides [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
            }
        }
    }
    if {[llength $xs] != 2} {
        error "select gate [$gate getName] reads [llength $xs] macro pins, expected 2"
    }
    set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2 + [lindex $sides 0] * [um $select_setback]}]
    set y [tcl::mathfunc::min {*}$ys]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend select_gates $gate
    incr moved_selects
}
puts "select gates moved beside their read pins: $moved_selects"

# Spare clusters go in here, held in place like the select gates, so that
# the placement makes room for them where they stand.
set spare_insts {}
if {$spare_clusters} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

# The rest of the placement follows them, and legalization then takes them
# to the nearest free sites.
global_placement -incremental -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed
foreach gate [concat $select_gates $spare_insts] {
    $gate setPlacementStatus PLACED
}

# The placer leaves a port buffer between its pin and its logic. Moved onto
# its pin, it drives the port's load from there, and legalization puts it
# on the nearest free site.
dict for {name buffer} $port_buffers {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

estimate_parasitics -placement
report_design_area
timing_summary $report_dir/global_place_timing.txt

run_hook global_place_end
save_stage gplace
