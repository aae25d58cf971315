# Clock trees, then setup and hold repair at the slow and fast corners
source flow/settings.tcl
set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/scan.odb"}]

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $input
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
source $layout_hooks

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Clock root
# The divider and the four group muxes go beside the clk pin, so that the
# muxes see one clk arrival and every group tree starts from the same place.
# Repairs must not resize the muxes, which the constraints find by cell.
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + [dbu [expr {3 * $row_height}]]}]
set root_cells 0
foreach inst [$block getInsts] {
  if {![string match "u_clock_phase.*" [$inst getName]]} continue
  $inst setLocation $root_x $root_y
  incr root_cells
}
puts "cts: $root_cells clock root cells moved to [format {%.1f %.1f} [um $root_x] [um $root_y]] um"

# Phase outputs
# Each divider flop also drives its scan_phase pin on the west edge, 3 mm
# away. A buffer beside the flop takes that wire, so that every group mux
# sees the same small load on its phase input.
foreach bterm [$block getBTerms] {
  if {![string match {scan_phase*} [$bterm getName]]} continue
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [[$bterm getNet] getName] \
    -buffer_name phase_port -net_name phase_local]
  set buffer [$block findInst [get_full_name $buffer]]
  set port_net [$bterm getNet]
  set local_net [[$buffer findITerm A] getNet]
  if {$port_net eq $local_net} { error "cts: the buffer of [$bterm getName] does not drive its pin" }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $local_net
  }
}
set_dont_touch [get_cells {u_clock_phase.* u_reset_sync.* u_test_sync.*}]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
detailed_placement
estimate_parasitics -placement
repair_design

# Early SRAM clock
# Each SRAM clock pin is built sram_early ahead of its group's registers at
# the slow corner. The tree builds the pin latency as skew, so the registers
# are the ones that get the extra levels, and the SRAMs need no hold
# buffers on their 2,700 inputs.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set sram_clocks [get_pins -of_objects $srams -filter "name == A_CLK"]
set_clock_latency [expr {-$sram_early}] $sram_clocks

# Early reset release
# The reset synchronizer hangs from the clk root and its release fans out to
# every register of the strip through a long buffer tree, so it is clocked
# reset_early ahead of the registers as well.
set reset_clocks [get_pins -of_objects [get_cells u_reset_sync.*] -filter "name == CLK"]
set_clock_latency [expr {-$reset_early}] $reset_clocks

# Trees
# One tree behind each group mux, all four balanced from the clk root, and a
# small one on test_tck.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size $clock_cluster_size {*}[tree_options]
set tck_net [[$block findBTerm test_tck] getNet]
if {[llength [$tck_net getITerms]] > 1} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$tck_net getName] -buffer_name tck_root -net_name tck_root
}

# Constraints with the tree
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock figures
set report $build_dir/cts_clock.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [concat $macro_masters sg13g2_slgcp_1]} continue
  if {[string match {u_clock_phase.*} [get_full_name $cell]] || [string match {u_*_sync.*} [get_full_name $cell]]} continue
  lappend registers $pin
}
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set arrivals [lsort -real [lmap pin $registers { rising_arrival $pin $corner }]]
  set leads [lsort -real [lmap pin $sram_clocks { expr {$mean - [rising_arrival $pin $corner]} }]]
  puts [format "cts: %s registers at %.3f ns, %.3f to %.3f ns (skew %.3f ns), SRAM clocks early by %.3f to %.3f ns" \
    $corner $mean [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [lindex $leads 0] [lindex $leads end]]
}

# SRAM margins
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != A_CLK"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set report $build_dir/cts_sram.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay min -to $sram_inputs -scene $corner -format full_clock_expanded >> $report
  report_checks -path_delay max -through $sram_outputs -scene $corner -format full_clock_expanded >> $report
}

# Slack at both corners
set report $build_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach corner {slow fast} {
  puts [format "cts: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
