# Capture power and static IR drop of both rails at the north taps: openroad -exit scripts/capture_ir.tcl
source flow/settings.tcl
set def_file [expr {[info exists ::env(CAPTURE_IR_DEF)] ? $::env(CAPTURE_IR_DEF) : "$build_dir/eco.def"}]
set spef_file [expr {[info exists ::env(CAPTURE_IR_SPEF)] ? $::env(CAPTURE_IR_SPEF) : "$build_dir/eco.spef"}]
set sources_file [expr {[info exists ::env(CAPTURE_IR_SOURCES)] ? $::env(CAPTURE_IR_SOURCES) : "$build_dir/power_sources.toml"}]
set out_dir [expr {[info exists ::env(CAPTURE_IR_OUT)] ? $::env(CAPTURE_IR_OUT) : "build/capture_ir"}]
set limit_pct [expr {[info exists ::env(CAPTURE_IR_LIMIT)] ? $::env(CAPTURE_IR_LIMIT) : 2.0}]
set rate_mhz [expr {[info exists ::env(CAPTURE_IR_MHZ)] ? $::env(CAPTURE_IR_MHZ) : 127.5}]
set data_toggle 0.5
set supply 1.20
set rails {VDD VSS}

proc give_up {text} {
  puts "FAIL $text"
  exit 2
}
foreach file [list $def_file $spef_file $sources_file constraints/capture.sdc] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
if {![string is double -strict $rate_mhz] || $rate_mhz <= 0.0} { give_up "no capture rate in CAPTURE_IR_MHZ" }
file mkdir $out_dir

# Tap sites of each rail
# Lines of the form sources.VDD = [["TopMetal1", x, y], ...], in um, as the
# floorplan writes them.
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
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[catch {read_spef $spef_file} message]} { give_up "cannot read $spef_file: $message" }

# Inputs the tester holds through capture
# The constraints leave scan_en free so that it is timed, but it stays low
# from the last shift edge to the next, and both resets stay released.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n test_trst_n}]

# Taps on the rails
# Each tap must sit on a wire of its own rail on its layer, so that a source
# list that no longer fits the layout fails here.
set half_tap [expr {round($tap_size / 2.0 * $units)}]
foreach net $rails {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || ![$db_net isSpecial]} { give_up "no supply net $net in $def_file" }
  set handle [open $out_dir/[string tolower $net].vsrc w]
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
  puts [format "capture_ir: %s fed at %d taps on %s" $net [llength [dict get $taps $net]] $layer]
}

# Output pins by the activity they get
# Constants are those of capture (test_mode 1 and the held inputs above),
# which the power analysis would otherwise overwrite at register outputs.
set macro_outputs {}
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == output"] {
    dict set macro_outputs [get_full_name $pin] 1
  }
}
set clock_pins {}
set data_pins {}
set low_pins {}
set high_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "direction == output"] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0"} {
    lappend low_pins $pin
  } elseif {$value eq "1"} {
    lappend high_pins $pin
  } elseif {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  } elseif {[dict exists $macro_outputs [get_full_name $pin]]} {
    continue
  } else {
    lappend data_pins $pin
  }
}
set data_ports {}
foreach port [all_inputs -no_clocks] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value ne "0" && $value ne "1"} { lappend data_ports $port }
}
puts [format "capture_ir: %d data, %d clock and %d constant cell outputs, %d data inputs" \
  [llength $data_pins] [llength $clock_pins] [expr {[llength $low_pins] + [llength $high_pins]}] \
  [llength $data_ports]]
if {[llength $data_pins] == 0 || [llength $clock_pins] == 0} { give_up "no data or clock pins found" }

# Activity at a capture rate
# Densities are given per ns from the rate, not with -activity, because
# that divides by the shortest clock period, which is test_tck's below 20 MHz.
# The SRAM outputs keep no activity, since test mode never enables an array.
proc set_capture_activity {mhz} {
  global data_toggle clock_pins data_pins low_pins high_pins data_ports
  set period [expr {1e3 / $mhz}]
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set data_density [expr {$data_toggle / $period}]
  set_power_activity -pins $data_pins -density $data_density -duty 0.5
  set_power_activity -input_ports $data_ports -density $data_density -duty 0.5
  set_power_activity -pins $clock_pins -density [expr {2.0 / $period}] -duty 0.5
  set_power_activity -pins $low_pins -density 0.0 -duty 0.0
  set_power_activity -pins $high_pins -density 0.0 -duty 1.0
}

# Power and drop of both rails at a capture rate
# The drop is read from the solver's voltage at every cell pin, against the
# tap voltage of the rail. Returns the total and the macro power in mW and
# the worst drop of each rail in mV.
proc solve_capture {mhz tag} {
  global out_dir rails supply
  set_capture_activity $mhz
  sta::redirect_string_begin
  report_power
  set report [sta::redirect_string_end]
  puts $report
  set handle [open $out_dir/power$tag.rpt w]
  puts $handle $report
  close $handle
  set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
  if {![string is double -strict $total_mw] || $total_mw <= 0.0} { give_up "no capture power at $mhz MHz" }
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_w]} { give_up "no macro power in the report" }
  set result [list $total_mw [expr {$macro_w * 1e3}]]

  foreach net $rails {
    set name [string tolower $net]
    set voltage_file $out_dir/$name$tag.voltage.csv
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net -vsrc $out_dir/$name.vsrc \
                  -voltage_file $voltage_file -error_file $out_dir/$name$tag.errors} message]} {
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
      set worst [expr {max($worst, $net eq "VDD" ? $supply - $voltage : $voltage)}]
      incr pins
    }
    close $handle
    if {$pins == 0} { give_up "$voltage_file holds no pins" }
    lappend result [expr {$worst * 1e3}]
  }
  return $result
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

lassign [solve_capture $rate_mhz ""] total_mw macro_mw vdd_mv vss_mv
puts [format "capture_ir: capture power %.2f mW at %.1f MHz, SRAMs %.2f mW" $total_mw $rate_mhz $macro_mw]
set status 0
set worst_pct 0.0
foreach net $rails drop_mv [list $vdd_mv $vss_mv] {
  set pct [expr {0.1 * $drop_mv / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  if {$pct > $limit_pct} { set status 1 }
  puts [format "capture_ir: %s worst drop %.2f mV (%.3f %% of %.2f V), limit %.1f %%, %s" \
    $net $drop_mv $pct $supply $limit_pct [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]]
}

# Highest rate within the limit
# The grid is linear and every dynamic current scales with the rate, so the
# worst drop scales with the dynamic power, while leakage stays. The rate is
# rounded down to 0.5 MHz.
if {$worst_pct <= 0.0} { give_up "no drop on either rail" }
set leakage_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e3}]
set dynamic_mw [expr {$total_mw - $leakage_mw}]
set scale [expr {($total_mw * $limit_pct / $worst_pct - $leakage_mw) / $dynamic_mw}]
set highest_mhz [expr {floor(2.0 * $rate_mhz * $scale) / 2.0}]
puts [format "capture_ir: both rails within %.1f %% up to %.1f MHz" $limit_pct $highest_mhz]

# A rate that fails gets its slower rule checked by a second solve.
if {$status} {
  if {$highest_mhz <= 0.0} { give_up "no capture rate keeps the drop within $limit_pct %" }
  lassign [solve_capture $highest_mhz "_$highest_mhz"] slow_mw slow_macro_mw slow_vdd_mv slow_vss_mv
  set slow_pct [expr {0.1 * max($slow_vdd_mv, $slow_vss_mv) / $supply}]
  puts [format "capture_ir: at %.1f MHz %.2f mW, VDD %.2f mV, VSS %.2f mV (%.3f %%), %s" \
    $highest_mhz $slow_mw $slow_vdd_mv $slow_vss_mv $slow_pct [expr {$slow_pct <= $limit_pct ? "pass" : "FAIL"}]]
  if {$slow_pct <= $limit_pct} {
    puts [format "capture_ir: rule: capture clk at most %.1f MHz" $highest_mhz]
  }
}

puts [format "capture_ir: %.2f mW at %.1f MHz, VDD %.2f mV %.3f %%, VSS %.2f mV %.3f %%" \
  $total_mw $rate_mhz $vdd_mv [expr {0.1 * $vdd_mv / $supply}] $vss_mv [expr {0.1 * $vss_mv / $supply}]]
if {$status} { puts [format "FAIL capture IR drop over %.1f %% at %.1f MHz" $limit_pct $rate_mhz] }
exit $status
