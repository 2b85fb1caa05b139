foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply straps and the cells' own metal would hide the placement at this
# size; the top's cells are too small to draw, so it shows their density.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/V1 Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
if {!$::env(FLOW_PICTURE_NAMES)} {
  lappend options -display_option {Misc/Instances/Names false}
}
if {$::env(FLOW_PICTURE_DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$options $::env(FLOW_PICTURE)
