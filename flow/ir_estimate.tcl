source [file join [file dirname [info script]] load.tcl]

set supply_net $::env(IR_NET)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# PLACED BLOCK WITH THIS GRID
# The placed block's own grid and feed pins are taken out and the grid of
# this tree is built in their place, so that any placement serves. With
# IR_KEEP_GRID set, the block keeps the grid it was saved with.
read_physical
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![info exists ::env(IR_KEEP_GRID)]} {
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    }
    set report_dir $out_dir
    source [file join [file dirname [info script]] grid.tcl]
}

# RESISTANCES
# Sheet resistance in ohm a square and via resistance in ohm a cut, from the
# platform's wire values at each layer's least width. The platform gives M8
# and M9 none, so they take M7's, and V8 takes its own. They are set on the
# technology layers, since the solver reads those and not set_layer_rc.
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
dict for {layer value} $ohms {
    if {$layer in $ideal} {
        set value [expr {$value / 1000}]
    }
    [$tech findLayer $layer] setResistance $value
}

# INSTANCE POWERS
# Each instance takes its power from the sign-off power run, and each macro
# the specification's figure on top, as the sign-off command counts it.
set macro_mw {}
set limits [open signoff/ipf.limits.toml]
while {[gets $limits line] >= 0} {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master figure]} {
        dict set macro_mw $master $figure
    }
}
close $limits

set watts {}
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set watts $name $total
}
close $table

set matched 0.0
set missing 0.0
set missing_count 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set power 0.0
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        dict unset watts $name
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr missing_count
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
    }
    set matched [expr {$matched + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
dict for {name power} $watts {
    set missing [expr {$missing + $power}]
}
puts [format "powers: %.2f mW on the block's instances, %.2f mW of the power run on instances it lacks,\
    %d instances without a figure" [expr {$matched * 1e3}] [expr {$missing * 1e3}] $missing_count]

# A power run of another netlist would leave much of the block unpowered.
if {$missing > 0.2 * ($matched + $missing)} {
    error "over a fifth of the power run's power is on instances that $::env(IR_DB) lacks"
}

# SOURCES
# Each feed pin is fed at both ends and the middle by a 1.6 um square that
# lies on the pin, as the sign-off configuration's sources are. With
# IR_FEED=mesh every M9 strap of the net is fed each 5 um instead, so that
# the difference is what the bump pads cost.
set supply_volts [expr {$supply_net eq "VDD" ? 0.7 : 0.0}]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set net [$block findNet $supply_net]
set sources [open $out_dir/$supply_net.vsrc w]
if {[info exists ::env(IR_FEED)] && $::env(IR_FEED) eq "mesh"} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set top [ord::dbu_to_microns [$box yMax]]
            for {set y [expr {[ord::dbu_to_microns [$box yMin]] + 1.0}]} {$y < $top} {set y [expr {$y + 5.0}]} {
                puts $sources [format "%.3f,%.3f,1.6,%.2f" $x $y $supply_volts]
            }
        }
    }
} else {
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set bottom [expr {[ord::dbu_to_microns [$box yMin]] + 0.8}]
                set top [expr {[ord::dbu_to_microns [$box yMax]] - 0.8}]
                foreach y [list $bottom [expr {($bottom + $top) / 2}] $top] {
                    puts $sources [format "%.3f,%.3f,1.6,%.2f" $x $y $supply_volts]
                }
            }
        }
    }
}
close $sources

# ANALYSIS
analyze_power_grid -net $supply_net -vsrc $out_dir/$supply_net.vsrc -voltage_file $out_dir/$supply_net.voltage.csv

# WORST MACRO AND CELL
# IR_TRACK names further instances whose worst pin is reported, so that
# runs with ideal layers can be held to the same places.
set tracked {}
foreach name [expr {[info exists ::env(IR_TRACK)] ? $::env(IR_TRACK) : ""}] {
    dict set tracked $name {}
}
set worst_macro {}
set worst_cell {}
set csv [open $out_dir/$supply_net.voltage.csv]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr {abs($volts - $supply_volts) * 1e3}]
    set kind [expr {[string match *u_macro $inst_name] ? "worst_macro" : "worst_cell"}]
    if {![llength [set $kind]] || $drop > [lindex [set $kind] 0]} {
        set $kind [list $drop $inst_name $x $y]
    }
    if {[dict exists $tracked $inst_name]} {
        set known [dict get $tracked $inst_name]
        if {![llength $known] || $drop > [lindex $known 0]} {
            dict set tracked $inst_name [list $drop $inst_name $x $y]
        }
    }
}
close $csv
set summary [open $out_dir/$supply_net.summary.tsv w]
puts $summary "net\twhat\tdrop_mv\tinstance\tx_um\ty_um"
foreach kind {worst_macro worst_cell} {
    puts $summary [format "%s\t%s\t%.2f\t%s\t%s\t%s" $supply_net $kind {*}[set $kind]]
}
dict for {name found} $tracked {
    if {![llength $found]} {
        error "tracked instance $name has no pin on $supply_net"
    }
    puts $summary [format "%s\ttracked\t%.2f\t%s\t%s\t%s" $supply_net {*}$found]
}
close $summary
puts [format "%s: worst macro %.2f mV (%s), worst cell %.2f mV (%s at %s, %s)" $supply_net \
    [lindex $worst_macro 0] [lindex $worst_macro 1] {*}$worst_cell]
