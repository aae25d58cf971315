# Area of the hold-repair cells against all standard-cell area: openroad -exit scripts/check_hold_buffers.tcl
# The DEF is $CHECK_DEF (default build/flow/final.def).
source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]

if {![file readable $def_file]} {
  puts "FAIL cannot read $def_file"
  exit 2
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
if {[catch {read_def $def_file} message]} {
  puts "FAIL cannot read $def_file: $message"
  exit 2
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Hold cells
# The hold repair names every cell it inserts hold<N>, and it is also the
# only step that uses the delay cells, so either mark counts.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0.0} {
  puts "FAIL $def_file holds no standard cells"
  exit 2
}

set share [expr {100.0 * $hold_area / $cell_area}]
dict for {name count} $hold_masters { puts [format "     %-24s %6d" $name $count] }
set line [format "%d hold cells, %.0f um2 of %.0f um2 standard-cell area (%.2f%%, limit %.1f%%)" \
  $hold_cells $hold_area $cell_area $share $hold_buffer_share]
if {$share > $hold_buffer_share} {
  puts "FAIL $line"
  exit 1
}
puts "ok   $line"
