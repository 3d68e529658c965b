source [file join [file dirname [info script]] backend_load.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

# The base's DEF with the changed nets' new wiring spliced in, timed
# against the sign-off constraints.
set backend_scenes [list func $func_sdc {ss tt ff} shift $shift_sdc {ss ff}]
load_backend_stage $::env(METAL_SPLICED_DEF)
set block [ord::get_db_block]
global_connect
check_placement -verbose

save_stage final
write_verilog -remove_cells [concat $decap_cells $filler_cells [list $tap_master]] $build_dir/final.v

# FINAL REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_modes
report_clock_skew -digits 1 > $report_dir/final_skew.txt
stage_figures final
stage_paths final
port_register_report final
clock_slew_report final

# CHANGE PATHS
# The worst path into each register that the change joins, and out of the
# switch's flop, at every scene.
set ends {}
set channel [open $::env(METAL_CELLS)]
gets $channel
while {[gets $channel line] >= 0} {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {[[$inst getMaster] isSequential]} {
        lappend ends $inst
    }
}
close $channel
set channel [open $::env(METAL_PLAN)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name object
    if {$kind eq "register"} {
        lappend ends [$block findInst $object]
    }
}
close $channel
set report $report_dir/metal_paths.txt
file delete $report
foreach inst $ends {
    foreach delay {max min} {
        report_checks -to [get_pins [$inst getName]/D] -path_delay $delay -format end >> $report
    }
}
report_checks -through [get_pins [[lindex $ends 0] getName]/QN] -path_delay max -fields {slew capacitance} \
    -digits 1 -group_path_count 3 > $report_dir/metal_switch_paths.txt
