# Release 1.3 function change in metal only, on the routed release 1.2.1 database
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_db $build_dir/eco.odb

set block [ord::get_db_block]
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "change: no instance $name" }
  return $inst
}

# Connections
# The flag lives in spare group 15, the nearest to the report queue. Its
# flop is on the ungated leaf of the queue's own group clock, and its reset
# is a leaf of the core reset tree that clears the queue. The data pin of
# bit 102 was tied low by its own tie cell. The terms come from nets of
# release 1.2.1 that drive only cells and have slack to spare: net19462 is
# the inverted FIFO write (an inverter at the SRAMs), net7173 is
# frame_ready (a buffer of the status term), and u_report._0868_ is the
# drop, which report_drop also takes.
#   lost_next = drop | (lost & ~(write & frame_ready))
#   bit 102 = lost & frame_ready
set links {
  spare_15_0 A net7173
  spare_15_0 Y lost_status_enter
  spare_15_4 A net19462
  spare_15_4 B lost_status_enter
  spare_15_4 Y lost_frame_write
  spare_15_5 A lost_n
  spare_15_5 B lost_frame_write
  spare_15_5 Y lost_hold
  spare_15_6 S lost_hold
  spare_15_6 A0 u_report._0868_
  spare_15_6 A1 spare_15_high
  spare_15_6 X lost_next
  spare_15_7 D lost_next
  spare_15_7 RESET_B net15722
  spare_15_7 Q_N lost_n
  spare_15_2 A spare_15_q7
  spare_15_2 B net7173
  spare_15_2 Y lost_record_n
  spare_15_1 A lost_record_n
  spare_15_1 Y lost_record
  {u_report.u_fifo[1].u_macro} {A_DIN[38]} lost_record
}
set touched [dict create]
foreach {inst_name pin net_name} $links {
  set inst [find_inst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "change: no pin $inst_name/$pin" }
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    dict set touched [$old getName] $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set touched [$net getName] $net
}
puts "change: [dict size $touched] nets touched, [expr {[llength $links] / 3}] pins connected"

# The touched nets are routed in a session of their own, in which every
# other wire is held, and their old wires go.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $build_dir/change_nets.txt w]
foreach net [dict values $touched] { puts $channel [$net getName] }
close $channel
write_def $build_dir/change_open.def

