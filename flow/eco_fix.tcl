source [file join [file dirname [info script]] backend_load.tcl]

load_backend_stage [stage_database route]
run_hook eco_fix_start
set block [ord::get_db_block]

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

set rounds 0
while {$rounds < $eco_rounds && ($setup_wns < 0 || $hold_wns < 0 || $electrical > 0)} {
    incr rounds
    set before [cell_state]
    remove_fillers
    global_route -start_incremental
    repair_design -max_utilization $cts_max_utilization
    repair_timing -setup -few_cells -max_utilization $cts_max_utilization
    repair_hold $eco_hold_margin -hold_missed_only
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
