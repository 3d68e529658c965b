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

# A buffer beside a port's pin, between the port and every cell on its net.
proc buffer_port {bterm master name} {
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    set inner [odb::dbNet_create $::block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    return $inst
}

# Whether a port's net reaches a cell other than a buffer, an inverter or a
# delay cell.
proc needs_port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]] \
            && ![string match {HB*} [$master getName]]} {
            return 1
        }
    }
    return 0
}
