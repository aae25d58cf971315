# Shift mode: the tester's 100 MHz clock, four phases of 25 MHz
set sdc_dir [file dirname [info script]]
set sdc_mode shift
set clk_period 10.0
set event_group 1
set report_group 2
source $sdc_dir/clocks.sdc
set event_clock shift_ph$event_group
set report_clock shift_ph$report_group
set core_clocks [list clk shift_ph0 shift_ph1 shift_ph2 shift_ph3]

# Mode
# Shift holds test_mode and scan_en at 1, so every group mux passes its phase.
source $sdc_dir/test_mode.sdc
set_case_analysis 1 $test_mode_pin
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/margins.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/event_port.sdc
source $sdc_dir/report_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/scan_port.sdc
