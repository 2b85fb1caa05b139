source [file dirname [info script]]/load.tcl

# TIMING VIEW
set corner $::env(FLOW_CORNER)
set folder [file dirname $::env(FLOW_OUTPUT)]
estimate_parasitics -placement
write_timing_model -library_name $setting(top)_$corner -cell_name $setting(top) $folder/$setting(top)_$corner.lib

# LEF ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/$setting(top)_raw.lef
}
