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

# Keep-outs at the small SRAMs
# The spine between the two small SRAM pairs is the only way north below
# Metal5 in the middle of the strip, and row C leaves a pocket under each
# lower 64x64. Cells there send their nets up through that opening, which
# overflowed Metal2, so neither takes cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set small_master [lindex $macro_masters 1]
set small_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $small_master} continue
  set box [$inst getBBox]
  lappend small_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $small_boxes] != 4} {
  error "place: found [llength $small_boxes] small SRAMs, not 4"
}
set small_boxes [lsort -integer -index 1 $small_boxes]
lassign [lsort -integer -index 0 [lrange $small_boxes 0 1]] lower_west lower_east
set partner_top [lindex [lindex $small_boxes end] 3]
set row_c_bottom [lindex $lower_west 1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] == [lindex $lower_west 3] && [$box yMin] < $row_c_bottom} { set row_c_bottom [$box yMin] }
}
set halo_dbu [expr {round($halo * $dbu)}]
set pockets [list [expr {[lindex $lower_west 0] - $halo_dbu}] [expr {$row_c_bottom - $halo_dbu}] \
  [expr {[lindex $lower_east 2] + $halo_dbu}] [lindex $lower_west 1]]
set spine [list [lindex $lower_west 2] [lindex $lower_west 1] [lindex $lower_east 0] [expr {$partner_top + $halo_dbu}]]
foreach box [list $pockets $spine] {
  set microns {}
  foreach value $box { lappend microns [expr {double($value) / $dbu}] }
  create_blockage -region $microns
  puts [format "place: keep-out %.2f %.2f %.2f %.2f" {*}$microns]
}

# Keep-outs between the SRAMs of a row
# A gap between two macros leaves a strip about 27 um wide between their
# halos, where cells could reach the rest only along the strip. Gaps as wide
# as the spine or wider are left open.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gaps 0
foreach west $macro_boxes {
  foreach east $macro_boxes {
    lassign $west west_lx west_ly west_ux west_uy
    lassign $east east_lx east_ly east_ux east_uy
    set gap [expr {$east_lx - $west_ux}]
    if {$gap <= 0 || $gap >= $spine_width * $dbu} continue
    if {$east_ly >= $west_uy || $west_ly >= $east_uy} continue
    set box [list $west_ux [expr {min($west_ly, $east_ly)}] $east_lx [expr {max($west_uy, $east_uy)}]]
    set microns {}
    foreach value $box { lappend microns [expr {double($value) / $dbu}] }
    create_blockage -region $microns
    incr gaps
  }
}
puts "place: keep-outs in $gaps gaps between SRAMs"

# Global placement
global_placement -timing_driven -density $place_density

# Clock root cells
# The tree stage moves the divider and the group muxes beside the clk pin.
# They go there now, so that repair builds the scan_en tree and the shift
# enable to the scan outputs from that place, not from where the placer left
# them.
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round(3 * $row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match "u_clock_phase.*" [$inst getName]]} { $inst setLocation $root_x $root_y }
}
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
