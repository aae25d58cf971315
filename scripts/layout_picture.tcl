# Picture of a layout DEF: PICTURE_DEF in, PICTURE out
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# The supply grid covers everything else, so it is left out of the picture.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}

set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 4000.0}] $::env(PICTURE)
