# Smallest separation of adjacent groups' clock edges at the flops in shift: openroad -exit scripts/shift_separation.tcl
# SEPARATION_CORNER (slow or fast), SEPARATION_DEF (default build/flow/final.def),
# SEPARATION_SDC (default constraints/shift.sdc), SEPARATION_SPEF for extracted wires.
source flow/settings.tcl
set corner [expr {[info exists ::env(SEPARATION_CORNER)] ? $::env(SEPARATION_CORNER) : "slow"}]
set def_file [expr {[info exists ::env(SEPARATION_DEF)] ? $::env(SEPARATION_DEF) : "$build_dir/final.def"}]
set sdc_file [expr {[info exists ::env(SEPARATION_SDC)] ? $::env(SEPARATION_SDC) : "constraints/shift.sdc"}]
set target 8.0
set groups 4

proc give_up {text} {
  puts "FAIL $text"
  exit 2
}
if {$corner ni {slow fast}} { give_up "no corner $corner" }
foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
if {[catch {read_def $def_file} message]} { give_up "cannot read $def_file: $message" }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SEPARATION_SPEF)]} {
  read_spef $::env(SEPARATION_SPEF)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# Edges of each group
# For every flop on a phase clock, the early and late arrival of its rising
# and falling clock edge, derates included. The common part of the trees
# gets no credit, so the figure is on the safe side.
set edges {}
for {set group 0} {$group < $groups} {incr group} {
  set clock [get_clocks -quiet shift_ph$group]
  if {[llength $clock] != 1} { give_up "no clock shift_ph$group in $sdc_file" }
  set flops 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    incr flops
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        give_up "no $edge arrival at [get_full_name $pin]"
      }
      if {![dict exists $edges $group $edge]} {
        dict set edges $group $edge [list $early $late]
        continue
      }
      lassign [dict get $edges $group $edge] least most
      dict set edges $group $edge [list [expr {min($least, $early)}] [expr {max($most, $late)}]]
    }
  }
  if {$flops == 0} { give_up "no flop on shift_ph$group" }
  lassign [dict get $edges $group rise] rise_early rise_late
  lassign [dict get $edges $group fall] fall_early fall_late
  puts [format "     group %d: %5d flops, rise %.3f to %.3f ns, fall %.3f to %.3f ns" \
    $group $flops $rise_early $rise_late $fall_early $fall_late]
}

# Separation of neighbours
# The divider puts every edge of group g 10 ns from an edge of each kind in
# group g + 1, before or after it. Each pair is taken in the order in which
# it comes, late arrival of the first against early arrival of the second.
set period [get_property [get_clocks shift_ph0] period]
set smallest {}
for {set group 0} {$group < $groups - 1} {incr group} {
  set next [expr {$group + 1}]
  foreach edge {rise fall} {
    foreach other {rise fall} {
      lassign [dict get $edges $group $edge] a_early a_late
      lassign [dict get $edges $next $other] b_early b_late
      set apart [expr {($b_early + $b_late - $a_early - $a_late) / 2.0}]
      set turns [expr {floor($apart / $period)}]
      if {$apart - $turns * $period < $period / 2.0} {
        set separation [expr {$b_early - $a_late - $turns * $period}]
        set label "$group $edge, $next $other"
      } else {
        set separation [expr {$a_early + ($turns + 1) * $period - $b_late}]
        set label "$next $other, $group $edge"
      }
      puts [format "     %-22s %.3f ns" $label $separation]
      if {$smallest eq "" || $separation < [lindex $smallest 0]} { set smallest [list $separation $label] }
    }
  }
}
if {$smallest eq ""} { give_up "no pair of neighbouring edges found" }

lassign $smallest separation label
set line [format "shift %s (%s): smallest separation %.3f ns, groups %s, target %.1f ns" \
  $corner $wires $separation $label $target]
if {$separation < $target} {
  puts "FAIL $line"
  exit 1
}
puts "ok   $line"
