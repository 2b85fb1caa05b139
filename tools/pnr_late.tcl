# Router commands and options of its own, used from the clock tree on.

# TREE
proc pnr_tree_options {max_skew leaf_slew} {
  return [list -max_skew $max_skew -max_slew $leaf_slew -apply_ndr none]
}

# EXTRACTION
proc pnr_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# HOLD REPAIR
# By default the router's hold repair also pads endpoints that already meet
# the margin ("meet hold too narrowly for coupling and variation",
# RSZ-9495), by its own rule, one to three delay cells each. The options
# below keep it to the endpoints that miss the margin.
proc pnr_hold_options {} {
  return [list -hold_missed_only]
}

# REPAIR ON ROUTED WIRES
proc pnr_routed_repair {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args [pnr_hold_options]
}

# CHECKS
proc pnr_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc pnr_wiring_faults {} {
  return [check_wiring]
}
