# Setup, hold and clock to output of the block ports against ideal clocks at the pins

set timed_inputs {
  clk {evt_data[*] evt_type[*] evt_valid rpt_ready}
  test_tck {test_tms test_tdi}
}
set timed_outputs {
  clk {evt_ready rpt_data[*] rpt_last rpt_valid}
  test_tck {test_tdo}
}

proc port_slack {side args} {
  with_output_to_variable text [list report_checks {*}$args -path_delay $side -digits 4]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} { return $slack }
  return none
}

proc figure {period sign slack} {
  if {$slack eq "none"} { return none }
  format %.4f [expr {$period + $sign * $slack}]
}

# Every port is timed from or to its clock pin with zero outside delay and
# no uncertainty, so the figures are those of the block alone. A figure with
# no path is written as none.
proc port_timing {file_name} {
  set_clock_uncertainty 0 [all_clocks]
  set out [open $file_name w]
  puts $out "port\tclock\tfigure\tns"
  foreach {clock patterns} $::timed_inputs {
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports $patterns]
    set_input_delay 0 -clock $clock $ports
    foreach port $ports {
      set name [get_full_name $port]
      puts $out "$name\t$clock\tsetup\t[figure $period -1 [port_slack max -from $port]]"
      puts $out "$name\t$clock\thold\t[figure 0 -1 [port_slack min -from $port]]"
    }
  }
  foreach {clock patterns} $::timed_outputs {
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports $patterns]
    set_output_delay 0 -clock $clock $ports
    foreach port $ports {
      set name [get_full_name $port]
      puts $out "$name\t$clock\tclock_to_output_max\t[figure $period -1 [port_slack max -to $port]]"
      puts $out "$name\t$clock\tclock_to_output_min\t[figure 0 1 [port_slack min -to $port]]"
    }
  }
  close $out
}
