# Setup slack of the flow's extraction against sign-off's, endpoint by endpoint
source flow/settings.tcl
foreach name {COMPARE_DB COMPARE_SIGNOFF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "compare: $name names no file" }
}
set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 100}]

# Worst setup endpoints of sign-off
# Each line of sign-off's timing facts that starts with "slack" holds the
# side, the check, a port flag, the slack in ns, the endpoint and the
# startpoint.
set facts [open $::env(COMPARE_SIGNOFF) r]
set endpoints {}
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
  if {[lindex $fields 2] ni {setup {output setup}}} continue
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    error "compare: unreadable slack line in $::env(COMPARE_SIGNOFF): $line"
  }
  lappend endpoints [list [lindex $fields 4] [lindex $fields 5]]
}
close $facts
if {[llength $endpoints] < $count} {
  error "compare: [llength $endpoints] setup endpoints in $::env(COMPARE_SIGNOFF), $count asked for"
}
set endpoints [lrange [lsort -real -index 0 $endpoints] 0 [expr {$count - 1}]]

# Functional mode at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
define_scene func_slow -mode func -liberty $slow_libs
set scenes func_slow
source $platform_dir/setRC.tcl

proc endpoint_slacks {} {
  lmap endpoint $::endpoints {
    set pin [get_pins -quiet [lindex $endpoint 1]]
    if {$pin eq ""} { error "compare: no pin [lindex $endpoint 1] in the database" }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
      error "compare: no setup slack at [lindex $endpoint 1]"
    }
    set slack
  }
}

# Flow parasitics
# A SPEF that is named is read as it is. Otherwise the database is
# extracted again with the flow's settings and read as the stages read it.
if {[info exists ::env(COMPARE_SPEF)]} {
  read_spef $::env(COMPARE_SPEF)
  set flow_source $::env(COMPARE_SPEF)
} else {
  foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/compare.spef
  read_extraction $build_dir/compare.spef
  set flow_source "extraction with the flow's settings"
}
set flow_slacks [endpoint_slacks]

# Sign-off parasitics in the same timer, when named
set check_slacks {}
if {[info exists ::env(COMPARE_SIGNOFF_SPEF)]} {
  read_spef $::env(COMPARE_SIGNOFF_SPEF)
  set check_slacks [endpoint_slacks]
}

# Table and spread
puts "compare: flow parasitics from $flow_source"
set header [format "%4s  %-60s %9s %9s %9s" rank endpoint sign-off flow flow-so]
if {$check_slacks ne {}} { append header [format " %9s" so-spef] }
puts $header
set differences {}
set rank 0
foreach endpoint $endpoints flow $flow_slacks check $check_slacks {
  lassign $endpoint signoff name
  set difference [expr {$flow - $signoff}]
  lappend differences $difference
  set row [format "%4d  %-60s %9.4f %9.4f %+9.4f" [incr rank] $name $signoff $flow $difference]
  if {$check ne ""} { append row [format " %9.4f" $check] }
  puts $row
}
set mean [expr {[tcl::mathop::+ {*}$differences] / double($count)}]
set squares [lmap difference $differences { expr {($difference - $mean) ** 2} }]
set deviation [expr {sqrt([tcl::mathop::+ {*}$squares] / double($count))}]
puts [format "compare: %d endpoints, flow minus sign-off slack: mean %+.3f, max %+.3f, min %+.3f, standard deviation %.3f ns" \
  $count $mean [tcl::mathfunc::max {*}$differences] [tcl::mathfunc::min {*}$differences] $deviation]
