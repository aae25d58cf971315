# Functional ECO on the release 1.0 database: retire over full-width time,
# and spare cells for later metal-only fixes
source flow/settings.tcl
set eco_dir build/retire
set patch_dir build/eco/patch

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set engines 48
set clusters 6
set event_bits 50

# Names
# The database keeps the netlist's names with escaped brackets and the
# register suffix of synthesis. Registers are looked up by their plain name.
proc plain {name} { regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} }
proc escaped {name} { string map {[ \\[ ] \\]} $name }

set by_plain [dict create]
foreach inst [$block getInsts] {
  dict set by_plain [plain [$inst getName]] $inst
}
proc register {name} {
  if {![dict exists $::by_plain $name]} { error "eco: no register $name in the 1.0 database" }
  dict get $::by_plain $name
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_retire.[plain [$inst getName]].$pin"]
    $iterm connect $net
  }
  return $net
}
proc q {name} { pin_net [register $name] Q }

# Touched nets and new cells
set touched [dict create]
set added {}
proc touch {net} { dict set ::touched [$net getName] $net }
# The clock gates are kept as written, so their hold is lifted for the edit.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} { touch $old }
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

remove_fillers
global_route -start_incremental

# The next scan input after a net, through buffers and inverters, with the
# count of inversions on the way
proc chain_load {net {parity 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
      return [list $iterm $parity]
    }
    set inverts -1
    foreach pattern $::scan_through_cells { if {[string match $pattern $master]} { set inverts 0 } }
    foreach pattern $::scan_inverting_cells { if {[string match $pattern $master]} { set inverts 1 } }
    if {$inverts < 0} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set found [chain_load [$out getNet] [expr {$parity ^ $inverts}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
# Chains of the 1.0 stitching, to keep them balanced: a new flop goes into
# the shortest chain of its sibling's clock group, after the flop of that
# chain nearest to the sibling.
set chain_of [dict create]
set chain_members [dict create]
set chain_file [open $build_dir/scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain position name
  dict set chain_of [plain $name] $chain
  dict lappend chain_members $chain [plain $name]
}
close $chain_file
proc splice_point {sibling} {
  set chain [dict get $::chain_of $sibling]
  set first [expr {$chain / $::scan_chains_per_group * $::scan_chains_per_group}]
  set best $chain
  for {set other $first} {$other < $first + $::scan_chains_per_group} {incr other} {
    if {[llength [dict get $::chain_members $other]] < [llength [dict get $::chain_members $best]]} { set best $other }
  }
  lassign [[register $sibling] getLocation] x y
  set nearest ""
  set distance 0
  foreach name [dict get $::chain_members $best] {
    lassign [[register $name] getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $name
      set distance $d
    }
  }
  list $best $nearest
}
# New registers
# Each new flop takes the master, clock, reset and scan enable of a sibling
# in the same clock group. Synthesis of the revised RTL gives the names.
proc new_flop {name suffix sibling data} {
  set twin [register $sibling]
  set inst [odb::dbInst_create $::block [$twin getMaster] [escaped $name]$suffix]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  lassign [$twin getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$twin getOrient]
  $inst setPlacementStatus PLACED
  foreach pin {CLK RESET_B SCE} {
    set net [[$twin findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  rewire [$inst findITerm D] $data
  set q [odb::dbNet_create $::block "[escaped $name]"]
  [$inst findITerm Q] connect $q
  # The new flop takes the scan input of its predecessor's successor, so any
  # hold buffers stay on the link from the predecessor.
  lassign [splice_point $sibling] chain after
  set found [chain_load [pin_net [register $after] Q]]
  if {$found eq ""} { error "eco: no scan successor after $after" }
  lassign $found next parity
  if {$parity} { error "eco: the scan link after $after inverts" }
  dict lappend ::chain_members $chain $name
  rewire [$inst findITerm SCD] [$next getNet]
  rewire $next $q
  dict set ::by_plain $name $inst
  lappend ::added $inst
  return $q
}

set far_net [odb::dbNet_create $block eco_retire.head_far]
set iss_far [new_flop u_ingress.iss_far {$_DFF_P_} u_ingress.iss_jump $far_net]
set far1 [new_flop u_map_ctrl.far1 {$_DFF_P_} {u_map_ctrl.base1[0]} $iss_far]
set far2 [new_flop u_map_ctrl.far2 {$_DFF_P_} {u_map_ctrl.base2[0]} $far1]
set map_far [new_flop u_map_ctrl.map_far {$_DFF_P_} {u_map_ctrl.map_base[0]} $far2]
set cls_far [new_flop u_classifier.cls_far {$_DFF_P_} {u_classifier.cls_base[0]} $map_far]
set cls_high [q {u_classifier.cls_base[0]}]
for {set c 0} {$c < $clusters} {incr c} {
  set bit0 [expr {$c * $event_bits}]
  set far5($c) [new_flop "u_engines.far5\[$c\]" {$_DFF_PP0_} "u_engines.event5\[$bit0\]" $cls_far]
  set high5($c) [new_flop "u_engines.time_high5\[$c\]" {$_DFF_PP0_} "u_engines.event5\[$bit0\]" $cls_high]
  set far6 [new_flop "u_engines.g_cluster\[$c\].far6" {$_DFF_PP0_} "u_engines.g_cluster\[$c\].event6\[0\]" $far5($c)]
  set high6 [new_flop "u_engines.g_cluster\[$c\].time_high6" {$_DFF_PP0_} "u_engines.g_cluster\[$c\].event6\[0\]" $high5($c)]
  set far7($c) [new_flop "u_engines.far7\[$c\]" {$_DFF_PP0_} "u_engines.event7\[$bit0\]" $far6]
  set high7($c) [new_flop "u_engines.time_high7\[$c\]" {$_DFF_PP0_} "u_engines.event7\[$bit0\]" $high6]
}
for {set e 0} {$e < $engines} {incr e} {
  set c [expr {$e / 8}]
  set last_high($e) [new_flop "u_engines.u_engine\[$e\].last_time\[15\]" {$_DFF_PN0_} \
    "u_engines.u_engine\[$e\].last_time\[14\]" $high7($c)]
}
puts "eco: [llength $added] registers added"

# Clock leaves
# A leaf of the clock tree may drive 8 pins at most. Where the new flops take
# a leaf over that, they move to a twin of the leaf's buffer, on the same
# input if that net has room, so they keep their siblings' latency, and
# otherwise behind the leaf with one of its old sinks.
set clock_fanout 8
set leaf_buffers 0
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
foreach flop $added {
  set leaf [[$flop findITerm CLK] getNet]
  if {[loads $leaf] <= $clock_fanout} continue
  set buffer [driver $leaf]
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco: clock leaf [$leaf getName] of [$flop getName] has no buffer to copy"
  }
  set twin [odb::dbInst_create $block [$buffer getMaster] "eco_retire.clock_leaf$leaf_buffers"]
  $twin setLocation {*}[$flop getLocation]
  $twin setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "eco_retire.clock_leaf$leaf_buffers"]
  $branch setSigType CLOCK
  [$twin findITerm X] connect $branch
  set movers {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} { lappend movers $iterm }
  }
  set parent [[$buffer findITerm A] getNet]
  if {[loads $parent] < $clock_fanout} {
    [$twin findITerm A] connect $parent
    touch $parent
  } else {
    [$twin findITerm A] connect $leaf
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $movers $iterm] < 0} {
        lappend movers $iterm
        break
      }
    }
  }
  foreach iterm $movers { rewire $iterm $branch }
  lappend added $twin
  incr leaf_buffers
}
puts "eco: $leaf_buffers clock leaf buffers added"

# Patch logic
# Each copy of a synthesized patch module becomes cells of its own. A port
# bit maps to a net of the database, and every other net is new.
proc read_patch {file} {
  set channel [open $file r]
  set cells {}
  set cell {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^  (sg13g2_\w+) \\?(\S+)\s+\($} $line -> master name]} {
      set cell [list $master $name]
      set connections {}
    } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
      lappend connections $pin [string trim [string map {\\ {}} $net]]
    } elseif {$cell ne "" && [string trim $line] eq ");"} {
      lappend cells [list {*}$cell $connections]
      set cell {}
    }
  }
  close $channel
  if {[llength $cells] == 0} { error "eco: no cells in $file" }
  return $cells
}
set patch_cells 0
# The cells start on a grid over the area of the registers they serve, so
# that the legalizer finds free sites for them close by.
proc lay_patch {cells prefix ports area} {
  lassign $area x0 y0 x1 y1
  set columns [expr {int(ceil(sqrt([llength $cells])))}]
  set rows [expr {int(ceil(double([llength $cells]) / $columns))}]
  set index 0
  set nets [dict create]
  set used [dict create]
  foreach cell $cells {
    lassign $cell master_name name connections
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master "$prefix.$name"]
    if {$inst eq "NULL"} { error "eco: cannot create $prefix.$name" }
    set x [expr {$x0 + round(($index % $columns + 0.5) * ($x1 - $x0) / $columns)}]
    set y [expr {$y0 + round(($index / $columns + 0.5) * ($y1 - $y0) / $rows)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
    foreach {pin token} $connections {
      if {[dict exists $ports $token]} {
        set net [dict get $ports $token]
        dict set used $token 1
      } elseif {[dict exists $nets $token]} {
        set net [dict get $nets $token]
      } elseif {![regexp {^_[0-9]+_$} $token]} {
        error "eco: $token on $prefix.$name/$pin is no port of the map and no inner net"
      } else {
        set net [odb::dbNet_create $::block "$prefix.$token"]
        dict set nets $token $net
      }
      [$inst findITerm $pin] connect $net
      touch $net
    }
    lappend ::added $inst
    incr ::patch_cells
  }
  foreach token [dict keys $ports] {
    if {![dict exists $used $token]} { error "eco: port $token of $prefix is not in its netlist" }
  }
}
# Area of a set of registers, at least 20 um on a side
proc area_of {names} {
  set xs {}
  set ys {}
  foreach name $names {
    set box [[register $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set half [expr {10 * [$::block getDbUnitsPerMicron]}]
  set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  list [expr {min([lindex $xs 0], $cx - $half)}] [expr {min([lindex $ys 0], $cy - $half)}] \
    [expr {max([lindex $xs end], $cx + $half)}] [expr {max([lindex $ys end], $cy + $half)}]
}

# Far step at issue
set ports [dict create far $far_net]
for {set k 0} {$k < 17} {incr k} { dict set ports "base\[$k\]" [q "u_ingress.base\[$k\]"] }
for {set k 0} {$k < 15} {incr k} { dict set ports "head_low\[$k\]" [q "u_ingress.head_data\[$k\]"] }
for {set k 0} {$k < 32} {incr k} { dict set ports "now\[$k\]" [q "u_ingress.now\[$k\]"] }
lay_patch [read_patch $patch_dir/mdec_eco_far.v] eco_retire.far $ports \
  [area_of [list u_ingress.iss_jump {u_ingress.now[31]} {u_ingress.base[16]} {u_ingress.now[0]} {u_ingress.head_data[0]}]]

# Spawn enables, rebuilt from the manager's plan for the new clock-gate enables
set ports [dict create plan_spawn [q u_engines.u_manager.plan_spawn]]
for {set c 0} {$c < $clusters} {incr c} { dict set ports "best_valid\[$c\]" [q "u_engines.best_valid\[$c\]"] }
for {set k 0} {$k < 6} {incr k} { dict set ports "plan_engine\[$k\]" [q "u_engines.u_manager.plan_engine\[$k\]"] }
for {set e 0} {$e < $engines} {incr e} {
  set spawn($e) [odb::dbNet_create $block "eco_retire.spawn_en$e"]
  dict set ports "spawn_en\[$e\]" $spawn($e)
}
set plan_registers [list u_engines.u_manager.plan_spawn]
for {set k 0} {$k < 6} {incr k} { lappend plan_registers "u_engines.u_manager.plan_engine\[$k\]" }
lay_patch [read_patch $patch_dir/mdec_eco_spawn.v] eco_retire.spawn $ports [area_of $plan_registers]

# Each engine: the age tests beside its time registers, and the new inputs
# of match_q, in_use, commit_q, emit_q and both clock gates beside those
set rewired {}
set gates {}
set age_cells [read_patch $patch_dir/mdec_eco_age.v]
set gate_cells [read_patch $patch_dir/mdec_eco_gate.v]
for {set e 0} {$e < $engines} {incr e} {
  set c [expr {$e / 8}]
  set engine "u_engines.u_engine\[$e\]"
  set bit0 [expr {$c * $event_bits}]
  set stale [odb::dbNet_create $block "eco_retire.engine$e.match_stale"]
  set expired [odb::dbNet_create $block "eco_retire.engine$e.expired"]
  set ports [dict create match_far $far5($c) event_far $far7($c) match_stale $stale expired $expired]
  set time_registers {}
  for {set k 0} {$k < 15} {incr k} {
    dict set ports "match_time\[$k\]" [q "u_engines.event5\[[expr {$bit0 + $k}]\]"]
    dict set ports "event_time\[$k\]" [q "u_engines.event7\[[expr {$bit0 + $k}]\]"]
    dict set ports "last_time\[$k\]" [q "$engine.last_time\[$k\]"]
    lappend time_registers "$engine.last_time\[$k\]"
  }
  dict set ports "match_time\[15\]" $high5($c)
  dict set ports "event_time\[15\]" $high7($c)
  dict set ports "last_time\[15\]" $last_high($e)
  dict set ports event_valid [q "u_engines.event7\[[expr {$bit0 + $event_bits - 1}]\]"]
  dict set ports in_use [q "$engine.in_use"]
  lay_patch $age_cells eco_retire.engine$e.age $ports [area_of $time_registers]

  set ports [dict create match_stale $stale expired $expired spawn_en $spawn($e)]
  set targets [list \
    match $engine.match_q D \
    in_use $engine.in_use D \
    commit $engine.commit_q D \
    emit $engine.emit_q D \
    state $engine.u_state_gate.u_cell GATE \
    life $engine.u_life_gate.u_cell GATE]
  foreach {port name pin} $targets {
    set inst [register $name]
    set suffix [expr {$port in {state life} ? "en" : "d"}]
    set iterm [$inst findITerm $pin]
    dict set ports ${port}_${suffix}_old [$iterm getNet]
    set out [odb::dbNet_create $block "eco_retire.engine$e.${port}_$suffix"]
    dict set ports ${port}_$suffix $out
    lappend rewired [list $e [$inst getName] $pin [[$iterm getNet] getName] [$out getName]]
    rewire $iterm $out
  }
  set first_added [llength $added]
  lay_patch $gate_cells eco_retire.engine$e.gate $ports [area_of [lmap {port name pin} $targets { set name }]]
  lappend gates {*}[lrange $added $first_added end]
}
puts "eco: $patch_cells patch cells laid"

# Spare cells
# Groups of gates with their inputs on a tie cell, for a later metal-only
# fix: a row along the engine band and one along the bank channel between
# the first two SRAM rows. No flops, since a spare flop with a tied clock
# would be an unclocked register.
set spare_kit {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 2}
set core [$block getCoreArea]
set rows {}
set top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend rows [list [$box yMin] [$box yMax]]
  set top [expr {max($top, [$box yMax])}]
}
set rows [lsort -integer -index 0 -unique $rows]
set channel_y [expr {([lindex $rows 0 1] + [lindex $rows 1 0]) / 2}]
set band_y [expr {($top + [$core yMax]) / 2}]
set spare_points {}
foreach {y count} [list $band_y 12 $channel_y 8] {
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $count)}]
    lappend spare_points [list $x $y]
  }
}
set spare_cells 0
set spare_area 0.0
set group 0
foreach point $spare_points {
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare$group.tie"]
  $tie setLocation {*}$point
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block "spare$group.low"]
  [$tie findITerm L_LO] connect $low
  touch $low
  set members [list $tie]
  foreach {master_name count} $spare_kit {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "spare$group.[string map {sg13g2_ {}} $master_name]_$i"]
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setDoNotTouch 1
    lappend added $inst
    incr spare_cells
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
  incr group
}
puts [format "eco: %d spare groups, %d cells, %.1f um2" $group $spare_cells $spare_area]

# Legalize
# Only new cells move. Every 1.0 cell is locked around the legalizer and
# placed again after it.
set is_added [dict create]
foreach inst $added { dict set is_added [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The placer then spreads them over free sites nearby.
global_placement -incremental -density 0.7

# Each gate that drives a pin of the 1.0 netlist goes next to that pin, since
# it adds its delay to the engine's own late paths.
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [dict exists $is_added [[$load getInst] getName]]} continue
      $inst setLocation {*}[[$load getInst] getLocation]
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# Route the touched nets
foreach net [dict values $touched] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $eco_dir/retire_drc.rpt -verbose 0

# The router's first passes on the touched nets alone stop with violations
# left over the SRAMs in the middle of the strip, where the new nets of
# engines 0 to 7 cross to their time registers. Ripping up the nets around
# those violations closes the route but lengthens the long release 1.0 nets
# across those SRAMs (runs/2026-12-22-retire-eco.rst). So every signal net
# is then routed again from a new global route, with every cell in place.
set violations [regexp -all -line {^violation type} [read [set drc [open $eco_dir/retire_drc.rpt r]]]]
close $drc
set rerouted [dict size $touched]
if {$violations > 0} {
  puts "eco: $violations violations after the route of the touched nets, every signal net routed again"
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  remove_fillers
  global_route -congestion_report_file $eco_dir/retire_congestion.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $eco_dir/retire_drc.rpt -verbose 0
}

puts "eco: [llength $added] cells added, $rerouted nets routed again"

# Scan chains in shift order, traced from scan_in
set chain_file [open $eco_dir/scan_chains.txt w]
puts $chain_file "# generated by eco/retire.tcl: chain, position from scan_in, flop"
set lengths {}
for {set index 0} {$index < $scan_groups * $scan_chains_per_group} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  while {1} {
    set found [chain_load $net]
    if {$found eq ""} { error "eco: chain $index ends at [$net getName]" }
    set inst [[lindex $found 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    puts $chain_file "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $position
}
close $chain_file
puts "eco: chain lengths [join $lengths { }]"

# Pins that the patch took over, with their 1.0 nets, for the equivalence
# check's failing case
set map_file [open $eco_dir/retire_pins.txt w]
puts $map_file "# generated by eco/retire.tcl: engine, instance, pin, 1.0 net, patch net"
foreach entry $rewired { puts $map_file $entry }
close $map_file

write_db $eco_dir/retire.odb
write_def $eco_dir/retire.def
