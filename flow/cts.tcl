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

# USEFUL SKEW AT CLOCK GATES
# Delay stages in front of a clock gate's clock pin, its registers behind
# it, where the gate's enable path needs the time and its registers have it
# to give: clock_gate_delays pairs a gate with its number of stages of
# clock_gate_delay_cell. None in the 960 MHz levels.
foreach {gate_name stages} $clock_gate_delays {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "clock_gate_delays names $gate_name, which the design does not hold"
    }
    lassign [$gate getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -buffer_cell $clock_gate_delay_cell -load_pins [sta::db_to_sta_pin [$gate findITerm CLK]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${gate_name}_delay$stage -net_name ${gate_name}_delay${stage}_clk
    }
    puts "clock gate $gate_name delayed by $stages stages"
}
if {[llength $clock_gate_delays]} {
    detailed_placement
}

# SCAN ORDER BY CLOCK LEAF
# A scan hop has no logic between its flops, so it misses hold wherever the
# two flops hang on different leaves of the tree: on the first routed pass
# 7,000 of 10,700 hold cells sat on scan inputs. Each chain keeps its flops,
# its length and its last flop, and visits each leaf's flops in one run,
# the leaves in the order that stitching by location gave them.
set chain_table [file join [file dirname $::env(PLACE_DB)] reports scan_chains.tsv]
set channel [open $chain_table]
gets $channel
set chains {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $channel

set channel [open $report_dir/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance\tinverted"
set leaf_runs 0
dict for {chain names} $chains {
    set flops [lmap name $names {$block findInst $name}]
    if {"NULL" in $flops} {
        error "chain $chain names a flop that the design does not hold"
    }
    set scan_in [[[lindex $flops 0] findITerm SI] getNet]
    set tail [lindex $flops end]
    set leaves {}
    set index 0
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
    }
    set groups {}
    dict for {leaf members} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        lappend groups [list $mean [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
        lappend order {*}[lindex $group 1]
    }
    lappend order $tail
    incr leaf_runs [llength $groups]

    foreach flop $order {
        [$flop findITerm SI] disconnect
    }
    set previous $scan_in
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        puts $channel [format "%d\t%d\t%s\t%d" $chain $position [$flop getName] [expr {$position % 2}]]
        set previous [[$flop findITerm QN] getNet]
        incr position
    }
}
close $channel
puts "scan chains reordered by clock leaf: $leaf_runs leaf runs over [dict size $chains] chains"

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
