# MODES AND CORNERS
# Setup at SS and hold at SS and FF, in both modes, in one session. The
# functional mode also has TT, for the clock slew limit. Shift mode needs no
# setup repair at 10 ns, but its scan paths need hold repair, which the
# functional mode does not time.
# A level may lay out against tighter functional constraints than it is
# signed off with (flow_func_sdc); its views take the sign-off ones.
if {![info exists flow_func_sdc]} {
    set flow_func_sdc $func_sdc
}
set backend_scenes [list \
    func  $flow_func_sdc {ss tt ff} \
    shift $shift_sdc {ss ff}]

# PORT BUFFERS
set scan_enable_port_buffer BUFx12f_ASAP7_75t_L

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30.0             ;# ps, at SS, the tree's own and the routing reserve
set clock_max_slew 50.0             ;# ps at SS, so that TT stays under 60 at the clock pins
set clock_slew_limit_tt 60.0        ;# ps, the specification's limit at the clock pins
set clock_sink_cluster 20
set clock_buffer_distance 60.0      ;# um, longest wire between two tree cells
set clock_ndr CLOCK_2S
set clock_ndr_layers M5:M7

set clock_gate_delays {}            ;# gate and delay stages in front of its clock pin
set clock_gate_delay_cell BUFx2_ASAP7_75t_L

set macro_clock_delay BUFx4_ASAP7_75t_L      ;# root and delay stages of the macro branch
set macro_delay_stages_max 12

# REPAIR AFTER THE TREE
# The kit bars its fractional sizes, the delay cells among them. Hold repair
# after the tree may use these, which brought its cells at the tree from
# 7,351 to 5,050, most of them on the scan paths.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_hold_margin 5.0             ;# ps, for the extraction to come
set cts_max_utilization 70

# GLOBAL ROUTE
# No capacity is held back: with 5 to 10% held back on M2 and M3 the mouths
# of the channels between the bank groups overflowed.
set route_hold_margin 5.0           ;# ps
set layer_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
set route_congestion_iterations 150
set inner_corner_closure 0.0        ;# um of the floor's cut gcell row closed west of the inner corner
set inner_corner_row 0.6            ;# um either side of the notch floor

# FILL AND DECAP
# Each flavour has its own, since a gap takes the implant of its neighbours.
set decap_cells {}
set filler_cells {}
foreach flavour {L SL} {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# DETAILED ROUTE
set notch_pin_setback 0.1           ;# um that the notch pins stop short of the edge while routing
# A route that does not close stops at these limits with its markers left,
# so that the stage ends and reports them.
set route_seed 1
set route_time_limit 2400           ;# s, each detailed route of the route stage

# ECO FIX
# An ECO round pads only the ends that miss hold, with no margin, so that
# it touches as few nets as it can: one that padded every end within 2 ps
# added 2,768 cells, rerouted 4,626 nets and left 1,714 markers.
set eco_hold_margin 0.0             ;# ps
set eco_rounds 1
set eco_route_time_limit 1200       ;# s, each detailed route of an ECO round

# CLOCKS CHECK
# Registers on port paths must clock within 5% of the period or 30 ps of
# the mean arrival, whichever is wider, at every corner.
set port_skew_share 0.05            ;# of the period of the scene's clock
set port_skew_floor 30.0            ;# ps

# The level's own values come last here too.
read_level_settings
