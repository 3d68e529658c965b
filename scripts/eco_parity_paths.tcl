# Setup of the stack parity ends on the synthesized netlist of the late
# change, with ideal wires and the clock arrivals of trial E9: the scanner's
# registers at 272 ps and the stack macro at 374 ps.
set synth_dir $env(ECO_SYNTH_DIR)
set library_list [open $synth_dir/libraries.txt]
foreach library [split [string trim [read $library_list]] \n] {
    read_liberty $library
}
close $library_list
read_verilog $synth_dir/ipf.v
link_design ipf
source constraints/ipf_func.sdc

# CLOCK ARRIVALS
set_clock_latency 272 [get_clocks core_clk]
set_clock_latency 374 [get_pins u_scanner.u_return_stack.u_stack_ram.u_macro/clk]

# PARITY ENDS
foreach pattern {
    u_scanner.taken_valid u_scanner.stack_parity_error u_scanner.parity_fail_staged
    u_scanner.refill_pop u_scanner.taken_parity_fail
    u_scanner.u_return_stack.gen_wave*.top_fail
    u_scanner.u_return_stack.refill_nibble_parity*
    u_scanner.u_return_stack.check_pending
    u_resolver.held_taken_valid u_resolver.lane_valid* u_resolver.choose_valid*
    u_registers.stack_parity_count*
} {
    set ends [get_pins -quiet $pattern*/D]
    if {[llength $ends]} {
        report_checks -to $ends -format end -digits 1
    } else {
        puts "no register matches $pattern"
    }
}

# WORST PATH FROM THE STACK MACRO
report_checks -from [get_pins u_scanner.u_return_stack.u_stack_ram.u_macro/clk] -digits 1 -fields {slew cap}
