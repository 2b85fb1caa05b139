source [file dirname [info script]]/load.tcl

# REPAIR
# The scan enable and the long scan hops get their buffers here, before the
# cells are made legal.
estimate_parasitics -placement
repair_design
if {$setting(place.repair_timing)} {
  repair_timing -setup
}

# PORT DELAY CELLS
# Inputs whose hold falls short by construction take a delay cell as their
# port buffer, so that each bit pays once ahead of its fan-out. It is kept
# by dont_touch, since later repairs would resize it to a buffer.
if {[info exists setting(clock.port_delay_cell)]} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach pattern $setting(clock.port_delay_ports) {
      if {[string match $pattern [$bterm getName]]} {
        set name [string map {[ _ ] _} [$bterm getName]]
        set cell [insert_buffer -net [$net getName] -buffer_cell $setting(clock.port_delay_cell) \
          -buffer_name port_delay_$name -net_name port_delay_net_$name]
        set_dont_touch $cell
        incr count
        break
      }
    }
  }
  puts "port delay cells: $count"
}

# LEGALIZE
# The density caps beside the macro pins have kept room for hold buffers
# through global placement. They go now, because the legality check counts
# the taps and end caps under them as misplaced.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# REPORT
set reports [file dirname $::env(FLOW_OUTPUT)]
estimate_parasitics -placement
check_constraints $reports/unconstrained.rpt
check_supplies
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage placed
# Taps carry no logic and stay out of the netlist that equivalence reads.
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $reports/placed.v
