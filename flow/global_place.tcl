source [file dirname [info script]]/load.tcl

# GLOBAL PLACEMENT
set options {}
if {$setting(place.timing_driven)} {
  lappend options -timing_driven
}
global_placement -density $setting(place.density) {*}$options

# REPORT
estimate_parasitics -placement
# Scan inputs stay open until the chains are stitched.
check_constraints [file dirname $::env(FLOW_OUTPUT)]/unconstrained.rpt */SI
report_worst_slack -max
report_tns
report_design_area

save_stage gplace
