source [file join [file dirname [info script]] ipf_func.sdc]

# SPARE ENTRY MARGIN
# The return prediction switch goes in by metal alone and puts up to two
# gates and a short detour in front of these registers, which no repair can
# then pay for, so the layout closes them 80 ps early (design review, MO-1).
# Sign-off times them against the period as every other register.
set_max_delay 930.6 -to [get_pins {u_registers.reg_rdata\[8\]*/D u_scanner.stage_return*/D}]
