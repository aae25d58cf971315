# Clocks of every mode

# Core clock: the functional period, or the tester's shift clock
create_clock -name clk -period $clk_period [get_ports clk]

# Test control clock, asynchronous to clk
create_clock -name test_tck -period 50.0 [get_ports test_tck]

# Shift phases
# Each group mux passes its divider flop in shift, so the phase clock is
# created on the mux output, where no other clock is defined in this mode.
if {$sdc_mode eq "shift"} {
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"] {
    if {![regexp {g_group\[([0-3])\]} [get_full_name $cell] -> group]} continue
    set first [expr {1 + 2 * $group}]
    create_generated_clock -name shift_ph$group -source [get_ports clk] \
      -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] \
      [get_pins -of_objects $cell -filter "direction == output"]
  }
}
