# The patch logic sits between registers of the 1.0 netlist and their inputs.
# The old next-state nets arrive late, so their paths get the shortest budget.
set_max_delay 4.0 -from [all_inputs] -to [all_outputs]
set_max_delay 0.3 -from [get_ports {*_old*}] -to [all_outputs]
