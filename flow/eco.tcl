# ECO on the routed database: port buffers, last repairs, tap pins on the grid
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/final.odb"}]
set ::clock_tree_built 1

# Timing scenes, as in the routing stage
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
    puts [format "eco: %s %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# ECO settings
# The repairs keep ECO_SETUP_MARGIN of setup and 15% of each slew and load
# limit in hand.
set port_buffer sg13g2_buf_4
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set eco_limit_margin 15

set block [ord::get_db_block]
foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_in.spef
read_extraction $build_dir/eco_in.spef
slack_line routed

# Port buffers and load limits
# Each switching port gets a buffer of its own between the pin and the logic.
# Earlier repairs would have merged them away, so they come in here, are
# placed next to their pins and are kept as they are from then on. Long
# SRAM output nets came out over the macro's 64 fF at sign-off's slow
# corner, so slew and load are repaired with 15% in hand. Only new and
# resized cells move, and only their nets are routed again.
remove_fillers
global_route -start_incremental
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# A database that has been through this stage already has its port
# buffers, kept as they are (ECO_PORT_BUFFERS=0).
set port_buffers {}
if {![info exists ::env(ECO_PORT_BUFFERS)] || $::env(ECO_PORT_BUFFERS)} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} { lappend port_buffers $inst }
  }
  set_dont_touch [lmap inst $port_buffers { get_cells [$inst getName] }]
}
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set rewired [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $rewired [$net getName]]} continue
    dict set rewired [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 0

# A call that stops with violations left goes on from its own wires in the
# next one, up to three more.
for {set call 1} {$call <= 3} {incr call} {
  set drc_file [open $build_dir/eco_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  if {$violations == 0} break
  puts "eco: $violations violations after routing call $call"
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 0
}
puts "eco: [llength $port_buffers] port buffers, [expr {[llength $changed] - [llength $port_buffers]}] cells added or resized for limits, [dict size $rewired] nets routed again"

# Setup on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_buffered.spef
read_extraction $build_dir/eco_buffered.spef
slack_line buffered
repair_extracted_margins $eco_setup_margin $eco_limit_margin
slack_line repaired

# Fill and checks
filler_placement $fill_cells
global_connect
check_placement -verbose
check_routes $build_dir/eco_drc_final.rpt
set drc_file [open $build_dir/eco_drc_final.rpt r]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "eco: $violations router violations, [check_antennas -report_file $build_dir/eco_antenna.rpt] antenna violations"

# Tap pins
# The tap sites are set at fractions of the die width, which fall off the
# 5 nm drawing grid, so the DRC deck flags the TopMetal1 pin shapes. Each
# pin box is snapped to the grid. The boxes move by less than 5 nm and stay
# on their straps, so no wire changes.
set grid [[ord::get_db_tech] getManufacturingGrid]
set moved 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no supply pin $name" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set snapped [lmap value $corners { expr {$grid * round(double($value) / $grid)} }]
      if {$snapped eq $corners} continue
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$snapped
      incr moved
    }
  }
}
puts "eco: $moved tap pin boxes snapped to the $grid dbu grid"

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# Extracted slack
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
read_extraction $build_dir/eco.spef
slack_line extracted
set report $build_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
