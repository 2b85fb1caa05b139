# SHARED BRANCH
# Sourced by the tree stage once the tree is built. Some registers capture
# every cycle from registers behind a clock gate, over a path that is short
# by design: the top's u_sequencer.cv_in_data takes the skid's read mux.
# The builder clusters by place, so the capture registers and the gates can
# hang from different branches that part high in the tree, although they sit
# side by side. The derates then act on nearly the whole insertion of both
# sides and only the common part comes back as reconvergence credit, so the
# path misses the hold margin at FF by leaf skew alone (doc/plan.rst, "Skid
# to sequencer").
#
# The fix moves the capture side under the gates' branch without moving any
# clock arrival: each tree buffer on the readers' side whose input is within
# reach of a gate's clock pin is driven from that gate's clock net, directly
# if the arrivals there differ by no more than the tolerance, or through a
# chain of one or two of the tree's buffers that brings the arrival back
# within it. Buffers are tried from the largest subtree down; a buffer
# below one already moved is left alone. Arrivals are the late ones at FF
# on placement estimates, as the tree's hold repair reads them.

proc shared_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc shared_branch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

proc shared_branch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree buffers from the root down to a clock pin.
proc shared_branch_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [shared_branch_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::setting(clock.buffers) [[$inst getMaster] getName]] < 0
        && [[$inst getMaster] getName] ne $::setting(clock.root_buffer)} {
      break
    }
    set path [linsert $path 0 $inst]
    set input [shared_branch_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc shared_branch_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins [string map {\\ {}} $name]]
  with_output_to_variable text [list report_arrival -scene ff -digits 2 $pin]
  if {![regexp {\(([^ ]+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    error "shared branch: no clock arrival at $name"
  }
  return $late
}

proc shared_branch_distance {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDbUnitsPerMicron])}]
}

# Drives the input pin from the net through a chain of buffers placed on the
# line from the gate to the pin; returns what it made.
proc shared_branch_chain {input net gate masters prefix} {
  lassign [[$gate getInst] getLocation] gx gy
  lassign [[$input getInst] getLocation] ix iy
  set made {}
  set count [llength $masters]
  set step 0
  foreach master $masters {
    incr step
    set name "${prefix}_$step"
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set chain_net [odb::dbNet_create $::block ${name}_net]
    $chain_net setSigType CLOCK
    [shared_branch_input_pin $inst] connect $net
    [shared_branch_output $inst] connect $chain_net
    $inst setLocation [expr {$gx + ($ix - $gx) * $step / ($count + 1)}] [expr {$gy + ($iy - $gy) * $step / ($count + 1)}]
    $inst setPlacementStatus PLACED
    lappend made $inst $chain_net
    set net $chain_net
  }
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  return $made
}

proc shared_branch_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "shared branch: [$inst getName] has no input"
}

# A tree buffer left with no load goes, and so on up the tree.
proc shared_branch_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [shared_branch_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [shared_branch_input $inst]
    set upper [expr {$input eq "" ? "NULL" : [$input getNet]}]
    puts "shared branch: [$inst getName] has no load left and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
  estimate_parasitics -placement
}

proc shared_branch_undo {input old made} {
  $input disconnect
  $input connect $old
  foreach {inst net} $made {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
}

proc shared_branch {gate_patterns reader_patterns tolerance reach} {
  set ::shared_branch_count 0
  set gates {}
  set readers {}
  foreach inst [$::block getInsts] {
    foreach pattern $gate_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
    foreach pattern $reader_patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend readers $inst
      }
    }
  }
  if {[llength $gates] == 0 || [llength $readers] == 0} {
    error "shared branch: [llength $gates] gates and [llength $readers] readers match the settings"
  }

  # The gates' clock pins and every buffer above them.
  set gate_side {}
  set hosts {}
  foreach gate $gates {
    set clock_pin [shared_branch_input $gate]
    foreach inst [$gate getITerms] {
      if {[[$inst getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $inst
      }
    }
    foreach inst [shared_branch_path $clock_pin] {
      dict set gate_side [$inst getName] 1
    }
    lappend hosts [list $clock_pin [shared_branch_arrival $clock_pin]]
  }

  # Buffers on the readers' side only, with the readers below each.
  set below {}
  set depth {}
  foreach reader $readers {
    set level 0
    foreach inst [shared_branch_path [$reader findITerm CLK]] {
      incr level
      if {![dict exists $gate_side [$inst getName]]} {
        dict incr below [$inst getName]
        dict set depth [$inst getName] $level
      }
    }
  }
  set candidates {}
  dict for {name count} $below {
    lappend candidates [list $name $count [dict get $depth $name]]
  }
  set candidates [lsort -integer -decreasing -index 1 [lsort -integer -increasing -index 2 $candidates]]

  set moved {}
  set moved_readers 0
  foreach candidate $candidates {
    lassign $candidate name count level
    set inst [$::block findInst $name]
    set under_moved 0
    foreach upper [shared_branch_path [shared_branch_input $inst]] {
      if {[$upper getName] in $moved} {
        set under_moved 1
      }
    }
    if {$under_moved} {
      continue
    }
    set input [shared_branch_input $inst]
    set host ""
    set host_error 1e18
    foreach entry $hosts {
      lassign $entry clock_pin arrival
      if {[shared_branch_distance $clock_pin $input] > $reach} {
        continue
      }
      set miss [expr {abs([shared_branch_arrival $input] - $arrival)}]
      if {$miss < $host_error} {
        set host $entry
        set host_error $miss
      }
    }
    if {$host eq ""} {
      continue
    }
    lassign $host clock_pin host_arrival
    set arrival [shared_branch_arrival $input]
    set old [$input getNet]
    set net [$clock_pin getNet]
    set best {}
    set best_error $host_error
    if {$arrival > $host_arrival + $tolerance} {
      foreach first $::setting(clock.buffers) {
        foreach chain [concat [list [list $first]] [lmap second $::setting(clock.buffers) {list $first $second}]] {
          set made [shared_branch_chain $input $net $clock_pin $chain clkshare_trial]
          set miss [expr {abs([shared_branch_arrival $input] - $arrival)}]
          shared_branch_undo $input $old $made
          if {$miss < $best_error} {
            set best $chain
            set best_error $miss
          }
        }
      }
    }
    if {$best_error > $tolerance} {
      puts [format "shared branch: %s (%d readers) left, %.1f ps from the nearest gate" $name $count $best_error]
      continue
    }
    if {[llength $best] == 0} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
    } else {
      shared_branch_chain $input $net $clock_pin $best clkshare_[llength $moved]
      incr ::shared_branch_count [llength $best]
    }
    shared_branch_prune $old
    puts [format "shared branch: %s (%d readers) under %s through %d buffers, input %.1f ps, was %.1f ps" \
      $name $count [[$clock_pin getInst] getName] [llength $best] [shared_branch_arrival $input] $arrival]
    lappend moved $name
    incr moved_readers $count
  }
  puts "shared branch: $moved_readers of [llength $readers] readers under the gates' branch, [llength $moved] buffers moved, $::shared_branch_count added"
}
