# Event input from the readout, south edge

set outside [at_mean_arrival $event_clock]
set event_inputs [get_ports {evt_data[*] evt_type[*] evt_valid}]
set_input_delay {*}$outside -max 3.5 $event_inputs
set_input_delay {*}$outside -min 0.0 $event_inputs
set_output_delay {*}$outside -max 3.1 [get_ports evt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports evt_ready]
