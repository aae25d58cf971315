# Placement: global and detailed placement, repair at the slow corner
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/floorplan.odb
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Design rules and timing
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Spare cells
source flow/spares.tcl
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_wns >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "place: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
