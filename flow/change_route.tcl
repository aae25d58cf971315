# Routes the touched nets of the change on Metal2 to Metal4, every other wire held
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $build_dir/change_scratch.def
source $layout_hooks

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -congestion_report_file $build_dir/change_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $build_dir/change_route_drc.rpt -verbose 0
write_def $build_dir/change_routed.def
