# Checks, database, parasitics and timing of the changed layout
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_def $build_dir/change_spliced.def
set ::clock_tree_built 1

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
source $layout_hooks
foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 $extraction_rules

check_routes $build_dir/change_drc_final.rpt
set drc_file [open $build_dir/change_drc_final.rpt r]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antennas [check_antennas -report_file $build_dir/change_antenna.rpt]
puts "change: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "change: routing is not clean"
}

write_db $build_dir/change.odb

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/change.spef
read_extraction $build_dir/change.spef
foreach scene $scenes {
  puts [format "change: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# New paths, and the length of each touched net
set block [ord::get_db_block]
set report $build_dir/change_paths.rpt
close [open $report w]
foreach net_name {lost_next lost_record} {
  foreach scene {layout_slow layout_fast} {
    report_checks -through [get_nets $net_name] -path_delay max -scene $scene -format full_clock_expanded \
      -fields {cap slew} >> $report
    report_checks -through [get_nets $net_name] -path_delay min -scene $scene -format full_clock_expanded >> $report
  }
}
set channel [open $build_dir/change_nets.txt r]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  puts [format "change: net %s, %d pins, %.1f um of wire" $name [llength [$net getITerms]] $length]
}
close $channel
