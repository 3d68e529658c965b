source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "placement"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set options [list -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Scale bar} true}]

switch $view {
    placement {
        lappend options -display_option {{Heat Maps/Placement Density} true}
    }
    corner {
        # Placement density only: a global route here hung for half an hour
        # on this outline, and the router's own congestion stage gives the
        # figures. The inner corner is the lowest, westmost point of the notch.
        set block [ord::get_db_block]
        set corners [[$block getDieAreaPolygon] getPoints]
        set xs {}
        set ys {}
        for {set index 0} {$index < [$corners size]} {incr index} {
            lappend xs [[$corners get $index] getX]
            lappend ys [[$corners get $index] getY]
        }
        set corner_x [ord::dbu_to_microns [lindex [lsort -integer -unique $xs] 1]]
        set corner_y [ord::dbu_to_microns [lindex [lsort -integer -unique $ys] 1]]
        set reach 70.0
        lappend options -area [list [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] \
            [expr {$corner_x + $reach}] [expr {$corner_y + $reach / 2}]]

        # A library sets the command units that -area needs.
        read_liberty [lindex $slow_libs 0]
        lappend options -display_option {{Heat Maps/Placement Density} true}
    }
    default {
        error "unknown view $view"
    }
}

save_image {*}$options $::env(PICTURE_OUT)
