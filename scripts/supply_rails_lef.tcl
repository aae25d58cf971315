# Cell view for the static IR checks: each cell's supply pins as their rails
#
# The grid solver merges the shapes of a net on a layer and models each
# rectangle of the merged shape as a resistor along its longer side. Where a
# cell's VSS stub reaches up from one row and a cell's VDD or VSS stub reaches
# down from the next into the same rail, the merged rail splits at the stubs'
# overlap into a rectangle taller than it is wide, and the solver then has no
# path along the rail there: in the release 1.4 layout a 5 nm overlap put
# 237 ohm in series with a 28 um rail segment. Elsewhere it shorts the rail
# through every stub of one pin. The rail itself is one Metal1 rectangle
# along the row, which the layout's follow-pin wire covers, so the checks
# give the solver each supply pin as its rail rectangle alone and attach the
# cell's current there. The stubs inside the cell are not part of the grid.
#
# write_supply_rails_lef KIT_LEF OUT_FILE ROW_HEIGHT writes the cell LEF with
# every other rectangle of VDD and VSS left out. It stops with an error when
# a supply pin has no rail rectangle or more than one, or when no cell is
# found, so that a library whose pins are drawn otherwise is never read with
# pins missing. Usable from tclsh and from the layout tool.
proc write_supply_rails_lef {kit_lef out_file row_height} {
  set handle [open $kit_lef r]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set macro ""
  set pin ""
  set macros 0
  array set rails {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^MACRO\s+(\S+)\s*$} $line -> name]} {
      set macro $name
      incr macros
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      if {$pin in {VDD VSS}} {
        set count [expr {[info exists rails($macro,$pin)] ? $rails($macro,$pin) : 0}]
        if {$count != 1} { error "supply rails: $macro pin $pin has $count rail rectangles, not 1" }
      }
      set pin ""
    } elseif {$pin in {VDD VSS} && [regexp {^\s*RECT\s} $line]} {
      if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        error "supply rails: cannot parse line of $kit_lef: $line"
      }
      set centre [expr {$pin eq "VSS" ? 0.0 : $row_height}]
      if {abs(($y1 + $y2) / 2.0 - $centre) < 1e-6 && $y2 - $y1 <= 0.5} {
        incr rails($macro,$pin)
      } else {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  if {$macros == 0} { error "supply rails: no cell in $kit_lef" }
  foreach pin {VDD VSS} {
    set found [llength [array names rails *,$pin]]
    if {$found != $macros} { error "supply rails: [expr {$macros - $found}] of $macros cells have no $pin pin" }
  }
  set handle [open $out_file.[pid] w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file rename -force $out_file.[pid] $out_file
  return [list $macros $dropped]
}
