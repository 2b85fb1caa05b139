source [file dirname [info script]]/load_corners.tcl

# TIMING
set_wire_rc -clock -layer M5
read_modes
set reports [file dirname $::env(FLOW_OUTPUT)]

# GLOBAL ROUTE
# The stage stops here on overflow, since detailed routing would only spend
# its time on a congested layout.
set_routing_layers -signal $setting(layers.signal) -clock $setting(clock.layers)
foreach {layer adjustment} $setting(route.adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_modes_on_wires {estimate_parasitics -global_routing}
puts "global route timing"
report_scenes

# REPAIR ON GLOBAL ROUTES
# Hold cells go only to endpoints under the margin, here and at the finish.
# Padding the endpoints that met it had tripled the top's hold cells.
repair_design
repair_timing -setup -setup_margin $setting(clock.setup_margin)
repair_hold $setting(clock.routed_hold_margin) {*}[pnr_hold_options]
buffer_ports
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "global route timing after repair"
report_scenes

# ANTENNAS
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations on global routes: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "router violations after detailed route: [pnr_route_violations $reports/route_drc_check.rpt]"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after detailed route: $antennas"

save_stage routed
