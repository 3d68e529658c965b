source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

read_physical
read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]

# PLAN
# Entry registers and the nets that compute the change's inputs, found by
# function in the base's netlist.
set entries {}
set signals {}
set plan [open $::env(METAL_PLAN)]
gets $plan
while {[gets $plan line] >= 0} {
    lassign [split $line \t] kind name object polarity pin held
    if {$kind eq "entry"} {
        set inst [$block findInst $object]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "no entry pin $object/$pin"
        }
        dict set entries $name [list $inst $pin $polarity]
    } elseif {$kind eq "signal"} {
        set net [$block findNet $object]
        if {$net eq "NULL"} {
            error "no net $object"
        }
        # Nets whose wiring reaches a held layer are not taken.
        if {!$held} {
            dict lappend signals $name [list $net $polarity]
        }
    }
}
close $plan

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    return [center [$driver getInst]]
}

# SPARE POOL
# A spare is free while each of its inputs is on its cluster's tie net.
# Spares whose pins the router found shut in by wiring that stays are
# passed over.
set unreachable {}
if {[file exists $::env(METAL_UNREACHABLE)]} {
    set channel [open $::env(METAL_UNREACHABLE)]
    set unreachable [split [string trim [read $channel]] \n]
    close $channel
}
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    if {[$inst getName] in $unreachable} {
        puts "passed over: [$inst getName]"
        continue
    }
    # Free while each data input is on the cluster's tie net or on one of
    # its links (a constant that the gate before it drives).
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|low_\\d+|link_\\d+)\$" [$net getName]]} {
                set free 0
            }
        }
    }
    if {$free} {
        dict lappend clusters $cluster [list $kind $inst]
    }
}
puts "spare clusters: [dict size $clusters]"

proc cluster_place {cluster} {
    set xs {}
    set ys {}
    foreach entry [dict get $::clusters $cluster] {
        lassign [center [lindex $entry 1]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc free_count {cluster kind} {
    return [llength [lsearch -all -index 0 [dict get $::clusters $cluster] $kind]]
}

# The nearest cluster to a place that still has the given cells free.
proc nearest_cluster {place needs {skip {}}} {
    set best {}
    set best_distance {}
    dict for {cluster cells} $::clusters {
        if {$cluster in $skip} {
            continue
        }
        set enough 1
        foreach {kind count} $needs {
            if {[free_count $cluster $kind] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set d [distance [cluster_place $cluster] $place]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $cluster
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no spare cluster with $needs free"
    }
    return $best
}

set used {}
proc take {cluster kind} {
    set cells [dict get $::clusters $cluster]
    set at [lsearch -index 0 $cells $kind]
    if {$at < 0} {
        error "cluster $cluster has no free $kind"
    }
    set inst [lindex $cells $at 1]
    dict set ::clusters $cluster [lreplace $cells $at $at]
    lappend ::used $inst
    $inst setDoNotTouch 0
    return $inst
}

# CHANGED NETS
set changed {}
proc touch {net} {
    if {$net ni $::changed} {
        lappend ::changed $net
    }
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
    if {$old ne "NULL" && [regexp {^spare_(\d+)_link_\d+$} [$old getName] -> cluster]} {
        unlink $old $cluster
    }
}

# A link whose driver the change takes hands its load back to the tie net;
# a link whose load the change takes gets a tied input of a free spare of
# its cluster instead, so that no spare pin is left without its wiring.
proc cluster_ties {cluster} {
    set ties {}
    foreach net [$::block getNets] {
        if {[regexp "^spare_${cluster}_low(_\\d+)?\$" [$net getName]]} {
            lappend ties $net
        }
    }
    return $ties
}

proc unlink {link cluster} {
    set ties [cluster_ties $cluster]
    set driver [$link getFirstOutput]
    set loads [lmap iterm [$link getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$driver eq "NULL"} {
        foreach load $loads {
            # The tie net whose tie cell is nearest.
            set tie {}
            set best_distance {}
            foreach net $ties {
                set d [distance [center [[$net getFirstOutput] getInst]] [center [$load getInst]]]
                if {$best_distance eq "" || $d < $best_distance} {
                    set tie $net
                    set best_distance $d
                }
            }
            set inst [$load getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $tie setDoNotTouch 0
            $load disconnect
            $load connect $tie
            $inst setDoNotTouch $kept
            touch $tie
            puts "link [$link getName]: [[$load getInst] getName]/[[$load getMTerm] getName] tied again"
        }
        set ::changed [lsearch -all -inline -not -exact $::changed $link]
        odb::dbNet_destroy $link
        return
    }
    if {[llength $loads]} {
        return
    }
    set place [center [$driver getInst]]
    # Spares that feed the driver, through any number of links, would close a
    # loop.
    set upstream [list [$driver getInst]]
    set queue [list [$driver getInst]]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [[$iterm getNet] getFirstOutput]
            if {$source eq "NULL"} {
                continue
            }
            set source [$source getInst]
            # A free spare's output reaches only other spares, through links.
            if {$source ni $upstream && ![[$source getMaster] isSequential]
                && [string match spare_* [$source getName]]} {
                lappend upstream $source
                lappend queue $source
            }
        }
    }
    # The nearest tied input of a free spare of the cluster that does not
    # feed the driver; failing that, of the nearest other cluster, whose
    # spares cannot feed it.
    set best {}
    set others [lsort -integer -index 0 [lmap other [dict keys $::clusters] {
        list [distance [cluster_place $other] $place] $other}]]
    foreach other [concat [list $cluster] [lmap entry $others {lindex $entry 1}]] {
        if {![dict exists $::clusters $other]} {
            continue
        }
        set best_distance {}
        foreach entry [dict get $::clusters $other] {
            set candidate [lindex $entry 1]
            if {$candidate in $upstream} {
                continue
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [regexp {^spare_\d+_low(_\d+)?$} [[$iterm getNet] getName]]} {
                    set d [distance [center $candidate] $place]
                    if {$best_distance eq "" || $d < $best_distance} {
                        set best $iterm
                        set best_distance $d
                    }
                    break
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "link [$link getName]: no free spare input to take it"
    }
    set tie [$best getNet]
    set inst [$best getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    touch $tie
    $best disconnect
    $best connect $link
    $inst setDoNotTouch $kept
    puts "link [$link getName]: now into [[$best getInst] getName]/[[$best getMTerm] getName]"
}

proc gate {cluster kind name inputs} {
    set inst [take $cluster $kind]
    set net [odb::dbNet_create $::block metal_$name]
    foreach {pin source} $inputs {
        attach $inst $pin $source
    }
    attach $inst Y $net
    return $net
}

# The signal in the wanted polarity, from the candidate nearest to a place,
# through an inverter of the cluster where only its complement exists.
proc signal {name place cluster} {
    set candidates [dict get $::signals $name]
    set best {}
    foreach polarity {1 0} {
        set best_distance {}
        foreach candidate $candidates {
            lassign $candidate net candidate_polarity
            if {$candidate_polarity != $polarity} {
                continue
            }
            set d [distance [driver_place $net] $place]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no net computes $name"
    }
    puts "signal $name: [$best getName] ([expr {$polarity ? {true} : {inverted}}])"
    # A far driver is tapped through a spare buffer beside it, so that the
    # net's own loads see only one more pin.
    set source [driver_place $best]
    if {[distance $source [cluster_place $cluster]] > [um $::metal_tap_distance]} {
        set tap [nearest_cluster $source {buf 1} [list $cluster]]
        puts "signal $name: tapped in cluster $tap"
        set best [gate $tap buf ${name}_tap [list A $best]]
    }
    if {$polarity} {
        return $best
    }
    return [gate $cluster inv ${name}_true [list A $best]]
}

# REGISTER SIDE
# The switch's flop and its write select, and the read-back term, in the
# cluster nearest the read-back register.
# Each entry is a pin that forces the register's wanted value (the
# read-back register's D or a gate before it that drives nothing else).
lassign [dict get $entries read_back] read_back read_pin read_force
lassign [dict get $entries candidate] candidate candidate_pin candidate_force
set read_place [center $read_back]
set cluster_register [nearest_cluster $read_place {flop 1 ao22 1 inv 3 nand2 1 oai21 1 delay 1 buf 1}]
puts "register side: cluster $cluster_register, [ord::dbu_to_microns [distance [cluster_place $cluster_register] $read_place]] um from the read-back register"

set wdata_port [$block findBTerm $metal_write_data]
set port_buffer [[lindex [[$wdata_port getNet] getITerms] 0] getInst]
set write_data [[$port_buffer findITerm Y] getNet]
touch $write_data

set flop [take $cluster_register flop]
set predict_off_n [[$flop findITerm QN] getNet]
touch $predict_off_n
set predict_off [gate $cluster_register inv predict_off [list A $predict_off_n]]
# The port's data is read in the access cycle, which holds it, and reaches
# the flop through delay cells for hold at FF.
# The clusters of the delay cells are the register side's and the nearest
# others. The data passes the others first, in the order of their distance
# from the port's buffer, and the register side's last, so that the port's
# buffer drives the long wire and each delay cell only a short one.
set others {}
for {set k 1} {$k < $metal_write_delays} {incr k} {
    lappend others [nearest_cluster $read_place {delay 1} [concat [list $cluster_register] $others]]
}
set port_place [center $port_buffer]
set delay_clusters [lmap entry [lsort -integer -index 0 [lmap cluster $others {
    list [distance [cluster_place $cluster] $port_place] $cluster}]] {lindex $entry 1}]
lappend delay_clusters $cluster_register
set write_delayed $write_data
set k 0
foreach cluster $delay_clusters {
    set write_delayed [gate $cluster delay write_data_$k [list A $write_delayed]]
    incr k
}
puts "write data delay cells: clusters $delay_clusters"
set load [signal write_load $read_place $cluster_register]
set hold [signal write_hold $read_place $cluster_register]
set next [gate $cluster_register ao22 predict_off_next [list A1 $load A2 $write_delayed B1 $hold B2 $predict_off]]
attach $flop D $next

set live [signal read_live $read_place $cluster_register]
set zero [signal address_zero $read_place $cluster_register]
set select_n [gate $cluster_register nand2 read_select_n [list A $live B $zero]]
set old_read [[$read_back findITerm $read_pin] getNet]
if {$read_force} {
    set old_read_n [gate $cluster_register inv read_data_n [list A $old_read]]
    set new_read [gate $cluster_register oai21 read_data [list A1 $select_n A2 $predict_off_n B $old_read_n]]
} else {
    set read_held [gate $cluster_register oai21 read_data_n [list A1 $select_n A2 $predict_off_n B $old_read]]
    set new_read [gate $cluster_register inv read_data [list A $read_held]]
}
attach $read_back $read_pin $new_read

# SCANNER SIDE
set candidate_place [center $candidate]
set cluster_scanner [nearest_cluster $candidate_place {nand2 1 inv 1} [list $cluster_register]]
puts "scanner side: cluster $cluster_scanner, [ord::dbu_to_microns [distance [cluster_place $cluster_scanner] $candidate_place]] um from the candidate register"

# REPEATERS
# The inverted switch runs from the register block to the scanner through
# buffers no further apart than metal_repeater_span.
set start [cluster_place $cluster_register]
set end [cluster_place $cluster_scanner]
set span [distance $start $end]
set repeaters [expr {int(ceil(double($span) / [um $metal_repeater_span])) - 1}]
set far [gate $cluster_register buf predict_off_n_0 [list A $predict_off_n]]
set skip [list $cluster_register $cluster_scanner]
for {set k 1} {$k <= $repeaters} {incr k} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    set point [list [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}] \
        [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]]
    set cluster [nearest_cluster $point {buf 1} $skip]
    lappend skip $cluster
    set far [gate $cluster buf predict_off_n_$k [list A $far]]
    puts "repeater $k: cluster $cluster"
}
puts "register to scanner clusters: [ord::dbu_to_microns $span] um, $repeaters repeaters"

set old_candidate [[$candidate findITerm $candidate_pin] getNet]
if {$candidate_force} {
    set old_candidate_n [gate $cluster_scanner inv candidate_n [list A $old_candidate]]
    set new_candidate [gate $cluster_scanner nand2 candidate [list A $old_candidate_n B $far]]
} else {
    set candidate_n [gate $cluster_scanner nand2 candidate_n [list A $old_candidate B $far]]
    set new_candidate [gate $cluster_scanner inv candidate [list A $candidate_n]]
}
attach $candidate $candidate_pin $new_candidate

# WIRES
# Every net whose pins changed loses its wires and is routed again; all
# other nets keep theirs.
set nets_file [open $report_dir/metal_nets.txt w]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $nets_file [$net getName]
}
close $nets_file
set cells_file [open $report_dir/metal_cells.tsv w]
puts $cells_file "instance\tmaster\tcluster"
foreach inst $used {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    puts $cells_file "[$inst getName]\t[[$inst getMaster] getName]\t$cluster"
}
close $cells_file
puts "spare cells used: [llength $used], nets changed: [llength $changed]"

save_stage patch
