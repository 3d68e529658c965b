source [file join [file dirname [info script]] load.tcl]

load_stage stitch
run_hook repair_start

# DESIGN RULES
# Slew, load and fanout first. This is also where scan_en, which reaches every
# flop, gets its buffer tree.
estimate_parasitics -placement
set_max_fanout $repair_max_fanout [current_design]
repair_design -max_utilization $max_utilization

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Setup repair can leave a long net over its slew limit, such as a fill data
# bit that fans out to eight line macros across the bank field.
estimate_parasitics -placement
repair_design -max_utilization $max_utilization

run_hook repair_end
report_design_area
timing_summary $report_dir/repair_timing.txt
save_stage repair
