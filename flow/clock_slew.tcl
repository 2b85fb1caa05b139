# LIBRARIES
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}

# NETLISTS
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
# Loaded as for flat timing, so that the slews are those of the timed
# design. The parasitics are read again once the SDC has asked for arrivals.
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

set out $::env(MEASURE_OUT)
file mkdir $out

# LIMITS
# The limits are taken from the constraints as the timer holds them, so a
# later line in any SDC that was read wins as it does in timing.
write_sdc $out/constraints.sdc
set stream [open $out/constraints.sdc]
set written [read $stream]
close $stream
set limits {}
foreach line [split $written "\n"] {
  if {![regexp {^set_max_transition\s+(.*)\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> options names]} {
    continue
  }
  if {[string match *-data_path* $options]} {
    continue
  }
  set value [lindex [regexp -all -inline {[0-9.]+} $options] end]
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

# CLOCK NETWORKS
# Each clock is walked from its source ports through buffers, inverters,
# clock gates and any other logic, into the partitions through their
# clock ports, down to the clock pins of registers and macros.
set srams $::env(MEASURE_SRAM_MASTERS)
set seen {}
set found {}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  foreach {instance spef} $::env(MEASURE_PARTITION_SPEFS) {
    if {$head eq $instance} {
      return $instance
    }
  }
  return top
}

proc note {clock kind pin} {
  set name [get_full_name $pin]
  if {[dict exists $::seen $name]} {
    return
  }
  dict set ::seen $name 1
  lappend ::found [list $clock $kind $pin]
}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set pending {}
  foreach source [get_property $clock sources] {
    note $clock_name port $source
    lappend pending [get_nets -of_objects $source]
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {[llength $inner] == 0} {
          error "no net inside the partition port [get_full_name $pin]"
        }
        # The first pins inside stand for the port, and are walked on as
        # the cells they belong to.
        foreach load [get_pins -of_objects $inner] {
          if {[get_property $load direction] eq "input"} {
            lappend found [list $clock_name partition_port $load]
          }
        }
        lappend pending $inner
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master in $srams} {
        if {[get_property $pin is_clock]} {
          note $clock_name sram $pin
        } else {
          note $clock_name data_pin $pin
        }
        continue
      }
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_sequential]} {
        if {[get_property $pin is_clock]} {
          note $clock_name register $pin
        } else {
          note $clock_name data_pin $pin
        }
        continue
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
      } else {
        set kind logic
      }
      if {[dict exists $seen [get_full_name $pin]]} {
        continue
      }
      note $clock_name ${kind}_in $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        note $clock_name ${kind}_out $output
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] > 0} {
          lappend pending $next
        }
      }
    }
  }
}

# UNREACHED SINKS
# Every register and macro clock pin on a clock must have been reached.
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $seen [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}

# SLEWS
set facts [open $out/slew.txt w]
puts $facts "corner $::env(MEASURE_CORNER)"
puts $facts "mode $::env(MEASURE_MODE)"
dict for {name value} $limits {
  puts $facts "limit $name $value"
}
foreach name $unreached {
  puts $facts "unreached $name"
}
foreach entry $found {
  lassign $entry clock kind pin
  set name [get_full_name $pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $facts [format "pin %s %s %s %s %.2f %.2f" $clock [level_of $name] $kind $name $rise $fall]
}
puts $facts "end [llength $found] pins"
close $facts
