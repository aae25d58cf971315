# Liberty model against the routed design at one corner
# CHECK_LIB (the model), CHECK_PORTS (port timing of the routed design from
# the model session), CHECK_SDC (the SDC that the model was made from),
# CHECK_WORK (a scratch folder)
source scripts/port_timing.tcl

# The model and the routed design are timed with the same extracted wires
# and constraints, so they differ only where the model's tables interpolate
# between their points. The three corners differed by at most 5.5 ps (the
# clock to output of evt_ready at slow, whose 10 fF load lies between two
# table points), so 15 ps is allowed. That leaves room for another layout
# and still catches any change near the 50 ps hold uncertainty.
set tolerance 0.015

set lib_name $::env(CHECK_LIB)
set work $::env(CHECK_WORK)
file mkdir $work

# Wrapper netlist from the model's own pins
set file [open $lib_name r]
set text [read $file]
close $file
if {![regexp {cell \("([^"]+)"\)} $text -> cell]} { error "check_views: no cell in $lib_name" }
set ranges {}
foreach {- name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);} $text] {
  dict set ranges $name "\[$from:$to\]"
}
set declarations {}
set connections {}
foreach {- kind name direction} [regexp -all -inline -line {^    (pin|bus)\("([^"\[]+)"\) \{\n\s+(?:bus_type : [^;]+;\n\s+)?direction : (\w+);} $text] {
  set range [expr {$kind eq "bus" ? [dict get $ranges $name] : ""}]
  lappend declarations "  $direction $range $name;"
  lappend connections ".$name\($name\)"
}
set wrapper [open $work/wrapper.v w]
puts $wrapper "module views_top ([join [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $cell block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $lib_name
read_verilog $work/wrapper.v
link_design views_top
puts "check_views: $lib_name, cell $cell, [llength $connections] ports and buses, area [get_property [get_lib_cells */$cell] area]"

# The SDC lines that name only ports and clocks apply to the wrapper as they are.
set file [open $::env(CHECK_SDC) r]
foreach line [split [string map [list "\\\n" " "] [read $file]] \n] {
  if {[regexp {get_pins|get_cells|get_nets|current_design|^\s*#} $line]} continue
  if {[string trim $line] eq ""} continue
  eval $line
}
close $file

port_timing $work/model_ports.tsv

# Comparison
proc read_figures {file_name} {
  set file [open $file_name r]
  set figures {}
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line \t] port clock figure value
    dict set figures "$port $figure" $value
  }
  close $file
  return $figures
}
set design [read_figures $::env(CHECK_PORTS)]
set model [read_figures $work/model_ports.tsv]
if {![dict size $design]} { error "check_views: no figures in $::env(CHECK_PORTS)" }

set failures 0
set worst 0.0
set worst_key ""
foreach key [lsort -dictionary [dict keys $design]] {
  set expected [dict get $design $key]
  set found [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
  if {$expected eq "none" && $found eq "none"} continue
  if {![string is double -strict $expected] || ![string is double -strict $found]} {
    puts "FAIL $key: design $expected, model $found"
    incr failures
    continue
  }
  set difference [expr {abs($found - $expected)}]
  if {$difference > $worst} { set worst $difference; set worst_key $key }
  if {$difference > $tolerance} {
    puts [format "FAIL %s: design %.4f, model %.4f ns" $key $expected $found]
    incr failures
  }
}
puts [format "check_views: %s, %d figures, worst difference %.4f ns (%s), %d over %.3f ns" \
  [file tail $lib_name] [dict size $design] $worst $worst_key $failures $tolerance]
exit [expr {$failures > 0}]
