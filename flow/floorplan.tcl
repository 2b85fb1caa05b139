source [file dirname [info script]]/load.tcl

# DIE, ROWS AND TRACKS
initialize_floorplan -die_area $plan(die) -core_area $plan(core) -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $setting(layers.signal)

# MACROS AND PARTITIONS
foreach macro $plan(macros) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- [dict get $macro pattern] [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] blocks match [dict get $macro pattern]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient]
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at [dict get $macro x] [dict get $macro y] [dict get $macro orient]"
}

# KEEP-OUT
# Rows are cut around the keep-out by hand because the tap step cuts them
# only around blocks, and a rail there would be M1 metal in the keep-out.
if {[info exists plan(keepout)]} {
  set dbu [$block getDbUnitsPerMicron]
  set keep [lmap value $plan(keepout) {expr {round($value * $dbu)}}]
  lassign $keep kx1 ky1 kx2 ky2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2 || [$box xMax] <= $kx1 || [$box xMin] >= $kx2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x3 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($kx1 - $x0) / $step}]
    set east_start [expr {$x0 + (($kx2 - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x3 - $east_start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
  create_blockage -region $plan(keepout)
  foreach layer $setting(floorplan.keepout_layers) {
    odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2
  }
  puts "keep-out $plan(keepout): rows cut, placement and $setting(floorplan.keepout_layers) blocked"
}

# TAPS
set min_row [expr {[info exists setting(floorplan.min_row_length)] ? $setting(floorplan.min_row_length) : 0}]
tapcell -distance $setting(place.tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan(halo) -halo_width_y $plan(halo) -row_min_width $min_row

# ROOM FOR HOLD BUFFERS
foreach strip $plan(hold_strips) {
  create_blockage -region [lrange $strip 0 3] -max_density [expr {round(100 * [lindex $strip 4])}]
}

# PINS
set bterm_names [lmap bterm [$block getBTerms] {$bterm getName}]
foreach pin $plan(fixed_pins) {
  place_pin -pin_name [dict get $pin port] -layer [dict get $pin layer] \
    -location [list [dict get $pin x] [dict get $pin y]] -force_to_die_boundary
}
set fixed [lmap pin $plan(fixed_pins) {dict get $pin port}]
foreach region $plan(pin_regions) {
  set names {}
  foreach name $bterm_names {
    regsub {\[\d+\]$} $name {} base
    if {$base in [dict get $region ports] && $name ni $fixed} {
      lappend names $name
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region [dict get $region edge]:[dict get $region begin]-[dict get $region end]
}
place_pins -hor_layers $setting(layers.pins_horizontal) -ver_layers $setting(layers.pins_vertical) \
  -min_distance 1 -min_distance_in_tracks

save_stage floorplan
