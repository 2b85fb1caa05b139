source [file dirname [info script]]/load_corners.tcl

# TIMING
set reports [file dirname $::env(FLOW_OUTPUT)]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
pnr_extract $rules
read_modes_on_wires [list pnr_extract $rules]
puts "routed timing before repair"
report_scenes
if {$setting(route.routed_repair)} {
  unset_dont_use $setting(clock.hold_cells)
  pnr_routed_repair $setting(clock.setup_margin) $setting(clock.extracted_hold_margin) $rules
  set_dont_use $setting(clock.hold_cells)
}

# FILL
# Plain fillers only. Decap cells after routing can break the spacing to
# the wires, and every gap must be filled for the rule deck.
filler_placement $setting(route.fillers)
global_connect
check_placement -verbose
check_supplies

# CHECKS
puts "router violations: [pnr_route_violations $reports/drc.rpt]"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
puts "wiring faults: [pnr_wiring_faults]"

# REPORT
pnr_extract $rules
check_constraints_read $reports/unconstrained.rpt
report_clock_tree $reports/clock.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $reports/final.v
