# ARGUMENTS
# out=DIR waves=N threads=N [inc=DIR ..] [func_sdc=FILE] [sdc=FILE ..] then the RTL files
# func_sdc names the level's functional constraints (the 960 MHz ones by
# default); sdc adds files read after it.
set out build/synth
set waves 32
set threads 4
set includes {}
set extra_sdc {}
set func_sdc constraints/ipf_func.sdc
set files {}
foreach word $argv {
    switch -glob -- $word {
        out=*     { set out [string range $word 4 end] }
        waves=*   { set waves [string range $word 6 end] }
        threads=* { set threads [string range $word 8 end] }
        inc=*     { lappend includes [string range $word 4 end] }
        func_sdc=* { set func_sdc [string range $word 9 end] }
        sdc=*     { lappend extra_sdc [string range $word 4 end] }
        default   { lappend files $word }
    }
}
if {![llength $files]} {
    error "no RTL files given"
}
file mkdir $out/reports
set_thread_count $threads

# LIBRARIES
# Slow corner only. LVT comes first and sets the units (ps, fF). SLVT adds the
# combinational cells only, so every flop and clock gate stays LVT. The macros
# come last because their views are in ns and pF.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach name {
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
    fakeram7_64x256.lib
    fakeregfile_128x64.lib
    fakeram_256x64.lib
} {
    lappend libraries $lib_dir/$name
}
read_liberty {*}$libraries

# The equivalence job reads the same libraries.
set list [open $out/libraries.txt w]
puts $list [join $libraries \n]
close $list

read_lef \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# CELLS
# Layout swaps each flop for its scan twin, so only DFFHQN flops may be used:
# DFFHQx4 and the set/reset flop have no scan twin. Latches, scan flops and
# further clock gates are barred too, and so are the sizes that layout bars.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
    DHLx* DLLx* SDF* ICGx*
}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# VT MIX
# SLVT is priced as 4% more area than its LVT twin, the default. Dearer prices
# cost cells and slack and only moved a share that already stood near 2%, so
# the room under the 25% limit is left to timing repair in layout.
set_layout_estimate -figures {leak_price 0.04}

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity, and none is merged or dropped as
# constant, so that equivalence and the register-level checks pair them.
# Clock gates come from the RTL alone.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_clock_gating -off

# DESIGN
set read_options [list -top ipf -parameter NUM_WAVES=$waves]
foreach dir $includes {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $func_sdc
foreach file $extra_sdc {
    read_sdc $file
}

# The RTL places every clock gate, so none may be removed or resized.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *.u_cell]
if {![llength $gates]} {
    error "no clock gate found in the RTL"
}
set_dont_touch $gates

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/ipf.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -digits 1 > $out/reports/setup.txt
report_checks -path_count 400 -format end -digits 1 > $out/reports/setup_ends.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
