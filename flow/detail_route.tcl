source [file join [file dirname [info script]] backend_load.tcl]

load_backend_stage [stage_database groute]
run_hook detail_route_start
set block [ord::get_db_block]
shorten_notch_pins

# DETAILED ROUTE
# Pins may still be reached on M1; wires run on M2 to M7, clocks included.
set violations $report_dir/route_drc.rpt
detailed_route -output_drc $violations -or_seed $route_seed -droute_time_limit $route_time_limit \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# DECAP AND FILL
# Every gap of every row is closed, with decap cells where they fit. Rows
# filled ahead of routing started the router at 143,000 markers against
# 29,000 without, so the cells go in now. Their M1 shapes can come too near
# a wire, and the route that follows mends just those places.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
detailed_route -output_drc $violations -or_seed $route_seed -droute_time_limit $route_time_limit \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rule, so the check has nothing
# to count. It runs so that a kit with rules would show them here.
set antenna_count [check_antennas -report_file $report_dir/route_antenna.txt]

run_hook detail_route_end
restore_notch_pins
save_stage route

# PARASITICS
# The database and DEF are written first, since extraction drops the
# router's patches from the session. A route that still has shorts is
# extracted all the same, so that its timing can be read; its markers are
# counted below.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_modes

# REPORTS
report_clock_skew -digits 1 > $report_dir/route_skew.txt
stage_figures route
set channel [open $report_dir/route_figures.txt a]
figure $channel drc_violations [count_markers $violations]
figure $channel antenna_violations $antenna_count
close $channel
stage_paths route
