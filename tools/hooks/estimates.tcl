# Wire estimates from the kit's extraction rules, so that repairs before
# detailed routing foretell extraction. Without them laypnr estimates from
# set_wire_rc and set_layer_rc alone (EST-0322), and the register clock
# arrivals of a routed trial read 313 ps estimated against 334 extracted.
set_extraction_rules_file -flow $::platform/rcx_patterns.rules
