# Abstract of the routed block
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_db $::env(VIEWS_DB)

# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
# whole die. The chip meets the signal pins at the edges and the taps from
# TopMetal2, which stays free.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
