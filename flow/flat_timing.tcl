# LIBRARIES
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The hierarchy is kept, so that each partition's parasitics can be read
# under its instance path.
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(MEASURE_TOP)
set_thread_count $::env(MEASURE_THREADS)

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(MEASURE_SPEF)
  foreach {instance spef} $::env(MEASURE_PARTITION_SPEFS) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets in the SDC count from the mean arrival of the built tree,
# which the helper it sources measures only once this is set.
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The macros have a typical view only, so their cells take 10% both ways.
set typical_cells {}
foreach master $::env(MEASURE_TYPICAL_CELLS) {
  lappend typical_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
set_timing_derate -cell_delay -early 0.90 $typical_cells
set_timing_derate -cell_delay -late 1.10 $typical_cells

# An arrival asked for inside the SDC leaves each net's reduced model in
# place, so the parasitics are read again before timing.
read_parasitics

set out $::env(MEASURE_OUT)
file mkdir $out
set facts [open $out/timing.txt w]
puts $facts "corner $::env(MEASURE_CORNER)"
puts $facts "mode $::env(MEASURE_MODE)"
puts $facts "typical_cells [llength $typical_cells]"

# SLACK PER CLOCK
# Worst slack is taken over every path group, and each endpoint counts once
# towards the total negative slack of its capture clock.
foreach {side check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set total {}
  set count {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
    dict incr count $name
    dict set total $name [expr {[dict exists $total $name] ? [dict get $total $name] : 0} + [get_property $path slack]]
  }
  dict for {name slack} $worst {
    set tns [expr {[dict exists $total $name] ? [dict get $total $name] : 0}]
    set failing [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    puts $facts [format "slack %s %s %.2f %.2f %d" $check $name $slack $tns $failing]
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold_paths.rpt

# CLOCK SINKS
# Every register and macro clock pin on core_clk. Clock gates drive a
# clock themselves and are no sinks.
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} {
    continue
  }
  if {[get_property $cell ref_name] ni $::env(MEASURE_TYPICAL_CELLS)} {
    lappend sinks $pin flop
  }
}
foreach cell $typical_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend sinks $pin sram
  }
}

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {none none}
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  foreach {instance spef} $::env(MEASURE_PARTITION_SPEFS) {
    if {$head eq $instance} {
      return $instance
    }
  }
  return top
}

# Arrivals are taken with the derates of the SDC and again without them,
# since the skew of the plan is counted without derates.
set derated {}
foreach {pin kind} $sinks {
  dict set derated [get_full_name $pin] [rise_arrival $pin]
}
set port_pins {}
foreach {instance spef} $::env(MEASURE_PARTITION_SPEFS) {
  set port [get_pins $instance/core_clk]
  set net [get_nets -of_objects $port]
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  foreach pin [get_pins -of_objects [get_nets $instance/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  dict set port_pins $instance [list $drivers $loads]
  foreach pin [concat $drivers $loads] {
    dict set derated [get_full_name $pin] [rise_arrival $pin]
  }
}

unset_timing_derate

# Each line gives the early and late arrival with derates, then without.
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  puts $facts "sink [level_of $name] $kind $name [dict get $derated $name] [rise_arrival $pin]"
}
dict for {instance pins} $port_pins {
  lassign $pins drivers loads
  foreach pin $drivers {
    set name [get_full_name $pin]
    puts $facts "port $instance driver $name [dict get $derated $name] [rise_arrival $pin]"
  }
  foreach pin $loads {
    set name [get_full_name $pin]
    puts $facts "port $instance load $name [dict get $derated $name] [rise_arrival $pin]"
  }
}
puts $facts "end [expr {[llength $sinks] / 2}] sinks"
close $facts
