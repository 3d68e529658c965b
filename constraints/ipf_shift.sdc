# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# MODE
# Shift mode holds the scan enable high, so only the chains from scan_in to
# scan_out are timed and the functional logic in front of each mux is not.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ipf_common.sdc]

# PORTS
# The tester gets a fifth of the shift period on every port.
port_budget 2000 [all_inputs -no_clocks] [all_outputs]
