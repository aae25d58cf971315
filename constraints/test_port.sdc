# Test control port on test_tck, and the asynchronous resets

set outside [at_mean_arrival test_tck]
set_input_delay {*}$outside -max 20.0 [get_ports {test_tms test_tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_tms test_tdi}]
set_output_delay {*}$outside -max 20.0 [get_ports test_tdo]
set_output_delay {*}$outside -min 0.0 [get_ports test_tdo]

# Asynchronous resets
# rst_n is released through the reset synchronizer and test_trst_n by the
# tester with test_tck stopped, so both get a bound on their delay and no
# hold check.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports test_trst_n]
set_false_path -hold -from [get_ports test_trst_n]

# Test control into the core
# test_mode crosses into the core through a two-flop synchronizer, so it
# gets a bound of one core period and no hold check.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks test_tck] -to [get_clocks $core_clocks]
set_false_path -hold -from [get_clocks test_tck] -to [get_clocks $core_clocks]
