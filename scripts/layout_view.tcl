source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting PICTURE_MODE routed]
set width [setting PICTURE_WIDTH 1600]
set mark [setting PICTURE_MARK ""]
if {$mode ni {placed routed closeup}} {
    error "PICTURE_MODE $mode: expected placed, routed or closeup"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS AND MARKED CELLS
set macros {}
set marked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
    if {$mark ne "" && [string match $mark [$inst getName]]} {
        lappend marked $inst
    }
}
if {$mark ne "" && [llength $marked] == 0} {
    error "PICTURE_MARK $mark matches no instance"
}
puts "layout_view: $mode, [llength $macros] macros, [llength $marked] marked"

# DIE OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}

# CLOSEUP NETS AND AREA
set nets {}
set area {}
if {$mode eq "closeup"} {
    set file [open $::env(PICTURE_NETS)]
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        # Tried as given, unescaped and escaped, as a DEF escapes the brackets
        # of a bus bit and the database keeps some names either way.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "PICTURE_NETS: no net $name in $::env(PICTURE_DEF)"
        }
        lappend nets $net
    }
    close $file
    if {[llength $nets] == 0} {
        error "PICTURE_NETS $::env(PICTURE_NETS) lists no net"
    }

    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach net $nets {
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }

    # A margin of 5 um or 15% of the longer side, and no flatter than 2:1,
    # so that short nets keep their neighbourhood in view.
    set span_x [expr {($x1 - $x0) / $dbu}]
    set span_y [expr {($y1 - $y0) / $dbu}]
    set margin [expr {max(5.0, 0.15 * max($span_x, $span_y))}]
    set half_x [expr {$span_x / 2 + $margin}]
    set half_y [expr {$span_y / 2 + $margin}]
    set half_x [expr {max($half_x, $half_y / 2)}]
    set half_y [expr {max($half_y, $half_x / 2)}]
    set center_x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set center_y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set area [list [expr {$center_x - $half_x}] [expr {$center_y - $half_y}] \
        [expr {$center_x + $half_x}] [expr {$center_y + $half_y}]]
    puts "layout_view: [llength $nets] nets, area $area"

    # A library sets the command units that -area needs.
    read_liberty [lindex $slow_libs 0]
}

# DRAWING
# Highlights, selections, rulers and labels exist only while the viewer
# runs, so the whole view is drawn inside it. The viewer only warns when it
# cannot write the image, so the file is removed first and checked after.
file delete $::env(PICTURE_OUT)
gui::show {
    foreach control {Nets/Power Nets/Ground Instances/Physical/* Blockages/Routing \
                     Misc/Regions Misc/Instances/Names} {
        gui::set_display_controls $control visible false
    }

    # Dimmed layers, so that outlines and highlights stand out
    set layer_colors {
        M1 #8080a0 M2 #4060c0 M3 #c04060 M4 #40a060 M5 #a0a040
        M6 #40a0a0 M7 #a060c0 M8 #c08040 M9 #808080 Pad #808080
    }
    set alpha [dict get {placed 60 routed 70 closeup 40} $mode]
    foreach {layer color} $layer_colors {
        gui::set_display_controls Layers/$layer color $color$alpha
    }
    gui::set_display_controls Layers/V* color #60606060
    gui::set_display_controls Blockages/Placement color #60606080
    if {$mode eq "placed"} {
        gui::set_display_controls {Shape Types/Routing/*} visible false
    }
    if {$mode eq "closeup"} {
        gui::set_display_controls Misc/Instances/Pins visible false
        gui::set_display_controls Misc/Instances/Blockages visible false
    }

    # Macros outlined and named
    foreach inst $macros {
        gui::selection_add_inst [$inst getName]
        set box [$inst getBBox]
        set label [regsub {^u_} [lindex [split [$inst getName] .] end-1] ""]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white $label
    }

    # Die outline with the notch
    gui::set_display_controls Rulers color #ffffff
    foreach {x y} [lrange $outline 0 end-2] {x_next y_next} [lrange $outline 2 end] {
        gui::add_ruler $x $y $x_next $y_next "" "" 0
    }

    # Block pins, marked cells and closeup nets
    # Supply pins are left out, as their shapes cover the whole grid.
    foreach type {SIGNAL CLOCK} {
        set count [select -type BTerm -filter "Signal type=$type" -highlight 0]  ;# green
        puts "layout_view: $count pins of type $type"
    }
    foreach inst $marked {
        gui::highlight_inst [$inst getName] 3  ;# magenta
    }
    foreach net $nets {
        gui::highlight_net [$net getName] 1  ;# yellow
    }

    set options [list -width $width]
    if {$area ne ""} {
        lappend options -area $area
    }
    save_image {*}$options $::env(PICTURE_OUT)
} false
if {![file exists $::env(PICTURE_OUT)]} {
    error "no image written to $::env(PICTURE_OUT)"
}
