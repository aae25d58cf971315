# Capture mode: 127.5 MHz with test mode on and the SRAMs bypassed
set sdc_dir [file dirname [info script]]
set sdc_mode capture
set clk_period 7.843
set event_clock clk
set report_clock clk
set core_clocks clk
source $sdc_dir/clocks.sdc

# Mode
# test_mode is 1. scan_en stays free, so that it is timed to every enable
# pin, while the group muxes pass clk.
source $sdc_dir/test_mode.sdc
set_case_analysis 1 $test_mode_pin
source $sdc_dir/group_mux.sdc

source $sdc_dir/margins.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/event_port.sdc
source $sdc_dir/report_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/scan_port.sdc
