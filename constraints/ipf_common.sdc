# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 31 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so they take 10% in place of 5%.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which is the
# ideal clock edge before the tree is built and a reference register after it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {delay inputs outputs} {
    global outside
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
}
