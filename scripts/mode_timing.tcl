# Slack of one mode at one corner of a layout database
# TIMING_DB, TIMING_MODE (func, shift, capture), TIMING_CORNER (slow, fast),
# TIMING_REPORT, and TIMING_SPEF for extracted wires (else placement estimates).
source flow/settings.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
if {$mode ni {func shift capture} || $corner ni {slow fast}} {
  error "timing: no mode $mode or corner $corner"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers

# Extracted wires, or estimates from the placement
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "timing: %s %s (%s) setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode $corner $wires \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
