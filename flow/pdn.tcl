source [file join [file dirname [info script]] load.tcl]

load_stage floorplan
run_hook pdn_start
source [file join [file dirname [info script]] grid.tcl]
check_power_grid -net VDD
check_power_grid -net VSS
run_hook pdn_end
save_stage pdn
