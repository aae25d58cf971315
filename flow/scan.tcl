# Scan: phase groups by placed x, chains in placement order, repair at the slow corner
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/place.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
proc plain {name} { string map {\\ ""} $name }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Group clocks
set mux_names {}
for {set group 0} {$group < $scan_groups} {incr group} {
  dict set mux_names [format $scan_group_mux $group] $group
}
set group_net {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $mux_names $name]} continue
  set group [dict get $mux_names $name]
  set net [[$inst findITerm X] getNet]
  dict set group_net $group $net
  if {$group == 0} { set shift_net [[$inst findITerm S] getNet] }
}
if {[dict size $group_net] != $scan_groups} {
  error "scan: found [dict size $group_net] of $scan_groups group clock muxes"
}

# Units that move as one
# A unit is a scan flop on a group clock, or a clock gate with every flop
# behind it. Each has its group as connected and the x of its flops.
set units {}
set srams {}
set flop_x {}
dict for {group net} $group_net {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $inst $iterm $group]
    } elseif {$master in $scan_masters} {
      set x [lindex [centre $inst] 0]
      lappend units [list $x 1 $iterm $group]
      lappend flop_x $x
    } elseif {$master eq $scan_clock_gate} {
      set xs {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[[$load getInst] getMaster] getName] ni $scan_masters} {
          error "scan: [$inst getName] clocks [[$load getInst] getName], which is no scan flop"
        }
        lappend xs [lindex [centre [$load getInst]] 0]
      }
      set xs [lsort -integer $xs]
      lappend units [list [lindex $xs [expr {[llength $xs] / 2}]] [llength $xs] $iterm $group]
      lappend flop_x {*}$xs
    } else {
      error "scan: group $group clocks [$inst getName] ($master), which cannot be placed in a group"
    }
  }
}

# Every scan flop must sit on a group clock. The divider, the muxes, the
# synchronizers and the test_tck domain stay unscanned, so no chain can end
# on a synchronizer.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters} continue
  incr scan_flops
  foreach pattern $scan_unscanned {
    if {[string match $pattern [plain [$inst getName]]]} { error "scan: [$inst getName] is a scan flop" }
  }
}
if {$scan_flops != [llength $flop_x]} {
  error "scan: [llength $flop_x] of $scan_flops scan flops are on group clocks"
}

# Counts before the moves
proc group_counts {units index} {
  upvar scan_groups scan_groups
  set counts [lrepeat $scan_groups 0]
  foreach unit $units {
    set group [lindex $unit $index]
    lset counts $group [expr {[lindex $counts $group] + [lindex $unit 1]}]
  }
  return $counts
}
set core [$block getCoreArea]
set quarter [expr {double([$core dx]) / $scan_groups}]
set by_quarter {}
foreach unit $units {
  lappend by_quarter [list {*}$unit [expr {min($scan_groups - 1, int(([lindex $unit 0] - [$core xMin]) / $quarter))}]]
}
puts "scan: $scan_flops scan flops"
puts "scan: groups as connected [group_counts $units 3]"
puts "scan: quarters by x       [group_counts $by_quarter 4]"

# Shares and first boundaries
# Each group's boundary starts where the flops, taken west to east, fill
# its share. Clock gates go by the median x of their flops, and the single
# flops then fill each group to its share exactly, which shifts the
# boundaries by at most the size of one gated unit.
set share {}
set before 0
for {set group 0} {$group < $scan_groups} {incr group} {
  set upto [expr {round(($group + 1) * double($scan_flops) / $scan_groups)}]
  lappend share [expr {$upto - $before}]
  set before $upto
}
set flop_x [lsort -integer $flop_x]
set boundaries {}
set upto 0
foreach count [lrange $share 0 end-1] {
  incr upto $count
  lappend boundaries [lindex $flop_x $upto]
}
proc group_at {x boundaries} {
  set group 0
  foreach boundary $boundaries { if {$x >= $boundary} { incr group } }
  return $group
}

# Clock gates
set placed {}
set gated [lrepeat $scan_groups 0]
set singles {}
foreach unit $units {
  lassign $unit x weight iterm
  if {[[[$iterm getInst] getMaster] getName] in $scan_masters} {
    lappend singles $unit
    continue
  }
  set group [group_at $x $boundaries]
  lset gated $group [expr {[lindex $gated $group] + $weight}]
  lappend placed [list {*}$unit $group]
}

# A group whose gated flops alone pass its share hands its gates nearest the
# boundary to the next group, first eastward and then westward. With most
# flops behind gates, the medians can crowd one group past its share.
proc spill {placed_name gated_name share from to} {
  upvar $placed_name placed $gated_name gated spilled_gates spilled_gates spilled_flops spilled_flops
  set candidates {}
  foreach index [lsearch -all -integer -index 4 $placed $from] {
    lappend candidates [list [lindex $placed $index 0] $index]
  }
  set order [expr {$to > $from ? "-decreasing" : "-increasing"}]
  foreach candidate [lsort -integer -index 0 $order $candidates] {
    if {[lindex $gated $from] <= [lindex $share $from]} break
    set index [lindex $candidate 1]
    set weight [lindex $placed $index 1]
    lset placed $index 4 $to
    lset gated $from [expr {[lindex $gated $from] - $weight}]
    lset gated $to [expr {[lindex $gated $to] + $weight}]
    incr spilled_gates
    incr spilled_flops $weight
    puts "scan: [[[lindex $placed $index 2] getInst] getName] ($weight flops) goes from group $from to $to"
  }
}
set spilled_gates 0
set spilled_flops 0
for {set group 0} {$group < $scan_groups - 1} {incr group} {
  spill placed gated $share $group [expr {$group + 1}]
}
for {set group [expr {$scan_groups - 1}]} {$group > 0} {incr group -1} {
  spill placed gated $share $group [expr {$group - 1}]
}
puts "scan: gated flops [group_counts $placed 4] after $spilled_gates gates with $spilled_flops flops were handed on"

# Single flops, west to east
set singles [lsort -integer -index 0 $singles]
set group 0
set room [expr {[lindex $share 0] - [lindex $gated 0]}]
set final_boundaries {}
set last_x {}
foreach unit $singles {
  while {$room <= 0 && $group < $scan_groups - 1} {
    incr group
    set room [expr {[lindex $share $group] - [lindex $gated $group]}]
    lappend final_boundaries [expr {($last_x + [lindex $unit 0]) / 2}]
  }
  lappend placed [list {*}$unit $group]
  incr room -1
  set last_x [lindex $unit 0]
}
set after [group_counts $placed 4]
foreach count $after target $share {
  if {$count != $target} { error "scan: groups hold $after, not $share" }
}

# Moves
# A unit moves by taking its clock pin off one group net and onto another.
set moved_flops 0
set moved_gates 0
set gated_moved 0
foreach unit $placed {
  lassign $unit x weight iterm was group
  if {$group == $was} continue
  $iterm disconnect
  $iterm connect [dict get $group_net $group]
  if {[[[$iterm getInst] getMaster] getName] eq $scan_clock_gate} {
    incr moved_gates
    incr gated_moved $weight
  } else {
    incr moved_flops
  }
}

# SRAMs follow the group that holds their centre, so that every group tree
# stays within its own part of the strip.
set moved_srams 0
foreach sram $srams {
  lassign $sram inst iterm was
  set group [group_at [lindex [centre $inst] 0] $final_boundaries]
  if {$group == $was} continue
  $iterm disconnect
  $iterm connect [dict get $group_net $group]
  incr moved_srams
}
puts "scan: groups after moves  $after"
puts "scan: boundaries at x = [join [lmap x $final_boundaries { format %.1f [um $x] }] {, }] um"
puts "scan: moved $moved_flops flops, $moved_gates clock gates with $gated_moved flops, $moved_srams SRAMs"

# Members of each group, with their places
set members {}
foreach unit $placed {
  lassign $unit x weight iterm was group
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $scan_clock_gate} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} { dict lappend members $group [list {*}[centre [$load getInst]] [$load getInst]] }
    }
  } else {
    dict lappend members $group [list {*}[centre $inst] $inst]
  }
}

# Serpentine walk of one strip
# A lane about sqrt(3 A / n) high balances the run along the lanes against
# the zigzag across them. An even number of lanes brings the chain back to
# the west end of its strip.
proc serpentine {flops} {
  set xs [lsort -integer [lmap flop $flops { lindex $flop 0 }]]
  set ys [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set lanes [expr {max(2, 2 * round($height / $pitch / 2.0))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set lane [expr {min($lanes - 1, int(double($y - [lindex $ys 0]) * $lanes / $height))}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Chains
# Each group is cut south to north into strips of equal count, and chain
# 4g + i walks strip i of group g.
set chains {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set flops [lsort -integer -index 1 [dict get $members $group]]
  set count [llength $flops]
  for {set index 0} {$index < $scan_chains_per_group} {incr index} {
    set first [expr {round($index * double($count) / $scan_chains_per_group)}]
    set last [expr {round(($index + 1) * double($count) / $scan_chains_per_group) - 1}]
    lappend chains [serpentine [lrange $flops $first $last]]
  }
}

# Stitching
# scan_in feeds the first SI and each Q the next SI. The last Q reaches
# scan_out through an AND with the shift enable beside the port, so the
# port stays low outside shift, and the tie cell that held it low goes.
set gate_master [$db findMaster $scan_out_gate]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/scan.tcl: chain, position from scan_in, flop"
set lengths {}
set link_length 0
foreach chain $chains {
  set index [llength $lengths]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  set last_place {}
  foreach inst $chain {
    set si [$inst findITerm SCD]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $chain_file "$index $position [plain [$inst getName]]"
    incr position
    set place [centre $inst]
    if {$last_place ne ""} {
      set link_length [expr {$link_length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $shift_net
  [$gate findITerm X] connect $out_net
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $gate setLocation [$core xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $gate setPlacementStatus PLACED
  lappend lengths [llength $chain]
}
close $chain_file
global_connect
puts "scan: chain lengths [join $lengths { }]"
puts [format "scan: %.0f mm between the flops of all chains, %.1f um a link" \
  [expr {[um $link_length] / 1000.0}] [expr {[um $link_length] / ($scan_flops - [llength $chains])}]]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} { error "scan: chains of $shortest to $longest flops" }

# Legalize and repair at the slow corner
read_sdc $mode_sdc
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Timing by mode at the slow corner, ideal clocks
estimate_parasitics -placement
foreach mode {func shift capture} {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set report $build_dir/scan_timing_$mode.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_wns >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "scan: %s wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
report_design_area

write_def $build_dir/scan.def
write_verilog $build_dir/scan.v
write_db $build_dir/scan.odb
