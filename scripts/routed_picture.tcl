source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires over the cells, supplies and fill left out.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_OUT)
