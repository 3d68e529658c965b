source [file join [file dirname [info script]] .. .. constraints ipf_func.sdc]

# A budget on a port that the design does not have.
set_input_delay 420 -clock core_clk [get_ports fill_parity]
