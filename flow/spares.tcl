# Spare cells for metal-only fixes
# Each group sits at the registers of one engine or map bank and is
# legalised into free sites there. Gate inputs are tied low through two tie
# cells, so that no tie drives more than the kit's fanout limit of 8.
set spare_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2
  sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_mux2_2
}
set spare_flop_master sg13g2_sdfrbp_1
set spare_flop_count 2
set spare_anchors {}
foreach engine {2 6 10 14 18 22 26 30 34 38 42 46} {
  lappend spare_anchors "u_engines.u_engine\[$engine\]"
}
foreach bank {0 1 2 3 4 5 6 7} {
  lappend spare_anchors "u_bank\[$bank\]"
}

# Anchor points: the mean place of each unit's cells
set block [ord::get_db_block]
set db [ord::get_db]
foreach anchor $spare_anchors {
  set sum_x($anchor) 0
  set sum_y($anchor) 0
  set count($anchor) 0
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_engines\.u_engine\[[0-9]+\]|u_bank\[[0-9]+\])\.} $name -> unit]} {
    continue
  }
  if {![info exists count($unit)]} {
    continue
  }
  set location [$inst getLocation]
  incr sum_x($unit) [lindex $location 0]
  incr sum_y($unit) [lindex $location 1]
  incr count($unit)
}

# Scan flops straight on a group clock
# A spare flop takes its clock and scan enable from the nearest of these,
# so the scan stage regroups and stitches it like any other single flop.
set group_clocks {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set mux [$block findInst [format $scan_group_mux $group]]
  if {$mux eq "NULL"} {
    error "spares: no group clock mux [format $scan_group_mux $group]"
  }
  lappend group_clocks [[$mux findITerm X] getNet]
}
set scan_masters [dict values $scan_twins]
set neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ni $group_clocks} {
    continue
  }
  lappend neighbours [list {*}[$inst getLocation] $inst]
}
if {[llength $neighbours] == 0} {
  error "spares: no scan flop sits straight on a group clock"
}

# Groups
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set flop_master [$db findMaster $spare_flop_master]
set dbu [$block getDbUnitsPerMicron]
set spare_cells 0
set spare_flops 0
set spare_area 0.0
set group 0
foreach anchor $spare_anchors {
  if {$count($anchor) == 0} {
    error "spares: no placed cell in $anchor"
  }
  set x [expr {$sum_x($anchor) / $count($anchor)}]
  set y [expr {$sum_y($anchor) / $count($anchor)}]
  set kept {}
  set tie_nets {}
  foreach side {0 1} {
    set tie [odb::dbInst_create $block $low_master spare_${group}_tie$side]
    set net [odb::dbNet_create $block spare_${group}_low$side]
    [$tie findITerm L_LO] connect $net
    lappend kept $tie
    lappend tie_nets $net
  }
  set inputs 0
  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$inputs < 7 ? 0 : 1}]]
      incr inputs
    }
    incr index
  }

  # Flops
  # D joins the last gate inputs on the second low tie, which then drives 8,
  # and RESET_B is held high by a third tie. SCD loops back to Q until the
  # scan stage stitches the chains, as on every other scan flop.
  set nearest {}
  set distance {}
  foreach neighbour $neighbours {
    lassign $neighbour flop_x flop_y flop
    set here [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance eq "" || $here < $distance} {
      set distance $here
      set nearest $flop
    }
  }
  set high [odb::dbInst_create $block $high_master spare_${group}_tie2]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  [$high findITerm L_HI] connect $high_net
  lappend kept $high
  lappend tie_nets $high_net
  set flops {}
  for {set flop_index 0} {$flop_index < $spare_flop_count} {incr flop_index} {
    set flop [odb::dbInst_create $block $flop_master spare_${group}_$index]
    set out [odb::dbNet_create $block spare_${group}_q$index]
    [$flop findITerm D] connect [lindex $tie_nets 1]
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SCE] connect [[$nearest findITerm SCE] getNet]
    [$flop findITerm Q] connect $out
    [$flop findITerm SCD] connect $out
    lappend flops $flop
    incr index
  }

  # Ties and gates are kept from repair. The flops are left free, because
  # the clock tree builder stops on a do-not-touch sink (ODB-0370).
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst [concat $kept $flops] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  incr spare_flops [llength $flops]
  incr group
}
global_connect
detailed_placement
puts "spares: $group groups, $spare_cells cells with $spare_flops scan flops, [format %.1f $spare_area] um2"
