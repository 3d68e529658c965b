# PARITY COUNTER AND REFILL CHECK
# Synthesis alone reads these budgets. The counter's increment was built as
# a chain of 19 gates, and the refill check as full adders, both timed as
# met here and missed in the routed ECO (140.3 ps and 70.5 ps at SS), where
# the new cells sit in the free sites around the logic they tap. Their own
# paths are given less time, so that they are built shallower; sign-off
# times them at the clock.
set_max_delay 500 -from [get_cells u_registers.stack_parity_count*] -to [get_cells u_registers.stack_parity_count*]
set_max_delay 600 -from [get_cells u_scanner.u_return_stack.refill_nibble_parity*]
