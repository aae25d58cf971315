# laypnr's own steps in the layout stages; flow/cts.tcl and flow/route.tcl source this file

# Tree options
# laypnr builds a pin latency as skew (-latency_as_skew) and holds the rest
# of the skew under the bound.
proc tree_options {} {
  list -max_skew $::clock_max_skew -latency_as_skew
}

# Setup and hold repair on extracted wires, rerouting what it changes
# repair_routed_timing extracts by itself and has no corner scaling of its
# own, so it gets the rules with the slow corner's capacitance.
proc repair_extracted {} {
  repair_routed_timing -extract_args [list -ext_model_file $::slow_extraction_rules] -hold_margin $::hold_margin
}

# Setup and hold repair on extracted wires with setup and limit margins
proc repair_extracted_margins {setup_margin limit_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $::slow_extraction_rules] \
    -setup_margin $setup_margin -hold_margin $::hold_margin \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
}

# Router violations left in the database, written as a report
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}
