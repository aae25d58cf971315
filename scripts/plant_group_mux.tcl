# Netlist copy with one group clock mux's phase input tied high: tclsh scripts/plant_group_mux.tcl GROUP IN OUT
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/plant_group_mux.tcl GROUP NETLIST_IN NETLIST_OUT"
  exit 2
}
lassign $argv group netlist_in netlist_out

# Mux instance name, as the scan stage finds it
set settings [open flow/settings.tcl r]
set found [regexp {set scan_group_mux \{([^\}]+)\}} [read $settings] -> pattern]
close $settings
if {!$found} {
  puts stderr "plant_group_mux: no scan_group_mux in flow/settings.tcl"
  exit 1
}
set instance [format $pattern $group]

set file [open $netlist_in r]
set text [read $file]
close $file

# The netlist escapes the name, which ends with a space.
set start [string first "\\$instance " $text]
if {$start < 0} {
  puts stderr "plant_group_mux: no $instance in $netlist_in"
  exit 1
}
set stop [string first ");" $text $start]
set cell [string range $text $start $stop]
if {[regsub {\.A1\([^)]*\)} $cell {.A1(1'b1)} planted] != 1 || $planted eq $cell} {
  puts stderr "plant_group_mux: $instance has no A1 pin to tie"
  exit 1
}
set text [string replace $text $start $stop $planted]

# Written aside and renamed, so that the input may also be the output
set file [open $netlist_out.new w]
puts -nonewline $file $text
close $file
file rename -force $netlist_out.new $netlist_out
puts "plant_group_mux: $instance A1 tied to 1 in $netlist_out"
