source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::lef_dir/$master.lef
    }
}

proc read_timing {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Constraints, derates and wire values, after a design is loaded.
proc read_constraints {} {
    read_sdc $::env(PNR_SDC)
    set_timing_derate -early [expr {1.0 - $::ocv_derate}]
    set_timing_derate -late [expr {1.0 + $::ocv_derate}]
    foreach master $::macro_masters {
        set cells [get_lib_cells */$master]
        set_timing_derate -cell_delay -late $::macro_derate $cells
        set_timing_derate -cell_delay -early [expr {2.0 - $::macro_derate}] $cells
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc set_layers {} {
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
        -clock $::min_clock_layer-$::max_clock_layer
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the
# stage that finds them.
proc check_constraints {stage} {
    set report $::report_dir/${stage}_check_setup.txt
    check_setup -verbose > $report
    if {[file size $report]} {
        error "constraints leave gaps, see $report"
    }
}

proc load_stage {stage} {
    read_physical
    read_timing
    read_db $::build_dir/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Tool-specific commands for a stage stand in hooks beside the tool's make include.
proc run_hook {name} {
    set hook_dir [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : ""}]
    if {$hook_dir ne "" && [file exists $hook_dir/$name.tcl]} {
        puts "hook $hook_dir/$name.tcl"
        source $hook_dir/$name.tcl
    }
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc timing_summary {file} {
    set channel [open $file w]
    puts $channel "wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $channel "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    close $channel
}
