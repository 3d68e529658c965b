# DESIGN AND KIT
set design ipf
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64}

# CONSTRAINTS
# The level's functional, shift and shared constraint files. Placement reads
# the file that PNR_SDC names, the later stages these.
set func_sdc constraints/ipf_func.sdc
set shift_sdc constraints/ipf_shift.sdc
set common_sdc constraints/ipf_common.sdc

# Slow corner only at placement. LVT first, so that it sets the units.
set slow_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
foreach master $macro_masters {
    lappend slow_libs $lib_dir/$master.lib
}

# The macros have a typical view only, so they are derated by 10% at every corner.
set macro_derate 1.10
set ocv_derate 0.05

# Repair may size and buffer, but adds no flop, latch or clock gate, and keeps
# the sizes that the kit bars for routability.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DFFHQN* DFFLQN* SDFL* DHLx* DLLx* ICGx*
}

# FLOORPLAN
# The outline is fixed at RTL freeze from the measured cell area. The script
# rounds the height up to 2.16 um, the common multiple of the row height and
# the M4 pitch, so that macros flush with the top edge have their pins on track.
set die_width 322.0
set die_height 247.0
set notch_width_share 0.4
set notch_height_share 0.5
set notch_wall_x ""                ;# um, or empty for the width share snapped to the site
set target_utilization 0.52

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_y_grid 0.048

set macro_spacing 15.0          ;# channels between macro groups and to edges
# The two columns of a group face each other with their pins, every M4 track
# of a pin span holding a pin on each side, so the channel between them is
# wide. The groups stand back to back, macro edges without pins abutting.
set pin_channel 22.5            ;# between the facing columns of a bank group
set group_column_gap 0.0        ;# between the two group columns
set channel_blockages 0          ;# soft blockages over the pin channels at global placement
set tag_channel 15.0            ;# between the facing tag macros of a pair
set tag_pin_strip 0.3            ;# um of M5 closed over a tag macro's pin edge
set line_corner_strip 0.3        ;# um of M5 closed above an upper line macro's lower pin corner
# The first read pin of a line macro lies 48 nm above its lower edge. On
# a macro below it, the router's wire into that pin meets the kit's 72 nm
# spacing to wide metal, and so do the two macros' M4 obstructions, so the
# two depth halves of a column stand two M4 pitches apart.
set macro_stack_gap 0.096
set stack_offset_x 20.0         ;# stack macro's west edge from the notch wall
set stack_keepout 5.0           ;# ring around the stack macro kept free for the ECO

# Rows stop this far short of a macro. The pin channels are 15 um, and rows
# shorter than 14 um get no tap, so the halo stays under half a micron.
set macro_halo_x 0.432
set macro_halo_y 0.540

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Hierarchical names of the macros. Each pattern takes the bank and, for line
# macros, the bit half and the depth half, from the instance name.
set line_macro_pattern {u_line_b(\d)_h(\d)_d(\d)\.}
set tag_macro_pattern {u_tag_b(\d)\.}

# Bank groups in the west arm. Bank b sits in group row (b / 2) from the top
# and group column (b % 2) from the west edge.
set bank_group_row {0 0 1 1}
set bank_group_column {0 1 0 1}

# PINS
# Horizontal edges take their pins on M5, vertical edges on M4. Pins keep
# clear of the corners by the margin below.
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_corner_margin 3.0
set west_pin_top 42.0           ;# west pins stay below the bank field
set request_pin_offset 3.0      ;# um from the notch floor to the request pins' span
set request_pin_span 40.0       ;# request pins bunch at the inner corner, by the ORT
set line_pin_span {10.0 180.0}  ;# um along the south edge, under the bank field
set notch_setback 1.0            ;# um from a notch edge to its obstruction on the edge's pin layer

# POWER GRID
set rail_width 0.018
set rail_pitch 0.540
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m5_strap_offset 0.300
set m8_width 1.600              ;# under 1.805 um, where the LEF asks two cuts from below
set m8_spacing 1.024            ;# 1 um for wide wires, rounded to the M6 track pitch
set m8_pitch 5.248
set m8_offset 0.976             ;# strap centres on M6 tracks
set m9_width 0.480              ;# under 0.5 um, so 40 nm apart
set m9_spacing 0.040
set m9_pitch 1.040
set m9_offset 1.000
set macro_grid_halo 0.4         ;# inside the row halo, which pdngen requires

# Dense M5 over the tag and stack macros
set tag_strap_width 0.120
set tag_strap_spacing 0.072
set tag_strap_pitch 1.080
set tag_strap_offset 0.300
set stack_strap_pitch 2.160
set tag_stack_rows 3
set tag_pin_clearance 2.0        ;# um of M5 left free beside the tag macros' pin edge
set tag_strap_count 6           ;# strap pairs over a tag macro, 8.36 um wide

# pdngen's default via arrays break the kit's spacing rules above M5.
set stack_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Bumps of the chip grid over the block, VDD and VSS alternating
set bump_pitch 50.0
set bump_pad 16.0

# ROUTING LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M5             ;# the clock runs on M5 to M7
set max_clock_layer M7

# SCAN
set scan_chain_count 16
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_flop_pattern SDFH*_ASAP7_75t_*
set scan_tail_buffer BUFx2_ASAP7_75t_L
set scan_tail_inverter INVx2_ASAP7_75t_L
set scan_band_height 20.0       ;# serpentine band height for stitching
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_span 40.0       ;# widest leaf cluster of the scan_en tree
set scan_enable_reach 100.0     ;# um, furthest load of a scan_en driver

# GLOBAL PLACEMENT
set port_band 10.0              ;# depth of the band that holds each edge's port registers
set floor_port_band $port_band  ;# the notch floor's band
set port_buffer BUFx4_ASAP7_75t_L
set south_strip_height 44.0     ;# um, the line output queue's region below the bank field
set bank_data_bus u_read_crossbar.bank_data  ;# each bank's selected read data
set bank_data_width 512
set write_buffer BUFx4_ASAP7_75t_L  ;# drives one fill data bit down and up a channel
set select_setback 3.0          ;# um from a macro's pin edge to the select gates of its read data
set port_register_levels 1      ;# gates between an output port and its register
set place_density 0.65
set place_seed 1

# SPARE CELLS
# A 2:1 select is an AO22 with an inverter, since the kit has no multiplexer.
set spare_clusters 0            ;# clusters after global placement
set spare_square 25.0           ;# um, side of the square that each cluster serves
set spare_min_room 20           ;# um2 of free rows that a square needs for a cluster
set spare_anchors {}            ;# registers that get their square's cluster beside them
set spare_port_inputs {}        ;# unread inputs that get a port buffer all the same
set spare_return_distance 5.0   ;# um that legalization may move a spare before it goes back
set spare_clock_port clk
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_cluster_cells {
    flop  SDFHx1_ASAP7_75t_L  2
    ao22  AO22x1_ASAP7_75t_L  2
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2  NOR2x1_ASAP7_75t_L  3
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    inv   INVx2_ASAP7_75t_L   3
    buf   BUFx4_ASAP7_75t_L   1
    delay HB1xp67_ASAP7_75t_L 1
}

# CONGESTION REVIEW
set corner_reach 40.0           ;# half side of the box judged at the inner corner

# REPAIR AT PLACEMENT
set repair_max_fanout 24
set setup_margin 0
set max_utilization 70

# LEVEL SETTINGS
# A level that the same flow lays out with other values (the speed grade)
# names a file of its own in FLOW_LEVEL_SETTINGS, read after these.
proc read_level_settings {} {
    if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(FLOW_LEVEL_SETTINGS)]
    }
}
read_level_settings
