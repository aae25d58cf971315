# Functional mode: 127.5 MHz, test mode off
set sdc_dir [file dirname [info script]]
set sdc_mode func
set clk_period 7.843
set event_clock clk
set report_clock clk
set core_clocks clk
source $sdc_dir/clocks.sdc

# Mode
# test_mode and scan_en are 0 in every functional cycle.
source $sdc_dir/test_mode.sdc
set_case_analysis 0 $test_mode_pin
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/margins.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/event_port.sdc
source $sdc_dir/report_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/scan_port.sdc
