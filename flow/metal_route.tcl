source [file join [file dirname [info script]] backend_load.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

# A scratch session on the base's DEF in which every net that the change
# leaves alone is special wiring, so that the router sees its shapes as
# fixed and routes the changed nets alone.
read_physical
# Landings: one-pin blocks on the base's vias at the changed nets' pins.
if {[info exists ::env(METAL_LANDING_LEF)] && [file exists $::env(METAL_LANDING_LEF)]} {
    read_lef $::env(METAL_LANDING_LEF)
}
read_def $::env(METAL_HELD_DEF)
set block [ord::get_db_block]
shorten_notch_pins

set_routing_layers -signal $metal_min_layer-$metal_max_layer
global_route -congestion_report_file $report_dir/metal_congestion.rpt -verbose

# Markers left among the changed nets are taken up by further passes.
set violations $report_dir/metal_route_drc.rpt
set rounds 0
set markers -1
while {$markers != 0 && $rounds < $metal_route_rounds} {
    detailed_route -output_drc $violations -or_seed [expr {$route_seed + $rounds}] \
        -droute_time_limit $eco_route_time_limit \
        -bottom_routing_layer $metal_min_layer -top_routing_layer $metal_max_layer -verbose 1
    set markers [count_markers $violations]
    incr rounds
    puts "router markers after pass $rounds: $markers"
}
puts "router markers: $markers"

# Spares on the nets of markers that no pass took up are passed over, and the
# change is laid again with others.
if {$markers} {
    set channel [open $violations]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    set used {}
    set channel [open $::env(METAL_CELLS)]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master cluster
        dict set used $name $cluster
    }
    close $channel
    set passed {}
    foreach entry $nets {
        set net_name [string range $entry 4 end]
        dict for {name cluster} $used {
            set inst [$block findInst $name]
            set on_net 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
                    set on_net 1
                }
            }
            if {$on_net || [regexp "^spare_${cluster}_low(_\\d+)?\$" $net_name]} {
                lappend passed $name
            }
        }
    }
    foreach name [lsort -unique $passed] {
        puts "pass over: $name"
    }
    error "$markers router markers remain"
}

restore_notch_pins
write_def $build_dir/routed.def
