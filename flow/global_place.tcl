source [file join [file dirname [info script]] load.tcl]

load_stage scan
run_hook global_place_start

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
timing_summary $report_dir/global_place_timing.txt

run_hook global_place_end
save_stage gplace
