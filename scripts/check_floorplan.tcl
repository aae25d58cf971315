# Holds a placed DEF to the floorplan and scan targets: openroad -exit scripts/check_floorplan.tcl
# The DEF is $CHECK_DEF (default build/flow/place.def).
source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place.def"}]
set signoff_config signoff/perdido_mdec.common.toml

# Targets
# The outline is fixed in the settings at 62% of the area placed at RTL
# freeze. Repair after placement may move the figure by about half a point,
# and the changes after the freeze add cells on the same outline (plan.rst).
set aspect_ratio 4.0
set utilization_range {61.5 63.5}
set channel_tolerance 10.0
set tap_tolerance [expr {$strap_pitch / 2.0}]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} { puts "ok   $text" }
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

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
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set centre [expr {($core_lx + $core_ux) / 2.0}]

# Outline
set drawn [list [um [$die xMin]] [um [$die yMin]] $die_width $die_height]
foreach {name given settled} [list die $drawn $die_area core [list $core_lx $core_ly $core_ux $core_uy] $core_area] {
  set differs 0
  foreach a $given b $settled { if {abs($a - $b) > 0.001} { set differs 1 } }
  if {$differs} { fail "$name is $given, not $settled as the settings give" } else { pass "$name $given um" }
}
set ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
if {abs($ratio - $aspect_ratio) > 0.05} {
  fail [format "core outline %.3f:1, not %.1f:1" $ratio $aspect_ratio]
} else {
  pass [format "core outline %.2f x %.2f um, %.3f:1" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $ratio]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
lassign $utilization_range utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.2f%%, not within %.1f to %.1f%%" $utilization $utilization_low $utilization_high]
} else {
  pass [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), within %.1f to %.1f%%" \
    $utilization $cell_area $macro_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}] \
    $utilization_low $utilization_high]
}
if {$unplaced > 0} { fail "$unplaced instances unplaced" } else { pass "every instance placed" }

# Macros by role
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set plain [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set place [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
  if {[regexp {u_bank\[([0-7])\]\..*u_(last|period)\.} $plain -> bank map]} {
    dict set macros $map$bank $place
  } elseif {[regexp {u_frame\..*u_hist\[([01])\]} $plain -> index]} {
    dict set macros hist$index $place
  } elseif {[regexp {u_report\..*u_fifo\[([01])\]} $plain -> index]} {
    dict set macros fifo$index $place
  } else {
    fail "macro $plain has no role in the floorplan"
  }
}
set roles {}
foreach bank {0 1 2 3 4 5 6 7} { lappend roles last$bank period$bank }
lappend roles hist0 hist1 fifo0 fifo1
foreach role $roles {
  if {![dict exists $macros $role]} { fail "macro $role missing" }
}
if {[dict size $macros] != [llength $roles]} {
  fail "[dict size $macros] macros, the floorplan has [llength $roles]"
  puts "checks: $failures failed"
  exit 1
}
proc macro {role field} {
  upvar macros macros
  lindex [dict get $macros $role] [lsearch {orient lx ly ux uy inst} $field]
}

# Orientations
# MX is FS in DEF: pins up. R0 is N: pins down.
set pins_up {last0 last1 last2 last3 last4 last5 last6 period6 hist0 fifo0 last7 period7}
foreach role $roles {
  set wanted [expr {$role in $pins_up ? "MX" : "R0"}]
  if {[macro $role orient] ne $wanted} {
    fail "$role is [macro $role orient], not $wanted"
  }
}
pass "orientations checked for [llength $roles] macros"

# Rows
# Row A on the south edge of the core, row B across the bank channel, row C
# back to back with B, and each 64x64 partner above its pair.
foreach bank {0 1 2 3 4 5} {
  set channel [expr {[macro period$bank ly] - [macro last$bank uy]}]
  if {abs([macro last$bank ly] - $core_ly) > 0.01} { fail "last$bank is not on the south edge of the core" }
  if {abs([macro last$bank lx] - [macro period$bank lx]) > 0.01} { fail "last$bank and period$bank are not one above the other" }
  if {abs($channel - $bank_channel) > $channel_tolerance} {
    fail [format "bank %d channel %.1f um, not %.0f +- %.0f" $bank $channel $bank_channel $channel_tolerance]
  }
}
set row_b_top [macro period0 uy]
foreach role {last6 period6 hist0 fifo0 last7 period7} {
  if {abs([macro $role uy] - [macro last6 uy]) > 0.01} { fail "$role is not on the top line of row C" }
}
set back [expr {[macro last6 ly] - $row_b_top}]
if {$back < $halo - 0.01 || $back > $back_to_back_gap + $row_height} {
  fail [format "rows B and C %.1f um apart, not back to back" $back]
}
foreach {partner pair} {hist1 hist0 fifo1 fifo0} {
  set channel [expr {[macro $partner ly] - [macro $pair uy]}]
  if {abs([macro $partner lx] - [macro $pair lx]) > 0.01 || $channel < 2 * $halo} {
    fail [format "%s is not above %s across a channel (%.1f um)" $partner $pair $channel]
  }
}
foreach role {last0 last1 last2 period0 period1 period2 last6 period6 hist0 hist1} {
  if {[macro $role ux] > $centre - $spine_width / 2.0 + 0.01} { fail "$role reaches into the spine or the east half" }
}
foreach role {last3 last4 last5 period3 period4 period5 fifo0 fifo1 last7 period7} {
  if {[macro $role lx] < $centre + $spine_width / 2.0 - 0.01} { fail "$role reaches into the spine or the west half" }
}
pass "rows and spine checked"

# Keep-outs
# Macros stand at least one halo apart, and no cell stands in a halo.
set names [dict keys $macros]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    set dx [expr {max([macro $first lx], [macro $second lx]) - min([macro $first ux], [macro $second ux])}]
    set dy [expr {max([macro $first ly], [macro $second ly]) - min([macro $first uy], [macro $second uy])}]
    if {max($dx, $dy) < $halo - 0.01} {
      fail [format "%s and %s are %.1f um apart, under a halo" $first $second [expr {max($dx, $dy)}]]
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {role place} $macros {
    lassign $place orient lx ly ux uy
    if {$x > $lx - $halo && $x < $ux + $halo && $y > $ly - $halo && $y < $uy + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] stands in the halo of $role" }
    }
  }
}
if {$intruders == 0} { pass "no cell in a macro halo of $halo um" } elseif {$intruders > 5} { fail "[expr {$intruders - 5}] more cells in halos" }

# Pin sides
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(clk|rst_n|evt_)} $name]} {
    set side south
    set right [expr {$y < 1.0 && abs($x - $centre) <= $spine_width / 2.0}]
  } elseif {[regexp {^rpt_} $name]} {
    set side north
    set right [expr {$y > $die_height - 1.0 && abs($x - $centre) <= $spine_width}]
  } elseif {[regexp {^(test_|scan_)} $name]} {
    set side west
    set right [expr {$x < 1.0}]
  } else {
    set side none
    set right 0
  }
  if {!$right} {
    incr misplaced
    fail [format "pin %s at %.2f %.2f is not on its %s edge" $name $x $y $side]
  }
}
if {$misplaced == 0} { pass "pins on their edges" }

# Layers
# No signal shape above TopMetal1 and no shape at all on TopMetal2.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { incr high }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { incr high }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
if {$high > 0} { fail "$high shapes above TopMetal1" } else { pass "nothing above TopMetal1" }

# Tap sites
# Five pins a rail on TopMetal1 in the north margin, at tenths 1, 3, 5, 7
# and 9 of the width, and the same points as the sign-off power sources.
set sources {}
if {![file readable $signoff_config]} {
  fail "cannot read $signoff_config"
} else {
  set channel [open $signoff_config r]
  set text [read $channel]
  close $channel
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net\\s*=\\s*\\\[(\[^\n\]*)\\\]" $text -> list]} {
      fail "$signoff_config has no power sources for $net"
      continue
    }
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list] {
      dict lappend sources $net [list $layer $x $y]
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set sites {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend sites [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  if {[llength $sites] != [llength $tap_fractions]} {
    fail "$net has [llength $sites] tap sites, not [llength $tap_fractions]"
    continue
  }
  set sites [lsort -real -index 1 $sites]
  foreach site $sites fraction $tap_fractions {
    lassign $site layer lx ly ux uy
    set x [expr {($lx + $ux) / 2.0}]
    if {$layer ne "TopMetal1"} { fail "$net tap on $layer" }
    if {abs($x - $fraction * $die_width) > $tap_tolerance} {
      fail [format "%s tap at x %.2f, not near %.2f" $net $x [expr {$fraction * $die_width}]]
    }
    if {$uy < $core_uy - 40.0} { fail [format "%s tap at y %.2f is not at the north edge" $net $uy] }
    set matched 0
    if {[dict exists $sources $net]} {
      foreach source [dict get $sources $net] {
        lassign $source source_layer sx sy
        if {$source_layer eq $layer && $sx >= $lx && $sx <= $ux && $sy >= $ly && $sy <= $uy} { set matched 1 }
      }
    }
    if {!$matched} { fail [format "%s tap at %.2f %.2f is no power source in %s" $net $x [expr {($ly + $uy) / 2.0}] $signoff_config] }
  }
  if {[dict exists $sources $net] && [llength [dict get $sources $net]] != [llength $tap_fractions]} {
    fail "$signoff_config feeds $net at [llength [dict get $sources $net]] points"
  }
}
pass "tap sites checked"

# Scan flops
# Every flop outside the divider, the synchronizers and the TCK domain is a
# scan flop with its enable on scan_en.
set scan_flops 0
set plain_flops 0
set loose 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { incr loose }
  } elseif {[string match sg13g2_dfrbp* $master]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set on_port 0
    foreach bterm [$clock_net getBTerms] {
      if {[$bterm getName] in $scan_clocks_excluded} { set on_port 1 }
    }
    if {!$on_port} {
      incr plain_flops
      if {$plain_flops <= 5} { fail "[$inst getName] on a group clock is no scan flop" }
    }
  }
}
if {$scan_flops == 0} { fail "no scan flops" }
if {$loose > 0} { fail "$loose scan flops without a scan enable" }
pass "$scan_flops scan flops, $plain_flops plain flops on group clocks"

# Chains
# Each chain runs from scan_in[c] through scan data pins to scan_out[c],
# through buffers only. Before stitching no scan input drives anything.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[chain_loads [$out getNet]] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
  }
  return $found
}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {[llength [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]] > 0} { incr stitched }
}
if {$stitched == 0} {
  puts "note chains not stitched yet, so their lengths are not judged"
} else {
  set lengths {}
  set seen 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set loads [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {1} {
      if {[llength $loads] != 1} {
        fail "chain $chain has [llength $loads] next stages after $length flops"
        break
      }
      set next [lindex $loads 0]
      if {[string match scan_out* $next]} {
        if {$next ne "scan_out\[$chain\]"} { fail "chain $chain ends at $next" }
        break
      }
      incr length
      if {$length > $scan_flops} {
        fail "chain $chain does not end"
        break
      }
      set loads [chain_loads [[$next findITerm Q] getNet]]
    }
    lappend lengths $length
    incr seen $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$seen != $scan_flops} { fail "chains hold $seen of $scan_flops scan flops" }
  if {$longest - $shortest > 0.02 * $longest} {
    fail "chain lengths $shortest to $longest differ by over 2%"
  } else {
    pass "16 chains of $shortest to $longest flops"
  }
}

puts "checks: $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
