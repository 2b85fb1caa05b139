define_corners ss ff
foreach lib $::env(HANDOFF_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(HANDOFF_LIBS_FF) {
  read_liberty -corner ff $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
set_thread_count $::env(HANDOFF_THREADS)

# CONSTRAINTS
# Only the messages between these two lines are judged, because the
# libraries and the partition views warn of things that no SDC changes.
puts "handoff: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: constraints read"

# SLACK
read_spef -corner ss $::env(HANDOFF_SPEF_SS)
read_spef -corner ff $::env(HANDOFF_SPEF_FF)
source [file dirname [info script]]/handoff_slack.tcl
write_slacks $::env(HANDOFF_OUT)/readback.txt
