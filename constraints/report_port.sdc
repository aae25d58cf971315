# Report stream to the host, north edge

set outside [at_mean_arrival $report_clock]
set report_outputs [get_ports {rpt_data[*] rpt_last rpt_valid}]
set_output_delay {*}$outside -max 3.9 $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs
set_input_delay {*}$outside -max 3.9 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rpt_ready]
