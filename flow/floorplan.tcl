# Floorplan: outline, macros, pins, scan flops and power grid
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}
puts [format "floorplan: cells %.0f um2, scan allowance %.0f um2 for %d flops, macros %.0f um2" \
  $cell_area $scan_extra $flops $macro_area]

# Outline
lassign $die_area die_lx die_ly die_width die_height
lassign $core_area core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "floorplan: the core of $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {round($rows)}] [expr {round($sites)}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]]

# Width that the macro rows need
# Each half holds three macros, two halos apart and one halo from the outer
# edge, and the spine lies between the halves.
set wide_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set small_master [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set macro_width [um [$wide_master getWidth]]
set macro_height [um [$wide_master getHeight]]
set small_height [um [$small_master getHeight]]
set rows_width [expr {2 * (3 * $macro_width + 5 * $halo) + $spine_width}]
if {$core_width < $rows_width} {
  error [format "floorplan: the macro rows need %.1f um, more than the core's %.1f um" $rows_width $core_width]
}
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
set core [$block getCoreArea]
set moved 0
foreach {given edge} [list $core_lx [$core xMin] $core_ly [$core yMin] $core_ux [$core xMax] $core_uy [$core yMax]] {
  if {abs([um $edge] - $given) > 0.001} { set moved 1 }
}
if {$moved} {
  error "floorplan: the core was moved to [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
}

# Routing tracks
# Metal1 to Metal5 take the cells' own grid: 0.48 um across and 0.42 um
# along the rows, so every pin of a cell is on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Macro slots
# Slot k of a half counts from the outer edge in the west and from the spine
# in the east. The gap between macros is twice the one at the outer edge.
set centre [expr {($core_lx + $core_ux) / 2.0}]
set spine_lx [expr {$centre - $spine_width / 2.0}]
set spine_ux [expr {$centre + $spine_width / 2.0}]
set gap [expr {($spine_lx - $core_lx - 3 * $macro_width) / 2.5}]
proc slot_x {side slot} {
  upvar core_lx core_lx spine_ux spine_ux gap gap macro_width macro_width
  if {$side eq "west"} {
    return [expr {$core_lx + $gap / 2.0 + $slot * ($macro_width + $gap)}]
  }
  return [expr {$spine_ux + $slot * ($macro_width + $gap)}]
}
proc on_row {y} {
  upvar core_ly core_ly row_height row_height
  expr {$core_ly + ceil(($y - $core_ly) / $row_height - 0.001) * $row_height}
}
set row_a $core_ly
set row_b [on_row [expr {$row_a + $macro_height + $bank_channel}]]
set row_c [on_row [expr {$row_b + $macro_height + $back_to_back_gap}]]
set row_partner [on_row [expr {$row_c + $macro_height + $partner_channel}]]
puts [format "floorplan: macro gap %.1f um, rows A %.1f B %.1f C %.1f partners %.1f, engine band %.1f um" \
  $gap $row_a $row_b $row_c $row_partner [expr {$core_uy - $row_partner - $small_height - $halo}]]

# Each macro's place: row, side, slot and orientation
# A 64x64 in row C sits at the top of the row, so that its pins face its
# partner across the channel.
set plan {}
foreach bank {0 1 2 3 4 5} {
  set side [expr {$bank < 3 ? "west" : "east"}]
  set slot [expr {$bank % 3}]
  dict set plan last$bank [list $row_a $side $slot MX]
  dict set plan period$bank [list $row_b $side $slot R0]
}
dict set plan last6 [list $row_c west 0 MX]
dict set plan period6 [list $row_c west 1 MX]
set row_c_top [expr {$row_c + $macro_height - $small_height}]
dict set plan hist0 [list $row_c_top west 2 MX]
dict set plan hist1 [list $row_partner west 2 R0]
dict set plan fifo0 [list $row_c_top east 0 MX]
dict set plan fifo1 [list $row_partner east 0 R0]
dict set plan last7 [list $row_c east 1 MX]
dict set plan period7 [list $row_c east 2 MX]

# Macros, found by master and name
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[regexp {u_bank\[([0-7])\]\..*u_(last|period)\.} $plain -> bank map]} {
    set key $map$bank
  } elseif {[regexp {u_frame\..*u_hist\[([01])\]} $plain -> index]} {
    set key hist$index
  } elseif {[regexp {u_report\..*u_fifo\[([01])\]} $plain -> index]} {
    set key fifo$index
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
  if {[dict exists $placed $key]} { error "floorplan: $name and [dict get $placed $key] both match $key" }
  lassign [dict get $plan $key] y side slot orient
  set sites_in [expr {([slot_x $side $slot] - $core_lx) / $site_width}]
  set sites_in [expr {$side eq "west" ? floor($sites_in) : ceil($sites_in)}]
  set x [expr {$core_lx + $sites_in * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  dict set placed $key $name
  puts [format "floorplan: %-8s %-44s %s at %.2f %.2f" $key $name $orient $x $y]
}
if {[dict size $placed] != [dict size $plan]} {
  error "floorplan: placed [dict size $placed] of [dict size $plan] macros"
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Events and clock at the south centre, reports at the north centre, test
# and scan on the west edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}
proc place_edge {edge names centre pitch} {
  upvar die_width die_width die_height die_height
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $along $die_height] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -force_to_die_boundary }
    }
    incr index
  }
}
set south_pins [port_names {clk rst_n evt_*}]
set north_pins [port_names {rpt_*}]
set west_pins [port_names {test_* scan_*}]
place_edge south $south_pins $centre [dict get $pin_pitch south]
place_edge north $north_pins $centre [dict get $pin_pitch north]
place_edge west $west_pins [expr {$die_height / 2.0}] [dict get $pin_pitch west]
set pin_count [expr {[llength $south_pins] + [llength $north_pins] + [llength $west_pins]}]
if {$pin_count != [llength [$block getBTerms]]} {
  error "floorplan: placed $pin_count of [llength [$block getBTerms]] pins"
}

# Scan flops
# Every flop on a group clock is replaced by its scan twin, which has two
# more pins, under the same name. SE is wired to scan_en now, so that
# placement builds its buffer tree, and SI to the flop's own Q until the
# chains are stitched in placement order.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set on_port 0
  foreach bterm [$clock_net getBTerms] {
    if {[$bterm getName] in $scan_clocks_excluded} { set on_port 1 }
  }
  if {$on_port} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $pins Q]
  incr swapped
}
puts "floorplan: $swapped of $flops flops swapped for scan flops"

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
# Each rail meets a strap through a via stack. Across the full width of a
# strap, the stack's landing pads on Metal2 to Metal5 would block every
# track under it at every rail of its net, a quarter of the vertical tracks
# of Metal2 and Metal4, and the global route's overflow sat under the straps.
# The stack is held to $strap_via_columns columns of cuts in the middle of
# the strap, which leaves the rest of the tracks under it to the routes.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $strap_via_columns

# Column straps
# The regular straps take no account of the columns between the macros, and
# where a rail has none over a column, pdngen fills in a narrow strap that
# stops at the macro rows. Each such rail gets a strap of its own instead,
# from the south edge to the north join. It keeps to the halo where it can
# and overlaps the rows by column_overlap alone, because pdngen then
# stretches the rails out to it and its via stacks stay clear of the pins of
# the column's cells.
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box xMax]] + $halo}]]
}
# The strips at the core edges hold a few cells only, and keep the straps
# that pdngen fills in there.
set columns {}
set edge ""
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span lx ux
  if {$edge ne "" && $lx > $edge} { lappend columns [list $edge $lx] }
  set edge [expr {$edge eq "" ? $ux : max($edge, $ux)}]
}

proc regular_straps {net lx ux} {
  upvar core_lx core_lx core_ux core_ux strap_offset strap_offset strap_pitch strap_pitch strap_width strap_width
  set first [expr {$core_lx + $strap_offset + ($net eq "VSS" ? $strap_pitch / 2.0 : 0.0)}]
  set straps {}
  for {set centre $first} {$centre - $strap_width / 2.0 < $ux} {set centre [expr {$centre + $strap_pitch}]} {
    if {$centre + $strap_width / 2.0 > $lx && $centre + $strap_width / 2.0 <= $core_ux} {
      lappend straps [list [expr {$centre - $strap_width / 2.0}] [expr {$centre + $strap_width / 2.0}]]
    }
  }
  return $straps
}
proc overlap {span lx ux} {
  expr {max(0.0, min([lindex $span 1], $ux) - max([lindex $span 0], $lx))}
}
# Stretches of lx to ux clear of every span given by column_spacing
proc free_stretches {lx ux spans} {
  upvar column_spacing spacing
  set stretches [list [list $lx $ux]]
  foreach span $spans {
    set cut_lx [expr {[lindex $span 0] - $spacing}]
    set cut_ux [expr {[lindex $span 1] + $spacing}]
    set kept {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$cut_ux <= $a || $cut_lx >= $b} { lappend kept $stretch; continue }
      if {$cut_lx > $a} { lappend kept [list $a $cut_lx] }
      if {$cut_ux < $b} { lappend kept [list $cut_ux $b] }
    }
    set stretches $kept
  }
  return $stretches
}

set column_straps {}
foreach column $columns {
  lassign $column lx ux
  set reach_lx [expr {$lx - $halo}]
  set reach_ux [expr {$ux + $halo}]
  set regular {}
  set taken {}
  foreach net {VDD VSS} {
    set straps [regular_straps $net [expr {$reach_lx - $strap_width}] [expr {$reach_ux + $strap_width}]]
    dict set regular $net $straps
    set taken [concat $taken $straps]
  }
  foreach net {VDD VSS} {
    set reached 0
    foreach span [dict get $regular $net] {
      if {[overlap $span $lx $ux] > 0.0} { set reached 1 }
    }
    if {$reached} continue

    # The strap goes to the side of the stretch with the most halo.
    set best {}
    foreach stretch [free_stretches $reach_lx $reach_ux $taken] {
      lassign $stretch a b
      set width [expr {min($column_strap_width, $b - $a)}]
      if {[overlap $stretch $lx $ux] < $column_overlap || $width < $column_strap_min} continue
      set west [expr {max($a, $lx + $column_overlap - $width)}]
      set east [expr {min($b, $ux - $column_overlap + $width)}]
      if {$lx - $a >= $b - $ux} {
        set strap [list $west [expr {$west + $width}]]
      } else {
        set strap [list [expr {$east - $width}] $east]
      }
      set halo_part [expr {$width - [overlap $strap $lx $ux]}]
      if {$best eq "" || $halo_part > [lindex $best 0]} { set best [list $halo_part {*}$strap] }
    }
    if {$best eq ""} { error [format "floorplan: no room for a %s strap in the column at %.2f to %.2f um" $net $lx $ux] }
    lassign $best halo_part a b
    lappend column_straps [list $net $a $b]
    lappend taken [list $a $b]
  }
}

set column_shapes {}
foreach strap $column_straps {
  lassign $strap net a b
  set width [expr {floor(100.0 * ($b - $a) + 0.5) / 100.0}]
  set centre [expr {($a + $b) / 2.0}]
  lappend column_shapes [list $net $centre $width]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] \
    -width $width -pitch $strap_pitch -offset [format %.2f [expr {$centre - $core_lx}]] -number_of_straps 1 -extend_to_boundary
  puts [format "floorplan: %s column strap %.2f um wide at %.2f um" $net $width $centre]
}

# Macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, so Metal5 straps
# cross them and meet the TopMetal1 straps above. The grid keeps only a
# small halo, so that the rails at the cut rows still reach the straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# pdngen leaves out a strap that it cannot fit, with no message.
foreach shape $column_shapes {
  lassign $shape net centre width
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      if {abs([$sbox xMin] + [$sbox xMax] - 2 * [dbu $centre]) <= 10 && abs([$sbox getDX] - [dbu $width]) <= 10} {
        set found 1
      }
    }
  }
  if {!$found} { error [format "floorplan: pdngen left out the %s column strap at %.2f um" $net $centre] }
}

# North joins
# Both rails' straps run into the north margin. VSS joins them on Metal5
# across the margin, and VDD on TopMetal1 above that, once the VSS straps
# are cut back below it. The kit asks for a slit in any metal wider than
# 30 um (rule Slt.c), so the Metal5 join is $north_join_height um tall, and
# a Metal4 strip of the same height under it, tied to it by Via4 arrays,
# carries part of the current along the margin to the taps.
set vss_join_ly [expr {$core_uy + 2.0}]
set vss_join_uy [expr {$vss_join_ly + $north_join_height}]
set vss_strap_end [expr {$core_uy + 16.0}]
set vdd_join_ly [expr {$core_uy + 20.0}]
set join_uy [expr {$die_height - 4.0}]
set topmetal1 [[$db getTech] findLayer TopMetal1]
set metal5 [[$db getTech] findLayer Metal5]
set metal4 [[$db getTech] findLayer Metal4]
set via4 [[$db getTech] findLayer Via4]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vss_wire [lindex [$vss getSWires] 0]
if {$north_join_height > 30.0} { error "floorplan: a north join of $north_join_height um needs slits" }
odb::dbSBox_create $vss_wire $metal5 [dbu $core_lx] [dbu $vss_join_ly] [dbu $core_ux] [dbu $vss_join_uy] STRIPE
set vss_straps {}
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal1} continue
    if {[$sbox yMax] <= [dbu $vss_strap_end]} continue
    lappend vss_straps [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax]]
    odb::dbSBox_destroy $sbox
  }
}
foreach strap $vss_straps {
  lassign $strap swire lx ly ux
  odb::dbSBox_create $swire $topmetal1 $lx $ly $ux [dbu $vss_strap_end] STRIPE
}
pdngen -reset
define_pdn_grid -name north -existing
add_pdn_connect -grid north -layers {Metal5 TopMetal1}
pdngen -dont_add_pins
set vdd_wire [lindex [$vdd getSWires] 0]
odb::dbSBox_create $vdd_wire $topmetal1 [dbu $core_lx] [dbu $vdd_join_ly] [dbu $core_ux] [dbu $join_uy] STRIPE
set join_vias 0
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox yMin] >= [dbu $vss_join_ly] - 1} { incr join_vias }
  }
}
puts "floorplan: [llength $vss_straps] VSS straps end at [format %.2f $vss_strap_end] um on $join_vias vias to their join"

# Metal4 under the VSS join
# The north pins' wires cross the margin on Metal2 to Metal4, so the strip
# keeps $north_pin_clearance um clear of the outermost north pins on each
# side (see flow/settings.tcl). A Via4 array of $north_via_columns columns, as tall as the strip
# allows, ties it to the join every $north_via_pitch um.
set pins_lx ""
set pins_ux ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [dbu $die_height]} continue
      if {$pins_lx eq "" || [$box xMin] < $pins_lx} { set pins_lx [$box xMin] }
      if {$pins_ux eq "" || [$box xMax] > $pins_ux} { set pins_ux [$box xMax] }
    }
  }
}
if {$pins_lx eq ""} { error "floorplan: no pin on the north edge" }
set strips [list [list [dbu $core_lx] [expr {$pins_lx - [dbu $north_pin_clearance]}]] \
                 [list [expr {$pins_ux + [dbu $north_pin_clearance]}] [dbu $core_ux]]]
set cut [dbu 0.19]
set cut_pitch [dbu 0.48]
set enclosure [dbu 0.05]
set rows [expr {int(([dbu $north_join_height] - 2 * $enclosure - $cut) / $cut_pitch) + 1}]
set array_w [expr {($north_via_columns - 1) * $cut_pitch + $cut}]
set array_h [expr {($rows - 1) * $cut_pitch + $cut}]
set join_via [odb::dbVia_create $block north_join_via4]
foreach layer [list $metal4 $metal5] {
  odb::dbBox_create $join_via $layer [expr {-$array_w / 2 - $enclosure}] [expr {-$array_h / 2 - $enclosure}] \
    [expr {$array_w / 2 + $enclosure}] [expr {$array_h / 2 + $enclosure}]
}
for {set col 0} {$col < $north_via_columns} {incr col} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {-$array_w / 2 + $col * $cut_pitch}]
    set y [expr {-$array_h / 2 + $row * $cut_pitch}]
    odb::dbBox_create $join_via $via4 $x $y [expr {$x + $cut}] [expr {$y + $cut}]
  }
}
set via_y [expr {([dbu $vss_join_ly] + [dbu $vss_join_uy]) / 2}]
set strip_vias 0
foreach strip $strips {
  lassign $strip lx ux
  odb::dbSBox_create $vss_wire $metal4 $lx [dbu $vss_join_ly] $ux [dbu $vss_join_uy] STRIPE
  set half [expr {$array_w / 2 + $enclosure}]
  for {set x [expr {$lx + [dbu $north_via_pitch] / 2}]} {$x + $half <= $ux} {set x [expr {$x + [dbu $north_via_pitch]}]} {
    odb::dbSBox_create $vss_wire $join_via $x $via_y STRIPE
    incr strip_vias
  }
  puts [format "floorplan: VSS Metal4 strip from %.2f to %.2f um under the join" [um $lx] [um $ux]]
}
puts [format "floorplan: VSS join %.2f um tall, %d Via4 arrays of %d x %d cuts to its Metal4 strips" \
  $north_join_height $strip_vias $north_via_columns $rows]

# Tap sites
# The chip's TopMetal2 lands at fifths of the width, one pin of each rail at
# each site: VDD on its join, VSS on the end of the nearest VSS strap.
set half_tap [dbu [expr {$tap_size / 2.0}]]
set sources {VDD {} VSS {}}
set index 0
foreach fraction $tap_fractions {
  set x [dbu [expr {$die_width * $fraction}]]
  set nearest {}
  foreach strap $vss_straps {
    lassign $strap swire lx ly ux
    if {$nearest eq "" || abs(($lx + $ux) / 2 - $x) < abs(([lindex $nearest 0] + [lindex $nearest 1]) / 2 - $x)} {
      set nearest [list $lx $ux]
    }
  }
  set vdd_box [list [expr {$x - $half_tap}] [dbu $vdd_join_ly] [expr {$x + $half_tap}] [dbu $join_uy]]
  set vss_box [list [lindex $nearest 0] [dbu [expr {$vss_strap_end - $tap_size}]] [lindex $nearest 1] [dbu $vss_strap_end]]
  foreach {net box} [list $vdd $vdd_box $vss $vss_box] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net [$net getName]]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 {*}$box
    $bpin setPlacementStatus FIRM
    lassign $box lx ly ux uy
    set point [format {["TopMetal1", %.2f, %.2f]} [um [expr {($lx + $ux) / 2}]] [um [expr {($ly + $uy) / 2}]]]
    dict lappend sources [$net getName] $point
    puts "floorplan: tap $index [$net getName] at $point"
  }
  incr index
}

# Power sources for sign-off, to be copied into signoff/perdido_mdec.common.toml
set snippet [open $build_dir/power_sources.toml w]
puts $snippet "# generated by flow/floorplan.tcl: the tap sites of this floorplan"
foreach net {VDD VSS} { puts $snippet "sources.$net = \[[join [dict get $sources $net] {, }]\]" }
close $snippet

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
