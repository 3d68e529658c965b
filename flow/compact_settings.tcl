# COMPACT DERIVATIVE (level ipf_compact)
# Read after the block's settings when the flow lays out the derivative
# (FLOW_LEVEL_SETTINGS). Only what differs from the block is here.

# FLOORPLAN
# The bank field stands flush with the notch wall, so the wall is the
# field's east edge and the width is the field's over 60%, snapped up to
# the site. The height is the least multiple of 2.16 um that leaves a 15 um
# row gap and a south strip for the read buses below the field.
set die_width 296.676
set die_height 241.92
set notch_wall_x 178.0
set target_utilization 0.583
set channel_blockages 1
# The late change is in the netlist, so the stack macro needs no free ring.
set stack_keepout 0.0

# PINS
# The west pins stay below the field, whose bottom is at 39.5 um. The
# request pins face the row gap's mouth, 12.1 to 27.1 um above the notch
# floor, since bank 3's east column fills the wall below it.
set west_pin_top 35.5
set request_pin_offset 12.6
set request_pin_span 14.0

# GLOBAL PLACEMENT
# Every net from the resolver to the field crosses the macro column at the
# notch wall on M6, and with the fill registers in a 10 um band under the
# floor the router stacked the 512 fill data nets into the top rows of that
# crossing, full from 75 um up and one edge over (trial C3). A deeper band
# spreads the registers, and the crossing with them, down the wall.
set south_strip_height 37.5
set floor_port_band 30.0

# POWER GRID
# The notch floor cuts the pads of its row to 4 um, and the M9 straps stop
# at the last M8 strap of their net. With the block's M8 offset the VSS
# straps end 0.2 um inside the pad at (275, 125), which then feeds nothing,
# and the upper tag pair's nearest VSS pad is 32 um away. The VDD and VSS
# M8 straps trade places, so that this pad feeds VSS and the one at
# (225, 125) loses its VDD feed instead (estimate C1: VSS drop at the tag
# macros 19.2 to 15.8 mV, VDD 10.7 to 10.6 mV).
set m8_offset 3.600

# GLOBAL ROUTE
set inner_corner_closure 2.0

# SPARE CELLS
# The return prediction switch goes in by metal alone, so its entry
# registers each get a cluster beside them, and the write data bit that it
# reads gets its port buffer now (design review, MO-1 and MO-2).
set spare_clusters 1
set spare_anchors {u_registers.reg_rdata[8] u_scanner.stage_return}
set spare_port_inputs {reg_wdata[8]}
set spare_tie_count 3           ;# tie cells a cluster, whose nets its tied inputs take in turn
set flow_func_sdc constraints/ipf_compact_flow.sdc
