# Liberty model of the routed block at one corner, in a session of its own,
# and the same ports timed on the routed design for the model check
source flow/settings.tcl
source scripts/views_corner.tcl
source scripts/port_timing.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIB)
port_timing $::env(VIEWS_PORTS)
