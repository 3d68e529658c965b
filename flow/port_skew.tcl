# PORT REGISTERS
# Every register on a timed port path, scan_out drivers among them, by its
# clock arrival midway between early and late, against the mean over all
# registers of the clock, in every scene. The limit is the wider of
# port_skew_share of the period and port_skew_floor, as the sign-off
# command's clocks check takes it for ASAP7. On the released levels the
# figures ran up to 2 ps above the command's, which extracts the layout
# again with the kit's via resistances. A scene without a figure stops the
# stage.

# The scene's time units in a picosecond, and seconds in a time unit.
proc port_skew_units {} {
    set scale [sta::unit_scale time]
    return [list [expr {1e-12 / $scale}] $scale]
}

# {pin latency}: the clock latency of each register of the clock that the
# tree reaches, midway between early and late, in time units. Registers
# that the clock reaches on its falling edge count from that edge.
proc port_skew_sinks {clock scene} {
    set name [get_full_name $clock]
    lassign [port_skew_units] per_ps scale
    lassign [$clock waveform] rise fall
    set edge_time [dict create ^ [expr {$rise / $scale}] v [expr {$fall / $scale}]]
    set sinks [dict create]
    set skipped [dict create macro 0 clock_cell 0 no_arrival 0]
    foreach {mark pins} [list ^ [all_registers -rise_clock $clock -clock_pins] \
        v [all_registers -fall_clock $clock -clock_pins]] {
        foreach pin $pins {
            if {[dict exists $sinks $pin]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} {
                dict incr skipped macro
                continue
            }
            set drives_clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                dict incr skipped clock_cell
                continue
            }
            sta::with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
            set latency ""
            foreach {- clock_name clock_mark rise_early rise_late fall_early fall_late} [regexp -all -inline \
                {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
                if {$clock_name ne $name || $clock_mark ne $mark} {
                    continue
                }
                # The pin's own edge is the one that the clock's edge reaches it
                # with: rising unless the tree inverts it.
                foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
                    if {[string is double -strict $early] && [string is double -strict $late]} {
                        set latency [expr {($early + $late) / 2.0 - [dict get $edge_time $mark]}]
                        break
                    }
                }
            }
            if {$latency eq ""} {
                dict incr skipped no_arrival
                continue
            }
            dict set sinks $pin $latency
        }
    }
    return [list $sinks $skipped]
}

# {pin {role 1 ...}}: the clock pins at the ends of the scene's timed port
# paths, with roles input, output and scan_out.
proc port_skew_registers {scene} {
    set registers [dict create]
    set inputs [all_inputs -no_clocks]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -scenes $scene \
            -group_path_count 100000000 -endpoint_path_count 1] {
            if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
                set pin [get_property $end endpoint_clock_pin]
                if {$pin ne "" && $pin ne "NULL"} {
                    dict set registers $pin input 1
                }
            }
        }
    }
    set outputs {}
    set scan_outputs {}
    set untimed_scan {}
    set timed {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -scenes $scene \
        -group_path_count 100000000 -endpoint_path_count 1] {
        set port [$end pin]
        if {[$end is_output_delay] && ![sta::is_clock $port]} {
            lappend outputs $port
            dict set timed [get_full_name $port] 1
            if {[string match scan_out* [get_full_name $port]]} {
                lappend scan_outputs $port
            }
        }
    }
    foreach port [all_outputs] {
        set port_name [get_full_name $port]
        if {[string match scan_out* $port_name] && ![dict exists $timed $port_name]} {
            lappend untimed_scan $port_name
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            if {![$pin is_top_level_port]} {
                dict set registers $pin output 1
            }
        }
    }
    if {[llength $scan_outputs]} {
        foreach pin [get_fanin -to $scan_outputs -flat -startpoints_only] {
            if {[dict exists $registers $pin]} {
                dict set registers $pin scan_out 1
            }
        }
    }
    return [list $registers $untimed_scan]
}

# Writes reports/<stage>_port_registers.txt for every scene, and returns one
# entry for each scene and clock: scene, clock, figure, limit, registers
# over the limit, the farthest register, its arrival and the mean, in ps.
proc port_register_report {stage} {
    set file $::report_dir/${stage}_port_registers.txt
    set channel [open $file w]
    set results {}
    set kept_scene [sta::cmd_scene]
    try {
        lassign [port_skew_units] per_ps scale
        puts $channel [format "limit: the wider of %.0f%% of the period and %.0f ps, at every scene" \
            [expr {100 * $::port_skew_share}] $::port_skew_floor]
        foreach scene [sta::scenes] {
            set scene_name [$scene name]
            sta::set_cmd_scene $scene
            lassign [port_skew_registers $scene_name] registers untimed_scan
            set figures 0
            foreach clock [all_clocks] {
                if {[get_property $clock is_virtual]} {
                    continue
                }
                set name [get_full_name $clock]
                if {![get_property $clock is_propagated]} {
                    error "$scene_name: clock $name is ideal, so no port register skew can be had"
                }
                lassign [port_skew_sinks $clock $scene_name] sinks skipped
                if {![dict size $sinks]} {
                    continue
                }
                set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
                set period [get_property $clock period]
                set limit [expr {max($::port_skew_share * $period, $::port_skew_floor * $per_ps)}]
                set offsets {}
                set left_out 0
                set roles [dict create input 0 output 0 scan_out 0]
                dict for {pin kinds} $registers {
                    if {![dict exists $sinks $pin]} {
                        incr left_out
                        continue
                    }
                    foreach kind [dict keys $kinds] {
                        dict incr roles $kind
                    }
                    set latency [dict get $sinks $pin]
                    lappend offsets [list [expr {abs($latency - $mean)}] [expr {$latency - $mean}] \
                        [get_full_name $pin] $latency [join [dict keys $kinds] +]]
                }
                if {![llength $offsets]} {
                    continue
                }
                set offsets [lsort -real -decreasing -index 0 [lsort -index 2 $offsets]]
                set over 0
                foreach entry $offsets {
                    if {[lindex $entry 0] > $limit} {
                        incr over
                    }
                }
                lassign [lindex $offsets 0] largest - pin latency
                set to_ps [expr {1.0 / $per_ps}]
                set result [dict create scene $scene_name clock $name \
                    figure [expr {$largest * $to_ps}] limit [expr {$limit * $to_ps}] over $over \
                    count [llength $offsets] register $pin arrival [expr {$latency * $to_ps}] \
                    mean [expr {$mean * $to_ps}] period [expr {$period * $to_ps}]]
                lappend results $result
                incr figures
                puts $channel ""
                puts $channel [format "%s %s: %d port registers (%d capture inputs, %d launch outputs, %d of them drive scan_out), %d clock gates or macros on port paths left out" \
                    $scene_name $name [llength $offsets] [dict get $roles input] [dict get $roles output] \
                    [dict get $roles scan_out] $left_out]
                puts $channel [format "  mean over %d register clock pins (%d macros, %d clock gates or dividers, %d without an arrival left out)" \
                    [dict size $sinks] [dict get $skipped macro] [dict get $skipped clock_cell] [dict get $skipped no_arrival]]
                foreach port $untimed_scan {
                    puts $channel "  $port has no output delay in $scene_name: its register is not counted"
                }
                puts $channel [format "port_skew %s %s %.2f ps (at most %.2f; period %.1f), %s at %.2f, mean %.2f; %d of %d port registers over: %s" \
                    $scene_name $name [dict get $result figure] [dict get $result limit] \
                    [dict get $result period] $pin [dict get $result arrival] \
                    [dict get $result mean] $over [llength $offsets] [expr {$over ? "OVER" : "pass"}]]
                foreach entry [lrange $offsets 0 4] {
                    lassign $entry - offset register latency role
                    puts $channel [format "  %+8.2f ps  %8.2f  %-22s %s" [expr {$offset * $to_ps}] \
                        [expr {$latency * $to_ps}] $role $register]
                }
            }
            if {!$figures} {
                error "$scene_name: no port register with a clock arrival, so no port register skew can be had"
            }
        }
    } on error {message options} {
        puts $channel "ERROR $message"
        close $channel
        sta::set_cmd_scene $kept_scene
        return -options $options "port_register_report: $message"
    }
    close $channel
    sta::set_cmd_scene $kept_scene
    return $results
}
