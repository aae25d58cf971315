# Spare cells for metal-only fixes
# Each group sits at the registers of one engine or map bank and is
# legalised into free sites there. Inputs are tied low through two tie cells,
# so that no tie drives more than the kit's fanout limit of 8. Spare flops are
# left out, because a flop outside the scan chains would break full scan and
# would need a clock.
set spare_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2
  sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_mux2_2
}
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

# Groups
set tie_master [$db findMaster sg13g2_tielo]
set dbu [$block getDbUnitsPerMicron]
set spare_cells 0
set spare_area 0.0
set group 0
foreach anchor $spare_anchors {
  if {$count($anchor) == 0} {
    error "spares: no placed cell in $anchor"
  }
  set x [expr {$sum_x($anchor) / $count($anchor)}]
  set y [expr {$sum_y($anchor) / $count($anchor)}]
  set cells {}
  set lows {}
  foreach side {0 1} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$side]
    set net [odb::dbNet_create $block spare_${group}_low$side]
    [$tie findITerm L_LO] connect $net
    lappend cells $tie
    lappend lows $net
  }
  set inputs 0
  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      $iterm connect [lindex $lows [expr {$inputs < 7 ? 0 : 1}]]
      incr inputs
    }
    incr index
  }
  foreach net $lows {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
  incr group
}
global_connect
detailed_placement
puts "spares: $group groups, $spare_cells cells, [format %.1f $spare_area] um2"
