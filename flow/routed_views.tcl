# The views SDC budgets the ports from the mean arrival of the built tree.
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $::env(FLOW_TOOL_TCL)

# TIMING VIEW
set corner $::env(FLOW_CORNER)
set folder [file dirname $::env(FLOW_OUTPUT)]
set_propagated_clock [all_clocks]
pnr_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_latency
write_timing_model -library_name $setting(top)_$corner -cell_name $setting(top) $folder/$setting(top)_$corner.lib

# LEF ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/$setting(top)_raw.lef
}
