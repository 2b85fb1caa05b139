foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# ECO CELLS
# The area that holds the ECO's own cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x_min ""
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![string match *error_info* [$inst getName]] && ![string match *message_sb_kind* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
if {$x_min eq ""} {
  error "no ECO cell in $::env(FLOW_DEF)"
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {$value / double($dbu)}}]

# Highlighting needs the GUI, so the session drops every other standard
# cell instead; the partitions stay as landmarks. Nothing is written back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match eco_* $name] || [string match *error_info* $name] || [string match *message_sb_kind* $name]} {
    continue
  }
  odb::dbInst_destroy $inst
}
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width $::env(FLOW_PICTURE_WIDTH) {*}$options $::env(FLOW_PICTURE)
puts "eco picture: area $area um"
