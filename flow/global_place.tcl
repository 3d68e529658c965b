source [file join [file dirname [info script]] load.tcl]

load_stage scan
run_hook global_place_start
set block [ord::get_db_block]

# PORT REGISTERS
# The registers on each port are held to a band along the port's edge. The
# placer would otherwise pull them toward their logic, since an ideal clock
# leaves the port budgets slack, and the output paths then lose that slack to
# the clock tree: the line outputs keep only a few tens of picoseconds at SS.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_pass_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Registers that drive a net, through buffers and up to levels gates, and
# the gates on the way, such as the reset gating of the valid and ready
# outputs.
proc drivers_of {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_pass_cell $inst] || $levels > 0} {
            if {![is_pass_cell $inst]} {
                lappend found $inst
            }
            set next [expr {[is_pass_cell $inst] ? $levels : $levels - 1}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[drivers_of [$input getNet] $next]
                }
            }
        }
    }
    return $found
}

# Registers whose data input a net reaches through buffers.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_pass_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$output getNet]]
                }
            }
        }
    }
    return $found
}

set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
lassign [lsort -integer -unique $xs] left notch_x right
lassign [lsort -integer -unique $ys] bottom notch_y top
set band [um $port_band]
set port_regions [list \
    south {line_* redir_*} [list 0 0 $right $band] \
    west {reg_* rst_n} [list 0 0 $band [um [expr {$west_pin_top + $pin_corner_margin}]]] \
    floor {fill_*} [list $notch_x [expr {$notch_y - $band}] $right $notch_y] \
    wall {req_*} [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] $notch_x \
        [um [expr {[ord::dbu_to_microns $notch_y] + $pin_corner_margin + $request_pin_span}]]]]

foreach {edge patterns box} $port_regions {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || 1 ni [lmap pattern $patterns {string match $pattern $name}]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend registers {*}[drivers_of $net $port_register_levels]
        } else {
            lappend registers {*}[loads_of $net]
        }
    }
    set registers [lsort -unique $registers]
    set region [odb::dbRegion_create $block ${edge}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${edge}_ports]
    foreach inst $registers {
        $group addInst $inst
    }
    puts "port registers on the $edge edge: [llength $registers]"
}

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
timing_summary $report_dir/global_place_timing.txt

run_hook global_place_end
save_stage gplace
