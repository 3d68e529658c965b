# LATE CHANGE ON THE ROUTED DATABASE
# New cells go into the ring that the floorplan keeps free around the stack
# macro (stack_keepout), which is found by its master.
set stack_macro_master fakeram_256x64
set eco_ring_reach 30.0         ;# um, a new cell whose pins centre this near the stack macro goes to its ring

# Hold is repaired on estimates with a margin, since the extracted block
# read -0.1 ps at a new register after a repair without one.
set eco_layout_hold_margin 5.0  ;# ps
set eco_layout_setup_margin 40.0 ;# ps
set eco_layout_slew_margin 20    ;# percent of the slew and load limits
set eco_routed_rounds 2          ;# repair rounds on the extracted routed change
set eco_leaf_new_sinks 8         ;# new registers a clock leaf takes before it gets a twin
set eco_leaf_size 20             ;# sinks of a twin leaf at most, as the tree's clusters
# E18 rerouted a scan_en net to 429 um, 23 ps over the slew limit at SS, so
# the limit lies near 400 um; a sixth of growth by the router leaves 350.
set scan_enable_max_wire 350.0  ;# um of routed scan_en wire a driver keeps
set eco_area_per_period 20.0   ;# percent of area that 1% of the period is worth in the repair
