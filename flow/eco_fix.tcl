source [file join [file dirname [info script]] backend_load.tcl]

load_backend_stage [stage_database route]
run_hook eco_fix_start
set block [ord::get_db_block]
shorten_notch_pins

# TIMING OF THE ROUTED DESIGN
# The routed stage's own extraction is read, so that no extraction runs in
# this session before the database is written.
read_spef $build_dir/route.spef
read_modes
stage_figures eco_before
set setup_wns [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -max -scene $scene}]]
set hold_wns [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -min -scene $scene}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set markers [count_markers $report_dir/route_drc.rpt]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew or load violations, %d router markers" \
    $setup_wns $hold_wns $electrical $markers]

# REPAIR
# Cells may change only where timing or limits fail. Every cell keeps its
# place but the new and resized ones, and each net whose pins changed or
# moved loses its wires, so that the router redraws it alone.
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# PORT BUFFERS
# The sign-off command wants a buffer between each port that switches and
# its logic. Ports whose net reaches any cell but a buffer, an inverter or a
# delay cell get one beside the pin. This and the scan_en change below are
# made here rather than before the tree: made there, they left the router
# with 10,396 markers in the bank channels after six passes, against 613
# without them.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_pass_master [[$iterm getInst] getMaster]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

proc buffer_open_ports {ports} {
    set index 0
    foreach bterm $ports {
        lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $::port_buffer -net [[$bterm getNet] getName] -location $location \
                -buffer_name port_buffer_$index -net_name port_net_$index
        } else {
            insert_buffer -buffer_cell $::port_buffer -load_pins [get_ports [$bterm getName]] -location $location \
                -buffer_name port_buffer_$index -net_name port_net_$index
        }
        incr index
    }
}

# SCAN ENABLE TREE
# The stitch stage keeps the scan_en tree from repair. Its upper nets run
# far, and once routed they broke the slew limit by up to 335 ps, so slew
# repair may buffer them here. Neither mode times a path through scan_en,
# so setup and hold repair leave the tree as it is. A buffer at the port
# takes over the port's own net, which slew repair would leave alone.
# Its upper nets span the die, and one of 334 um still read 386 ps after
# slew repair had buffered it once, since the timer estimates no slew on a
# net under case analysis. Such a net gets a repeater halfway to its far
# loads, and again on the new net, until no load is further than the limit
# from its driver.
set enable_wire_limit 100.0         ;# um, longest reach of a scan_en driver

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [centre [[$iterm getInst] getBBox]] x y
    }
    return [list $x $y]
}

proc split_long_net {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 4} {
        return 0
    }
    lassign [iterm_point $driver] x0 y0
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [iterm_point $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) > [um $::enable_wire_limit]} {
            lappend far [sta::db_to_sta_pin $iterm]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $far]} {
        return 0
    }
    set mid_x [expr {($x0 + $sum_x / [llength $far]) / 2}]
    set mid_y [expr {($y0 + $sum_y / [llength $far]) / 2}]
    set name "scan_en_repeater_[incr ::enable_repeaters]"
    insert_buffer -buffer_cell $::scan_enable_port_buffer -load_pins $far \
        -location [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]] \
        -buffer_name $name -net_name ${name}_net
    set added 1
    foreach inst [$::block getInsts] {
        if {[string match ${name}* [$inst getName]]} {
            incr added [split_long_net [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $added
}

proc open_enable_tree {} {
    set opened 0
    foreach net [$::block getNets] {
        if {[string match scan_en* [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr opened
        }
    }
    if {[$::block findInst scan_en_port_buffer] eq "NULL"} {
        lassign [centre [[lindex [[$::block findBTerm scan_en] getBPins] 0] getBBox]] x y
        insert_buffer -buffer_cell $::scan_enable_port_buffer -net scan_en \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name scan_en_port_buffer -net_name scan_en_port
    }
    set ::enable_repeaters 0
    set repeaters 0
    foreach net [$::block getNets] {
        if {[string match scan_en* [$net getName]]} {
            incr repeaters [split_long_net $net 0]
        }
    }
    puts "scan_en repeaters: $repeaters"
    return $opened
}

set ports [unbuffered_ports]
puts "ports without a buffer: [llength $ports]"

set rounds 0
while {$rounds < $eco_rounds && ($setup_wns < 0 || $hold_wns < 0 || $electrical > 0 || [llength $ports])} {
    incr rounds
    set before [cell_state]
    remove_fillers
    global_route -start_incremental
    buffer_open_ports $ports
    puts "scan_en nets opened to slew repair: [open_enable_tree]"
    repair_design -max_utilization $cts_max_utilization
    repair_timing -setup -few_cells -max_utilization $cts_max_utilization
    repair_hold $eco_hold_margin -hold_missed_only

    # Delay cells drive little, and one left on a long net broke the slew
    # limit by 210 ps at SS, so slew and load are repaired behind them.
    repair_design -max_utilization $cts_max_utilization
    detailed_placement

    set touched {}
    set after [cell_state]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            puts "removed $name"
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $rounds: [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -droute_time_limit $eco_route_time_limit \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
    global_connect
    detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -droute_time_limit $eco_route_time_limit \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    set markers [count_markers $report_dir/eco_drc.rpt]
    set setup_wns [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -max -scene $scene}]]
    set hold_wns [tcl::mathfunc::min {*}[lmap scene [scene_names] {sta::worst_slack -min -scene $scene}]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set ports [unbuffered_ports]
}

# ROUTER MARKERS
# A route left with markers and nothing else to mend is routed once more,
# which reworks only the marked places.
if {$markers > 0 && $rounds == 0} {
    detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -droute_time_limit $eco_route_time_limit \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    set markers [count_markers $report_dir/eco_drc.rpt]
}
check_placement -verbose
global_connect

run_hook eco_fix_end
restore_notch_pins
save_stage final
write_verilog -remove_cells [concat $decap_cells $filler_cells [list $tap_master]] $build_dir/final.v

# FINAL REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_modes
report_clock_skew -digits 1 > $report_dir/final_skew.txt
stage_figures final
set channel [open $report_dir/final_figures.txt a]
figure $channel eco_rounds $rounds
figure $channel drc_violations $markers
close $channel
stage_paths final
port_register_report final
clock_slew_report final
