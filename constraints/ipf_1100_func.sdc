# SPEED GRADE, FUNCTIONAL MODE
# The released ECO version at 1.1 GHz (level ipf_1100). The shift mode, the
# drive, load, uncertainty and derates are those of the 960 MHz block; the
# clock and the port budgets are the grade's (architecture plan, Speed
# grade). 909 ps, since the exact 909.09 would break the 909 ps limit.

# CLOCK
create_clock -name core_clk -period 909 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# MODE
# Functional mode keeps the scan enable low, so the scan muxes, the forced-open
# clock gates and the SRAM enable blocking are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ipf_common.sdc]

# FILL AND REQUEST, cache adjacent at the notch: its 420 ps keeps its share
# of the period, 367 ps.
port_budget 367 [get_ports {fill_valid fill_id fill_data}] [get_ports fill_ready]
port_budget 367 [get_ports req_ready] [get_ports {req_valid req_id req_addr}]

# REDIRECT AND LINE, sequencer and instruction buffer across the engine:
# the cache's share and the 150 ps of top-level wire, which does not scale.
port_budget 517 [get_ports {redir_valid redir_wave redir_pc}] [get_ports redir_ready]
port_budget 517 [get_ports line_ready] [get_ports {line_valid line_wave line_epoch line_addr line_data}]

# REGISTER PORT: the cache's share and 100 ps of wire.
port_budget 467 [get_ports {reg_req reg_write reg_addr reg_wdata}] [get_ports {reg_ack reg_rdata}]

# RESET AND SCAN, on the west edge beside the register port
port_budget 467 [get_ports {rst_n scan_en scan_in}] [get_ports scan_out]
