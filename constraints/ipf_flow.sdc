source [file join [file dirname [info script]] ipf_func.sdc]

# SCAN ENABLE
# Layout leaves the scan enable free, so the shift paths from each flop to the
# next scan input get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
