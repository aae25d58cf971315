# Wires of the engine band in a placed DEF: openroad -exit scripts/engine_band.tcl
# The DEF is $BAND_DEF (default build/flow/place.def).
source flow/settings.tcl
set def_file [expr {[info exists ::env(BAND_DEF)] ? $::env(BAND_DEF) : "$build_dir/place.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }
# Repeaters are buffers, and the inverters that repair put in by name
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $master]} { return 1 }
  expr {[string match {sg13g2_inv_*} $master] && [regexp {^(rebuffer|fanout|load_slew|split)} [$inst getName]]}
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Half perimeter of every net
set total_hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    set hpwl($net) 0
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl($net) [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  incr total_hpwl $hpwl($net)
}

# Signal trees
# A tree starts at a register output and goes on through the buffers that
# repair put in, so its wire counts the same however it was buffered.
proc tree {net} {
  set wire 0
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    incr wire $::hpwl($current)
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $wire $sinks
}

# Broadcast nets leave the classifier or a cluster winner for every cluster.
# Event operand nets leave a cluster register for the engines of its cluster.
set classes {
  broadcast {^u_classifier\.cls_|^u_engines\.best_(valid|dist)\[}
  operand {^u_engines\.(event5|event7|far5|far7|time_high5|time_high7|near_radius|close_radius|retire_after)\[}
}
foreach {class pattern} $classes {
  set count($class) 0
  set wire($class) 0
  set worst($class) 0
  set worst_name($class) ""
  set longest($class) 0
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set class ""
  foreach {candidate pattern} $classes {
    if {[regexp $pattern $name]} { set class $candidate }
  }
  if {$class eq "" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [tree [$iterm getNet]] tree_wire sinks
    if {![llength $sinks]} continue
    lassign [pin_xy $iterm] x0 y0
    set reach 0
    foreach sink $sinks {
      lassign [pin_xy $sink] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $reach} { set reach $distance }
    }
    incr count($class)
    incr wire($class) $tree_wire
    if {$tree_wire > $worst($class)} {
      set worst($class) $tree_wire
      set worst_name($class) "$name/[[$iterm getMTerm] getName]"
    }
    if {$reach > $longest($class)} { set longest($class) $reach }
  }
}
foreach {class pattern} $classes {
  if {$count($class) == 0} {
    puts "FAIL engine_band: no $class net found"
    exit 1
  }
  puts [format "engine_band: %s nets %d, wire %.0f um, worst tree %.0f um (%s), farthest sink %.0f um" \
    $class $count($class) [expr {double($wire($class)) / $dbu}] [expr {double($worst($class)) / $dbu}] \
    $worst_name($class) [expr {double($longest($class)) / $dbu}]]
}
puts [format "engine_band: all signal nets %.0f um" [expr {double($total_hpwl) / $dbu}]]

# Engine cells below the band
# The band starts at the halo over row C, and between the two small partner
# SRAMs only above their halo.
set band_ly 0.0
set partner_lx 1e9
set partner_ux 0
set partner_uy 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  if {[regexp {u_hist\[1\]|u_fifo\[1\]} $name]} {
    set partner_lx [expr {min($partner_lx, [$box xMin] / double($dbu) - $halo)}]
    set partner_ux [expr {max($partner_ux, [$box xMax] / double($dbu) + $halo)}]
    set partner_uy [expr {max($partner_uy, [$box yMax] / double($dbu) + $halo)}]
  } else {
    set band_ly [expr {max($band_ly, [$box yMax] / double($dbu) + $halo)}]
  }
}
if {$partner_uy == 0 || $band_ly == 0} {
  puts "FAIL engine_band: no SRAM rows found"
  exit 1
}
set engine_cells 0
set below 0
array set cluster_below {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^u_engines\.u_engine\[([0-9]+)\]\.} $name -> engine]} continue
  incr engine_cells
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set floor [expr {$x > $partner_lx && $x < $partner_ux ? $partner_uy : $band_ly}]
  if {$y < $floor} {
    incr below
    set cluster [expr {$engine / 8}]
    if {![info exists cluster_below($cluster)]} { set cluster_below($cluster) 0 }
    incr cluster_below($cluster)
  }
}
if {$engine_cells == 0} {
  puts "FAIL engine_band: no engine cell found"
  exit 1
}
set by_cluster {}
foreach cluster [lsort -integer [array names cluster_below]] {
  lappend by_cluster "cluster $cluster: $cluster_below($cluster)"
}
puts [format "engine_band: engine cells %d, below the band %d (band from y %.2f um, %.2f um between x %.2f and %.2f) %s" \
  $engine_cells $below $band_ly $partner_uy $partner_lx $partner_ux [join $by_cluster {, }]]

# Power at the slow corner with the analysis tool's default activity
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_power
