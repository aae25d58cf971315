# Synthesis: functional mode at the ports only, since inner names are not yet final
set sdc_dir constraints
set sdc_mode func
set clk_period 7.843
set event_clock clk
set report_clock clk
set core_clocks clk
source $sdc_dir/clocks.sdc

# Functional mode
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/margins.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/event_port.sdc
source $sdc_dir/report_port.sdc
source $sdc_dir/test_port.sdc
