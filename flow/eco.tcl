# ECO on the routed database: supply tap pins on the drawing grid
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_db $build_dir/final.odb

# The tap sites are set at fractions of the die width, which fall off the
# 5 nm drawing grid, so the DRC deck flags the TopMetal1 pin shapes. Each
# pin box is snapped to the grid. The boxes move by less than 5 nm and stay
# on their straps, so no wire changes.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set moved 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no supply pin $name" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set snapped [lmap value $corners { expr {$grid * round(double($value) / $grid)} }]
      if {$snapped eq $corners} continue
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$snapped
      incr moved
    }
  }
}
puts "eco: $moved tap pin boxes snapped to the $grid dbu grid"

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
