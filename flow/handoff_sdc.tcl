# CORNERS
# The port budgets resolve to the register nearest the mean clock arrival
# at every corner of the session, so the slow and the fast corner are
# loaded together and one SDC serves both.
define_corners ss ff
foreach lib $::env(HANDOFF_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(HANDOFF_LIBS_FF) {
  read_liberty -corner ff $lib
}

# LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set_thread_count $::env(HANDOFF_THREADS)

proc read_parasitics {} {
  read_spef -corner ss $::env(HANDOFF_SPEF_SS)
  read_spef -corner ff $::env(HANDOFF_SPEF_FF)
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set out $::env(HANDOFF_OUT)
file mkdir $out
write_sdc $out/resolved.sdc

# LVS NETLIST
# Taps and fillers stay in, with every supply pin connected.
if {$::env(HANDOFF_LVS) ne ""} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_LVS)
}

# SLACK
# The helper's arrivals leave each net's reduced model in place, so the
# parasitics are read again before the slacks that the read-back must match.
read_parasitics
source [file dirname [info script]]/handoff_slack.tcl
write_slacks $out/slack.txt
