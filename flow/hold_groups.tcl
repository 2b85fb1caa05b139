source [file dirname [info script]]/load_corners.tcl

# STAGE
# At the tree the slack is read on placement estimates, as the tree's
# repair read it. At the route stage the tree's database is routed globally
# and its design and setup repairs are run again, so that the slack is the
# one its hold repair saw.
set stage [expr {[info exists ::env(HOLD_GROUPS_STAGE)] ? $::env(HOLD_GROUPS_STAGE) : "tree"}]
if {$stage ni {tree route}} {
  error "HOLD_GROUPS_STAGE is tree or route, not $stage"
}
set_wire_rc -clock -layer M5
set_routing_layers -signal $setting(layers.signal) -clock $setting(clock.layers)
if {$stage eq "tree"} {
  estimate_parasitics -placement
  read_modes_on_wires {estimate_parasitics -placement}
} else {
  read_modes
  foreach {layer adjustment} $setting(route.adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  read_modes_on_wires {estimate_parasitics -global_routing}
  repair_design
  repair_timing -setup -setup_margin $setting(clock.setup_margin)
}

# MARGIN AND BUDGET REFERENCES
set stream [open $::env(HOLD_GROUPS_OUTPUT) w]
puts $stream "margin $setting(clock.hold_margin)"
puts $stream "stage $stage"
foreach clock [all_clocks] {
  set budget [at_mean_arrival [get_name $clock]]
  if {[llength $budget] == 4} {
    puts $stream "reference [get_name $clock] [get_full_name [lindex $budget end]]"
  }
}

# CLOCK ARRIVALS
foreach corner {ss ff} {
  dict for {pin time} [clock_arrivals $corner] {
    puts $stream [format "arrival %s %s %.2f" $corner $pin $time]
  }
}

# WORST HOLD PATH OF EVERY ENDPOINT
# One line for each endpoint and scene: where its worst path starts, the
# arrival at the startpoint's output, the data arrival, the required time
# and the slack.
proc write_hold_paths {stream state} {
  set count 0
  foreach scene {ss ff ss_shift ff_shift} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set start_clock [get_property $path startpoint_clock]
      set launch [get_property [lindex [get_property $path points] 0] arrival]
      puts $stream [format "path %s %s %s %s %s %s %.2f %.2f %.2f %.2f" $state $scene \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
        [get_name [get_property $path endpoint_clock]] $launch [get_property $path arrival] \
        [get_property $path required] [get_property $path slack]]
    }
    puts "hold paths: $state $scene [llength $paths] endpoints"
    incr count [llength $paths]
  }
  return $count
}

# WITHOUT THE TREE'S HOLD CELLS
# The tree stage saves its database after its own hold repair, so the slack
# that decided that repair is read again with its cells taken out. Hold
# cells that the placed layout already has stay, because placement repair
# can leave one as a port's only buffer. At the route stage the tree's
# cells stay, as that stage has them.
set count 0
if {$stage eq "tree"} {
  set count [write_hold_paths $stream built]
  set placed [open $::env(HOLD_GROUPS_PLACED)]
  set earlier {}
  foreach {line name} [regexp -all -inline -line {^\s*-\s+(hold[0-9]+)\s} [read $placed]] {
    lappend earlier $name
  }
  close $placed
  set found 0
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr found
      if {[$inst getName] ni $earlier} {
        lappend hold_cells [$inst getName]
      }
    }
  }
  remove_buffers $hold_cells
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr left
    }
  }
  puts "hold cells: $found found, [expr {$found - $left}] taken out"
  puts $stream "taken_out [expr {$found - $left}] of $found"
  estimate_parasitics -placement
}
incr count [write_hold_paths $stream unrepaired]
puts $stream "end $count paths"
close $stream
