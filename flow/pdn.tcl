source [file dirname [info script]]/load.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# A partition brings its M6 straps out as pins for the top to join from M7,
# and the top its M9 straps for the bumps above them.
if {[info exists setting(layers.supply_pins)]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $setting(layers.supply_pins)
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $setting(grid.rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $setting(grid.rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $setting(grid.m5_width) -spacing $setting(grid.m5_spacing) \
  -pitch $setting(grid.m5_pitch) -offset [expr {$setting(grid.m5_pitch) / 4}]
add_pdn_stripe -grid core -layer M6 -width $setting(grid.m6_width) -spacing $setting(grid.m6_spacing) \
  -pitch $setting(grid.m6_pitch) -offset [expr {$setting(grid.m6_pitch) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP LAYERS
if {[info exists setting(grid.m7_pitch)]} {
  foreach layer {M7 M8 M9} {
    set name [string tolower $layer]
    add_pdn_stripe -grid core -layer $layer -width $setting(grid.${name}_width) \
      -spacing $setting(grid.${name}_spacing) -pitch $setting(grid.${name}_pitch) \
      -offset [expr {$setting(grid.${name}_pitch) / 4}]
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $setting(grid.m6_m7_cut_pitch)
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $setting(grid.m8_m9_cut_pitch)
}

# MACRO GRIDS
# The SRAMs' supply pins run across them on M4, so M5 straps of their own
# cross every pin. A partition's M6 pins are joined from the top's M7.
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend srams [$inst getName]
  } else {
    lappend partitions [$inst getName]
  }
}
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -instances $srams \
    -halo [lrepeat 4 $plan(halo)]
  add_pdn_stripe -grid sram -layer M5 -width $setting(grid.macro_m5_width) \
    -pitch $setting(grid.macro_m5_pitch) -offset [expr {$setting(grid.macro_m5_pitch) / 2}]
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
if {[llength $partitions] > 0} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions \
    -halo [lrepeat 4 $plan(halo)]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $setting(grid.m6_m7_cut_pitch)
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage pdn
