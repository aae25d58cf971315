# Picture of the change: the touched nets over the placed cells, PICTURE_DEF,
# PICTURE_NETS (one net a line) and PICTURE in
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# Other wires and the supply grid would hide the change.
set block [ord::get_db_block]
set channel [open $::env(PICTURE_NETS) r]
set shown [split [string trim [read $channel]] \n]
close $channel
foreach net [$block getNets] {
  if {[$net getName] in $shown} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# From the south SRAM row to the report queue
save_image -area [list 2550 200 3350 960] -resolution 0.8 $::env(PICTURE)
