# Test mode, held at the output of its synchronizer in the core
set test_mode_pin [get_pins -of_objects [get_cells {u_test_sync.q*}] -filter "direction == output"]
