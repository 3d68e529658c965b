# METAL-ONLY CHANGE (level ipf_compact_metal)
# Read after the derivative's settings by the stages that lay the return
# prediction switch onto the base's spare cells.

# CHANGE
set metal_write_data reg_wdata[8]   ;# the port that the switch's flop takes
set metal_repeater_span 100.0       ;# um, furthest apart of two drivers on a change net
set metal_tap_distance 15.0         ;# um, from a joined net's driver beyond which it is tapped
set metal_write_delays 2            ;# delay cells between the write data port buffer and the flop

# ROUTING
# Only the changed nets are routed, on M2 to M6; M1 and M7 upward stay as
# the base has them.
set metal_min_layer M2
set metal_max_layer M6
set metal_route_rounds 2           ;# passes of the router while markers remain
