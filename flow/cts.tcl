source [file join [file dirname [info script]] backend_load.tcl]

load_backend_stage $::env(PLACE_DB) 0
run_hook cts_start
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well before the registers. They come off the clock here and are hung
# on the register tree once it stands.
set clock [clock_net]
set macro_pins {}
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_pins $inst $iterm
        $iterm disconnect
    }
}
puts "macro clock pins taken off the clock: [llength [concat {*}[dict values $macro_pins]]]"

# TREE
set_wire_rc -clock -layer $clock_wire_layer
set_cts_config -apply_ndr none
# Repeaters every 60 um at most keep the gated trees of the port registers,
# which span the whole south edge, from long unbuffered trunks. Without
# them one trunk of the line output queue read 20 ps at placement and
# 230 ps on global routes, and the registers' latencies spread over 270 ps.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
run_hook estimates

# MACRO BRANCH
# The bank field holds no registers, so the register tree has no buffer
# within 100 um of most line macros, and a macro hung on its nearest tree
# buffer pulled that trunk net's slew to 390 ps. The macros get a branch of
# their own from the clock root instead, and its root is sized and delayed
# until the mean macro arrival meets the mean register arrival.
set clock_port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set macro_root [odb::dbNet_create $block clock_macro_root]
$macro_root setSigType CLOCK
set macro_driver [odb::dbInst_create $block [$db findMaster $macro_clock_delay] clock_macro_driver]
[$macro_driver findITerm A] connect $clock
[$macro_driver findITerm Y] connect $macro_root
$macro_driver setLocation [expr {[$clock_port_box xMax] + [um 2.0]}] [$clock_port_box yMin]
$macro_driver setPlacementStatus PLACED
dict for {inst iterms} $macro_pins {
    foreach iterm $iterms {
        $iterm connect $macro_root
    }
}
detailed_placement
clock_tree_synthesis -clk_nets clock_macro_root -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

estimate_parasitics -placement
balance_macro_branch placement $report_dir/cts_macro_clocks.txt
global_connect
detailed_placement

# CLOCK ROUTING RULE
# The trunk, every clock net that reaches no register or macro, is routed on
# M5 to M7 at double spacing. The kit's width tables allow 24 nm and then
# 120 nm on M5, and 32 nm and then 160 nm on M6 and M7, so a double width
# can't be drawn: the router wrote such wires at the least width, without
# the spacing either. Leaf nets keep the default rule for pin access.
create_ndr -name $clock_ndr -spacing [list $clock_ndr_layers *2]
set trunk_nets 0
foreach net_name [dict keys [clock_network]] {
    set net [$block findNet $net_name]
    if {![llength [clock_sinks $net]]} {
        assign_ndr -ndr $clock_ndr -net $net_name
        incr trunk_nets
    }
}
puts "clock trunk nets with $clock_ndr: $trunk_nets"

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.txt
timing_summary $report_dir/cts_timing_before_repair.txt

# REPAIR
# scan_en and its tree stay as they are, since their nets are kept from
# repair since stitching.
repair_design -max_utilization $cts_max_utilization
estimate_parasitics -placement
repair_timing -setup -few_cells -max_utilization $cts_max_utilization
estimate_parasitics -placement
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
read_modes
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_cts -out_file $report_dir/cts_tree.txt
stage_figures cts
stage_paths cts
port_register_report cts
clock_slew_report cts

run_hook cts_end
save_stage cts
