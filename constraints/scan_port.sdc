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
# scan_in reaches only scan data pins and scan_out is gated low outside
# shift, so neither carries data at a capture edge. Until the chains are
# stitched neither port has a path, and there is nothing to exclude.
set scan_in_nets [get_nets -quiet {scan_in[*]}]
set stitched [expr {[llength $scan_in_nets] > 0 && [llength [get_pins -quiet -of_objects $scan_in_nets]] > 0}]
if {$sdc_mode ne "shift" && $stitched} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
