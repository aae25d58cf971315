# Scan ports on the west edge

# Chains in shift
# Chain 4g+i belongs to phase group g and shifts on shift_ph<g>.
if {$sdc_mode eq "shift"} {
  foreach group {0 1 2 3} {
    set outside [at_mean_arrival shift_ph$group]
    set chains {}
    foreach index {0 1 2 3} { lappend chains [expr {4 * $group + $index}] }
    set inputs [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
    set outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
    set_input_delay {*}$outside -max 20.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 20.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Shift phases out, from the divider on clk
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_phase[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_phase[*]}]

# Scan enable in capture
# The tester moves scan_en with clk stopped low, so a budget of one core
# clock from the port covers every scan-enable and test-enable pin.
if {$sdc_mode in {capture layout}} {
  set_input_delay {*}$outside -max 1.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# Chains outside shift
# scan_in reaches only scan data pins, which scan_en at 0 deselects, and
# scan_out is held low by the shift enable, so these delays time no path in
# func or capture. They keep both ports constrained in every mode.
if {$sdc_mode ne "shift"} {
  set_input_delay {*}$outside -max 1.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
}
