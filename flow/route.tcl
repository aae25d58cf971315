# Routing: global route, antennas, fill, detailed route and the final views
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build_dir/cts.odb
set ::clock_tree_built 1

# Timing scenes
# The layout constraints time functional and capture paths together. The
# scan ports are timed in shift mode alone, so both modes are repaired, each
# at both corners.
set scenes {}
foreach mode {layout shift} sdc [list $mode_sdc constraints/shift.sdc] {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
foreach mode {layout shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  lappend scenes ${mode}_slow ${mode}_fast
}
set_mode layout
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
source $layout_hooks

proc slack_line {stage} {
  foreach scene $::scenes {
    puts [format "route: %s %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Shift hold
# The tree stage saw no hold check at the scan ports, whose shift budgets
# count from the phase clocks. They are mended before the routes are made.
estimate_parasitics -placement
slack_line placed
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose

# Global route
# Metal2 carries the pin access of every row and Metal3 the short hops
# between neighbours, so both keep spare tracks for the detailed router.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
# Detailed routing starts only from a global route without overflow.
source scripts/global_overflow.tcl
lassign [global_overflow $build_dir/route_congestion.rpt] overflow overflow_gcells
puts "route: global route overflow $overflow tracks in $overflow_gcells gcells"
if {$overflow > 0 || $overflow_gcells > 0} {
  error "route: global route left $overflow tracks of overflow in $overflow_gcells gcells ($build_dir/route_congestion.rpt)"
}
estimate_parasitics -global_routing
slack_line global

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/route_antenna_global.rpt
write_db $build_dir/global_route.odb

# Fill
# Fill cells go in before the detailed route, so that the router sees them.
# Decap cells are left out because they break Metal1 spacing in the rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Repair on extracted wires
# The routed broadcast wires of the engine band still miss setup by a few
# tenths, and the scan ports lose hold, so both are repaired and rerouted.
foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/routed.spef
read_extraction $build_dir/routed.spef
slack_line routed
repair_extracted
global_connect
check_placement -verbose
slack_line repaired

# Router checks
check_routes $build_dir/route_drc_final.rpt
set drc_file [open $build_dir/route_drc_final.rpt r]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "route: $violations router violations, [check_antennas -report_file $build_dir/route_antenna.rpt] antenna violations"

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Extracted slack
# Extraction comes after the final views because it drops the router's
# patches from the database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_extraction $build_dir/final.spef
slack_line extracted
set report $build_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
