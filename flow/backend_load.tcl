source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# LIBRARIES BY CORNER
# The cell libraries of a corner are the slow ones with the corner's tag.
# The macros have one typical view, which every corner reads.
proc corner_libraries {corner} {
    set tag [string toupper $corner]
    set libs {}
    foreach lib $::slow_libs {
        set name [file tail $lib]
        if {[string match *_SS_* $name]} {
            set lib [file join [file dirname $lib] [string map [list _SS_ _${tag}_] $name]]
        }
        if {![file exists $lib]} {
            error "no library $lib for corner $corner"
        }
        lappend libs $lib
    }
    return $libs
}

# MODES AND SCENES
# Both modes are timed in one session, each in the scenes of its table
# entry. Behind the clock tree the port budgets count from the register
# nearest the mean clock arrival, which is chosen as the SDC is read, so a
# stage reads the SDCs again whenever its parasitics change. Read ahead of
# the extracted parasitics, the budgets of one trial counted from a register
# 128 ps past the mean, and its worst input path read 102 ps worse for it.
proc read_modes {} {
    foreach {mode sdc corners} $::backend_scenes {
        read_sdc -mode $mode $sdc
    }
}

proc load_backend_stage {database {tree_built 1}} {
    read_physical
    set read {}
    foreach {mode sdc corners} $::backend_scenes {
        foreach corner $corners {
            foreach lib [corner_libraries $corner] {
                if {$lib ni $read} {
                    read_liberty $lib
                    lappend read $lib
                }
            }
        }
    }
    if {[file extension $database] eq ".def"} {
        read_def $database
    } else {
        read_db $database
    }
    set ::clock_tree_built $tree_built
    read_modes
    foreach {mode sdc corners} $::backend_scenes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    source $::platform/setRC.tcl
    run_hook estimates
    set_dont_use $::dont_use
    set_layers
}

# NOTCH PINS
# The router reads the notch as an obstruction that starts on its edges, so
# every pin on the notch floor and wall ends on it. It counted 1,132 markers
# there that no wire mends, and after two starts it rested with the rest of
# the block unrouted. While it routes, those pins stop notch_pin_setback
# short of the edge; they are given back their full length before the
# database is written, where they meet only the notch itself.
proc notch_edges {} {
    set xs {}
    set ys {}
    foreach point [[$::block getDieAreaPolygon] getPoints] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [list [lindex [lsort -integer -unique $xs] 1] [lindex [lsort -integer -unique $ys] 1]]
}

proc set_pin_box {bterm layer box} {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}

proc shorten_notch_pins {} {
    lassign [notch_edges] notch_x notch_y
    set setback [um $::notch_pin_setback]
    set ::notch_pin_boxes {}
    foreach bterm [$::block getBTerms] {
        set bpins [$bterm getBPins]
        if {[$bterm getSigType] in {POWER GROUND} || [llength $bpins] != 1} {
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set full [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $full x1 y1 x2 y2
        if {$y2 == $notch_y && $x1 >= $notch_x} {
            set y2 [expr {$y2 - $setback}]
        } elseif {$x2 == $notch_x && $y1 >= $notch_y} {
            set x2 [expr {$x2 - $setback}]
        } else {
            continue
        }
        dict set ::notch_pin_boxes [$bterm getName] [list [$box getTechLayer] $full]
        set_pin_box $bterm [$box getTechLayer] [list $x1 $y1 $x2 $y2]
    }
    puts "notch pins shortened for routing: [dict size $::notch_pin_boxes]"
}

proc restore_notch_pins {} {
    dict for {name saved} $::notch_pin_boxes {
        set_pin_box [$::block findBTerm $name] {*}$saved
    }
    puts "notch pins restored: [dict size $::notch_pin_boxes]"
}

# Hold repair alone may take the kit's delay cells.
proc repair_hold {margin args} {
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $margin -max_utilization $::cts_max_utilization {*}$args
    set_dont_use $::hold_delay_cells
}

proc scene_names {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

proc stage_database {stage} {
    return $::build_dir/$stage.odb
}

# CELL QUERIES
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_buffer_master {master} {
    set name [$master getName]
    return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc is_pass_master {master} {
    set name [$master getName]
    return [expr {[is_buffer_master $master] || [string match INV* $name]}]
}

proc clock_net {} {
    set bterm [$::block findBTerm clk]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clk port with a net"
    }
    return [$bterm getNet]
}

# Nets of the clock network, from the clock port through buffers,
# inverters and clock gates, as a dict of net to depth in cells.
proc clock_network {} {
    set depth [dict create [[clock_net] getName] 0]
    set frontier [list [clock_net]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$master getName]
                if {![is_buffer_master $master] && ![string match INV* $name] && ![string match CKINV* $name] \
                    && ![string match ICG* $name]} {
                    continue
                }
                if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    set out_net [$output getNet]
                    if {![dict exists $depth [$out_net getName]]} {
                        dict set depth [$out_net getName] [expr {[dict get $depth [$net getName]] + 1}]
                        lappend next $out_net
                    }
                }
            }
        }
        set frontier $next
    }
    return $depth
}

# Clock pins of registers and macros on a net.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# MACRO BRANCH BALANCE
# The root of the macro branch is resized, and delay stages behind it added
# or taken out, until the mean arrival at the macro clock pins is nearest the
# mean register arrival at SS. Wire estimates go by the given source.
proc pin_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set times [lmap iterm $iterms {pin_arrival $iterm}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc macro_delay_stages {} {
    set stages {}
    foreach inst [$::block getInsts] {
        if {[string match clock_macro_delay_* [$inst getName]]} {
            lappend stages $inst
        }
    }
    return $stages
}

proc balance_macro_branch {source report} {
    set driver [$::block findInst clock_macro_driver]
    if {$driver eq "NULL"} {
        error "no macro branch driver"
    }
    set registers {}
    set macros {}
    foreach net_name [dict keys [clock_network]] {
        foreach iterm [clock_sinks [$::block findNet $net_name]] {
            if {[is_register [$iterm getInst]]} {
                lappend registers $iterm
            } else {
                lappend macros $iterm
            }
        }
    }
    set target [mean_arrival $registers]
    set before [mean_arrival $macros]

    # Stages out while the branch is late.
    while {[llength [macro_delay_stages]] && [mean_arrival $macros] > $target} {
        remove_buffers [list [[lindex [macro_delay_stages] end] getName]]
        estimate_parasitics -$source
    }

    set gaps {}
    foreach name [concat $::clock_buffers [list $::clock_root_buffer]] {
        replace_cell [get_cells [$driver getName]] $name
        estimate_parasitics -$source
        dict set gaps $name [expr {abs($target - [mean_arrival $macros])}]
    }
    set driver_master [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    replace_cell [get_cells [$driver getName]] $driver_master
    estimate_parasitics -$source

    # Stages in while the branch is early by more than half a stage.
    set step 10.0
    set index [llength [macro_delay_stages]]
    while {$index < $::macro_delay_stages_max} {
        set gap [expr {$target - [mean_arrival $macros]}]
        if {$gap <= $step / 2} {
            break
        }
        insert_buffer -buffer_cell $::macro_clock_delay -net [[[$driver findITerm Y] getNet] getName] \
            -buffer_name clock_macro_delay_$index -net_name clock_macro_delay_$index
        estimate_parasitics -$source
        set step [expr {$gap - ($target - [mean_arrival $macros])}]
        incr index
    }

    set channel [open $report w]
    puts $channel [format "wires estimated from %s" $source]
    puts $channel [format "mean register arrival at SS %.1f ps over %d registers" $target [llength $registers]]
    puts $channel [format "mean macro arrival at SS %.1f ps before, %.1f ps after, with a %s root and %d delay stages" \
        $before [mean_arrival $macros] $driver_master [llength [macro_delay_stages]]]
    puts $channel [format "%-46s %-6s %10s" macro pin arrival_ps]
    foreach iterm $macros {
        puts $channel [format "%-46s %-6s %10.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_arrival $iterm]]
    }
    close $channel
}

# REPORTS
# Figures of a stage, one per line, for the stage table.
proc figure {channel name value} {
    puts $channel [format "%-28s %s" $name $value]
}

proc stage_figures {stage} {
    set channel [open $::report_dir/${stage}_figures.txt w]
    foreach scene [scene_names] {
        figure $channel "setup_wns_ps.$scene" [format %.1f [sta::worst_slack -max -scene $scene]]
        figure $channel "setup_tns_ps.$scene" [format %.1f [sta::total_negative_slack -max -scene $scene]]
        figure $channel "hold_wns_ps.$scene" [format %.1f [sta::worst_slack -min -scene $scene]]
        figure $channel "hold_tns_ps.$scene" [format %.1f [sta::total_negative_slack -min -scene $scene]]
    }
    set cells 0
    set area 0.0
    set physical 0
    set enable_tree 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match scan_en_* [$inst getName]]} {
            incr enable_tree
        }
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
            incr physical
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    figure $channel cells $cells
    figure $channel physical_cells $physical
    figure $channel cell_area_um2 [format %.1f [expr {$area / double([$::block getDbUnitsPerMicron])**2}]]
    figure $channel scan_enable_tree_cells $enable_tree
    figure $channel max_slew_violations [sta::max_slew_violation_count]
    figure $channel max_capacitance_violations [sta::max_capacitance_violation_count]
    figure $channel max_fanout_violations [sta::max_fanout_violation_count]
    close $channel
}

# PORT REGISTERS
source [file join [file dirname [info script]] port_skew.tcl]

# CLOCK SLEW
# The largest slew at the clock pins of registers and macros, where the
# specification's limit applies, and at the inputs of the tree's own cells
# and clock gates, in every functional scene.
proc clock_slew_report {stage} {
    set groups {sinks {} tree {}}
    foreach net_name [dict keys [clock_network]] {
        foreach iterm [[$::block findNet $net_name] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set group [expr {[is_register $inst] || [[$inst getMaster] isBlock] ? "sinks" : "tree"}]
            dict lappend groups $group [sta::db_to_sta_pin $iterm]
        }
    }
    set channel [open $::report_dir/${stage}_clock_slew.txt w]
    puts $channel [format "clock pins %d, tree and gate inputs %d, limit at the clock pins %.0f ps at TT" \
        [llength [dict get $groups sinks]] [llength [dict get $groups tree]] $::clock_slew_limit_tt]
    foreach scene [scene_names] {
        if {![string match func_* $scene]} {
            continue
        }
        foreach {group pins} $groups {
            set slews {}
            foreach pin $pins {
                sta::with_output_to_variable text {report_slews -scenes $scene $pin}
                if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
                    error "no slew at [get_full_name $pin] in $scene"
                }
                lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
            }
            set slews [lsort -real -decreasing -index 0 $slews]
            set over 0
            foreach entry $slews {
                if {[lindex $entry 0] > $::clock_slew_limit_tt} {
                    incr over
                }
            }
            puts $channel [format "%s %s largest %.1f ps, %d over %.0f ps" $scene $group [lindex $slews 0 0] \
                $over $::clock_slew_limit_tt]
            foreach entry [lrange $slews 0 2] {
                puts $channel [format "  %6.1f %s" {*}$entry]
            }
        }
    }
    close $channel
}

# Markers in a report of the router's checker. A missing report is an error,
# never a clean route.
proc count_markers {report} {
    if {![file exists $report]} {
        error "no checker report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

proc stage_paths {stage} {
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $::report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $::report_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
    report_design_area > $::report_dir/${stage}_area.txt
    report_cell_usage > $::report_dir/${stage}_cells.txt
}
