source [file join [file dirname [info script]] load.tcl]

load_stage pdn
run_hook scan_swap_start
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "no scan_en port with a net"
}
set scan_enable_net [$scan_enable getNet]

# SWAP
# Each plain flop becomes its scan twin under the same name, so that its
# register keeps its identity for equivalence. SI stays open until the chains
# are stitched after placement.
array set twin $scan_flop_map
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists twin($master_name)]} {
        if {[$master isSequential] && ![string match ICG* $master_name] && [$master getType] eq "CORE"} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster $twin($master_name)]
    if {$scan_master eq "NULL"} {
        error "no master $twin($master_name)"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    incr swapped
}

if {[llength $left]} {
    error "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
global_connect
puts "scan flops: $swapped"

set channel [open $report_dir/scan_swap.txt w]
puts $channel "scan_flops $swapped"
close $channel

run_hook scan_swap_end
save_stage scan
