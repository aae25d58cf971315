# Synthesis of perdido_mdec with gatesyn: gatesyn tools/synth.tcl FILELIST OUT_DIR THREADS
lassign $argv file_list out_dir threads
set top perdido_mdec
set platform $env(PLATFORM_DIR)
file mkdir $out_dir

# Libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
source $platform/setRC.tcl

# Cells left to later steps
# Only dfrbp_1 and dfrbpq_1 have the scan twins that the scan step swaps in,
# so every other flop, latch and scan cell is barred here.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $threads

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells keep the path of their unit for the count by unit, while logic is
# still optimised across the unit borders.
set_keep_hierarchy -all -across

# Sources
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} continue
  if {[string match +incdir+* $line]} {
    foreach dir [lrange [split $line +] 2 end] { if {$dir ne ""} { lappend includes $dir } }
  } elseif {[file exists $line]} {
    lappend sources $line
  } else {
    lappend sources [file join $list_dir $line]
  }
}
close $channel
set options [list -top $top -ignore_assertions]
foreach dir $includes { lappend options -include $dir }
read_rtl {*}$options $sources
link_design

# Instantiated clock cells stay as written
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
if {[llength $clock_cells] > 0} { set_dont_touch $clock_cells }
puts "kept clock cells: [llength $clock_cells]"

read_sdc -read_dir /opt/signoff constraints/synthesis.sdc

synthesize -effort medium -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Cells by unit
# Units are the top-level instances, with array and generate indexes folded
# together. Cells that synthesis made at the top count as (top).
set unit_cells [dict create]
set unit_area [dict create]
set cell_area [dict create]
set flops 0
set flop_area 0.0
set netlist [open $out_dir/$top.v r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
  if {![dict exists $cell_area $master]} {
    dict set cell_area $master [get_property [lindex [get_lib_cells $master] 0] area]
  }
  set area [dict get $cell_area $master]
  set unit (top)
  if {[string first . $name] > 0} { set unit [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}] }
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  if {[string match sg13g2_dfrbp* $master]} {
    incr flops
    set flop_area [expr {$flop_area + $area}]
  }
}
close $netlist
set report [open $out_dir/unit_cells.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-24s %8d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
  incr total_cells [dict get $unit_cells $unit]
  set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
puts $report [format "%-24s %8d %12.1f" flops $flops $flop_area]
close $report
puts "cells $total_cells area $total_area flops $flops"
