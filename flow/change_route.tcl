# Routes the nets left open in a scratch DEF of the change, every other wire
# held: CHANGE_SCRATCH in, CHANGE_ROUTED out, CHANGE_TOP_LAYER the highest layer
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(CHANGE_SCRATCH)
source $layout_hooks

# The new wires run beside the SRAM channels' own nets for a millimetre, so
# they take the clock rule's double spacing to keep coupling off those paths.
set block [ord::get_db_block]
set spaced [$block findNonDefaultRule CTS_NDR_0]
if {$spaced eq "NULL"} { error "change_route: no rule CTS_NDR_0" }
foreach net [$block getNets] {
  if {![$net isSpecial]} { $net setNonDefaultRule $spaced }
}

set top_layer $::env(CHANGE_TOP_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
global_route -congestion_report_file $::env(CHANGE_ROUTED).congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -output_drc $::env(CHANGE_ROUTED).drc.rpt -verbose 0
write_def $::env(CHANGE_ROUTED)
