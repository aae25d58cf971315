# Group clock muxes held on their select pins, so that every group takes clk
# Without it the select, which scan_en drives, would be timed as a clock.
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"] {
  if {[regexp {g_group\[[0-3]\]} [get_full_name $cell]]} {
    set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == S"]
  }
}
