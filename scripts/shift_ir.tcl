# Static IR drop of both rails in shift, fed only at the north taps: openroad -exit scripts/shift_ir.tcl
source flow/settings.tcl
set def_file [expr {[info exists ::env(SHIFT_IR_DEF)] ? $::env(SHIFT_IR_DEF) : "$build_dir/final.def"}]
set spef_file [expr {[info exists ::env(SHIFT_IR_SPEF)] ? $::env(SHIFT_IR_SPEF) : "$build_dir/final.spef"}]
set vcd_file [expr {[info exists ::env(SHIFT_IR_VCD)] ? $::env(SHIFT_IR_VCD) : "build/scan_flush_final/scan_flush.vcd"}]
set sources_file [expr {[info exists ::env(SHIFT_IR_SOURCES)] ? $::env(SHIFT_IR_SOURCES) : "$build_dir/power_sources.toml"}]
set out_dir [expr {[info exists ::env(SHIFT_IR_OUT)] ? $::env(SHIFT_IR_OUT) : "build/shift_ir"}]
set limit_pct [expr {[info exists ::env(SHIFT_IR_LIMIT)] ? $::env(SHIFT_IR_LIMIT) : 2.0}]
set supply 1.20
set rails {VDD VSS}

proc give_up {text} {
  puts "FAIL $text"
  exit 2
}
foreach file [list $def_file $spef_file $vcd_file $sources_file constraints/shift.sdc] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
file mkdir $out_dir

# Tap sites of each rail
# The floorplan writes them as TOML lines of the form
# sources.VDD = [["TopMetal1", x, y], ...], in um.
set taps {}
set handle [open $sources_file r]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
    give_up "cannot parse line of $sources_file: $line"
  }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body]
  if {[llength $points] == 0} { give_up "no tap site for $net in $sources_file" }
  foreach {all layer x y} $points { dict lappend taps $net [list $layer $x $y] }
}
close $handle
foreach net $rails {
  if {![dict exists $taps $net]} { give_up "$sources_file gives no sources for $net" }
}

# Design at the typical corner
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters { lappend typical_libs $platform_dir/lib/${master}_typ_1p20V_25C.lib }
read_lef $tech_lef
# Supply pins as their rails alone, for the grid solver (scripts/supply_rails_lef.tcl)
source scripts/supply_rails_lef.tcl
if {[catch {write_supply_rails_lef $cell_lef $out_dir/cells_supply_rails.lef $row_height} message]} { give_up $message }
read_lef $out_dir/cells_supply_rails.lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $typical_libs { read_liberty $lib }
if {[catch {read_def $def_file} message]} { give_up "cannot read $def_file: $message" }
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[catch {read_spef $spef_file} message]} { give_up "cannot read $spef_file: $message" }

# Taps on the rails
# Every tap must sit on a wire of its own rail on the given layer, so that
# a source list that no longer fits the layout fails here.
set half_tap [expr {round($tap_size / 2.0 * $units)}]
foreach net $rails {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || ![$db_net isSpecial]} { give_up "no supply net $net in $def_file" }
  set vsrc_file $out_dir/[string tolower $net].vsrc
  set handle [open $vsrc_file w]
  foreach tap [dict get $taps $net] {
    lassign $tap layer x y
    set cx [expr {round($x * $units)}]
    set cy [expr {round($y * $units)}]
    set covered 0
    foreach swire [$db_net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
        if {[$sbox xMin] <= $cx + $half_tap && [$sbox xMax] >= $cx - $half_tap
            && [$sbox yMin] <= $cy + $half_tap && [$sbox yMax] >= $cy - $half_tap} {
          set covered 1
        }
      }
    }
    if {!$covered} { give_up "$net tap at ($x, $y) um is on no $layer wire of $net" }
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $tap_size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $handle
  puts [format "shift_ir: %s fed at %d taps on %s" $net [llength [dict get $taps $net]] $layer]
}

# Shift activity
# The simulator names cells and wires as the netlist does, under the bench's
# instance dut. It traces the ports of the flops, buffers and clock cells
# but not those of most gates, whose activity the power analysis propagates
# from their inputs.
read_vcd -scope scan_flush_tb/dut $vcd_file
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
report_activity_annotation -report_unannotated > $out_dir/unannotated.txt
if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  give_up "no pin activity annotated from $vcd_file"
}
if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
  give_up "no count of unannotated pins"
}
puts [format "shift_ir: %d pins (%.1f %%) annotated from the VCD, the rest propagated" \
  $annotated [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

# Power
report_power > $out_dir/power.rpt
report_power
set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
if {![string is double -strict $total_mw] || $total_mw <= 0.0} { give_up "no shift power" }

# Drop of each rail
# The drop is read from the solver's voltage at every cell pin, against
# the tap voltage of the rail.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set status 0
set results {}
foreach net $rails {
  set voltage_file $out_dir/[string tolower $net].voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net -vsrc $out_dir/[string tolower $net].vsrc \
                -voltage_file $voltage_file -error_file $out_dir/[string tolower $net].errors} message]} {
    give_up "no grid analysis of $net: $message"
  }
  if {![file readable $voltage_file]} { give_up "no voltages written for $net" }
  set handle [open $voltage_file r]
  gets $handle
  set worst 0.0
  set pins 0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} { give_up "cannot parse line of $voltage_file: $line" }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $handle
  if {$pins == 0} { give_up "$voltage_file holds no pins" }
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$pct > $limit_pct} { set status 1 }
  lappend results [format "%s %.2f mV %.3f %%" $net [expr {$worst * 1e3}] $pct]
  puts [format "shift_ir: %s worst drop %.2f mV (%.3f %% of %.2f V) over %d pins, limit %.1f %%, %s" \
    $net [expr {$worst * 1e3}] $pct $supply $pins $limit_pct $verdict]
}
puts [format "shift_ir: shift power %.2f mW, %s" $total_mw [join $results {, }]]
if {$status} { puts "FAIL shift IR drop over $limit_pct %" }
exit $status
