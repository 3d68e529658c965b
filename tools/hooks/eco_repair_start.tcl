# laypnr prices area against period in its repairs (RSZ-9933). At its
# default of 1.2% of area for 1% of period, the late change's parity ends
# were set apart (RSZ-9934) and their cells left at the smallest size.
set_opt_config -area_per_period $::eco_area_per_period
