# Layout: functional and capture paths at once, for placement and repair
set sdc_dir [file dirname [info script]]
set sdc_mode layout
set clk_period 7.843
set event_clock clk
set report_clock clk
set core_clocks clk
source $sdc_dir/clocks.sdc

# Mode
# test_mode and scan_en stay free, so that repair sees the SRAM reads of
# functional mode and the scan enable tree of capture mode together.
source $sdc_dir/group_mux.sdc

source $sdc_dir/margins.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/event_port.sdc
source $sdc_dir/report_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/scan_port.sdc
