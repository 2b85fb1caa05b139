# PINS AND TREE WALKS
proc shared_branch_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "shared branch: [$inst getName] has no $direction pin"
}

proc shared_branch_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  error "shared branch: [$inst getName] has no clock pin"
}

proc shared_branch_is_tree {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master in $::setting(clock.buffers) || $master eq $::setting(clock.root_buffer)}]
}

proc shared_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tree buffers from the root down to a pin.
proc shared_branch_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [shared_branch_driver $net]
    if {$inst eq "" || ![shared_branch_is_tree $inst]} {
      break
    }
    set path [linsert $path 0 $inst]
    set net [[shared_branch_pin $inst input] getNet]
  }
  return $path
}

# Every pin below a tree buffer that is not itself a tree buffer.
proc shared_branch_sinks {inst} {
  set sinks {}
  set pending [list [[shared_branch_pin $inst output] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[shared_branch_is_tree $load]} {
        lappend pending [[shared_branch_pin $load output] getNet]
      } else {
        lappend sinks $load
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks port
    }
  }
  return $sinks
}

proc shared_branch_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text [list report_arrival -scene ff -digits 2 [get_pins $name]]
  if {![regexp "\\($::setting(pins.clock) \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "shared branch: no arrival of $::setting(pins.clock) at $name"
  }
  return $late
}

proc shared_branch_distance {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDbUnitsPerMicron])}]
}

# EDITS
# A chain's buffers go on the line from the gate to the moved buffer and are
# legalized with the rest of the tree stage.
proc shared_branch_chain {input net gate masters prefix} {
  lassign [[$gate getInst] getLocation] gx gy
  lassign [[$input getInst] getLocation] ix iy
  set made {}
  set step 0
  foreach master $masters {
    incr step
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${prefix}_$step]
    set chain_net [odb::dbNet_create $::block ${prefix}_${step}_net]
    $chain_net setSigType CLOCK
    [shared_branch_pin $inst input] connect $net
    [shared_branch_pin $inst output] connect $chain_net
    $inst setLocation [expr {$gx + ($ix - $gx) * $step / ([llength $masters] + 1)}] \
      [expr {$gy + ($iy - $gy) * $step / ([llength $masters] + 1)}]
    $inst setPlacementStatus PLACED
    lappend made $inst $chain_net
    set net $chain_net
  }
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  return $made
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

# A tree buffer left without a load goes, and so on up the tree.
proc shared_branch_prune {net} {
  set pruned 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [shared_branch_driver $net]
    if {$inst eq "" || ![shared_branch_is_tree $inst]} {
      break
    }
    set upper [[shared_branch_pin $inst input] getNet]
    puts "shared branch: [$inst getName] has no load left and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
    set net $upper
  }
  estimate_parasitics -placement
  return $pruned
}

# Largest change of any gate's arrival from its arrival before the moves.
proc shared_branch_gate_shift {hosts} {
  set shift 0.0
  foreach {pin arrival} $hosts {
    set shift [expr {max($shift, abs([shared_branch_arrival $pin] - $arrival))}]
  }
  return $shift
}

# MOVES
proc shared_branch {gate_patterns reader_patterns tolerance reach} {
  set gates {}
  set readers {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $gate_patterns {
      if {[string match $pattern $name]} {
        dict set gates [$inst getName] $inst
      }
    }
    foreach pattern $reader_patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        dict set readers [$inst getName] $inst
      }
    }
  }
  if {[dict size $gates] == 0 || [dict size $readers] == 0} {
    error "shared branch: [dict size $gates] gates and [dict size $readers] readers match the settings"
  }

  # gates' clock pins, their arrivals and the buffers above them
  set gate_side {}
  set hosts {}
  dict for {name gate} $gates {
    set pin [shared_branch_clock_pin $gate]
    foreach inst [shared_branch_path $pin] {
      dict set gate_side [$inst getName] 1
    }
    lappend hosts $pin [shared_branch_arrival $pin]
  }

  # buffers on the readers' side, with the readers below each
  set below {}
  set depth {}
  dict for {name reader} $readers {
    set level 0
    foreach inst [shared_branch_path [shared_branch_clock_pin $reader]] {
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
  set added 0
  set pruned 0
  foreach candidate $candidates {
    lassign $candidate name count level
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set input [shared_branch_pin $inst input]
    set under_moved 0
    foreach upper [shared_branch_path $input] {
      if {[$upper getName] in $moved} {
        set under_moved 1
      }
    }
    if {$under_moved} {
      continue
    }
    set others [lsearch -all -inline -not -exact [lmap sink [shared_branch_sinks $inst] {
      expr {$sink eq "port" || ![dict exists $readers [$sink getName]] ? "other" : "reader"}
    }] reader]
    if {[llength $others] > 0} {
      puts "shared branch: $name left, it also clocks [llength $others] other sinks"
      continue
    }

    set arrival [shared_branch_arrival $input]
    set host ""
    set best_miss 1e18
    foreach {pin host_arrival} $hosts {
      if {[shared_branch_distance $pin $input] > $reach} {
        continue
      }
      set miss [expr {abs([shared_branch_arrival $pin] - $arrival)}]
      if {$miss < $best_miss} {
        set host $pin
        set best_miss $miss
      }
    }
    if {$host eq ""} {
      puts "shared branch: $name ($count readers) left, out of reach of the gates"
      continue
    }

    # direct, or the chain of one or two tree buffers nearest in arrival
    set old [$input getNet]
    set net [$host getNet]
    if {$old eq $net} {
      puts "shared branch: $name ($count readers) already on the gate's net"
      lappend moved $name
      incr moved_readers $count
      continue
    }
    set best {}
    if {$best_miss > $tolerance} {
      foreach first $::setting(clock.buffers) {
        foreach chain [concat [list [list $first]] [lmap second $::setting(clock.buffers) {list $first $second}]] {
          set made [shared_branch_chain $input $net $host $chain shared_trial]
          set miss [expr {abs([shared_branch_arrival $input] - $arrival)}]
          shared_branch_undo $input $old $made
          if {$miss < $best_miss} {
            set best $chain
            set best_miss $miss
          }
        }
      }
    }
    if {$best_miss > $tolerance} {
      puts [format "shared branch: %s (%d readers) left, %.1f ps from the nearest gate" $name $count $best_miss]
      continue
    }
    set prefix clkshare_[llength $moved]
    if {[llength $best] == 0} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set made {}
    } else {
      set made [shared_branch_chain $input $net $host $best $prefix]
    }
    set now [shared_branch_arrival $input]
    set shift [shared_branch_gate_shift $hosts]
    if {abs($now - $arrival) > $tolerance || $shift > $tolerance} {
      shared_branch_undo $input $old $made
      puts [format "shared branch: %s left, the move shifts it %.1f ps and a gate %.1f ps" $name [expr {$now - $arrival}] $shift]
      continue
    }
    puts [format "shared branch: %s (%d readers) under %s through %d buffers, input %.1f ps, was %.1f ps" \
      $name $count [[$host getInst] getName] [llength $best] $now $arrival]
    lappend moved $name
    incr moved_readers $count
    incr added [llength $best]
    incr pruned [shared_branch_prune $old]
  }

  foreach {pin arrival} $hosts {
    puts [format "shared branch: gate %s at %.1f ps, was %.1f ps" [[$pin getInst] getName] [shared_branch_arrival $pin] $arrival]
  }
  puts "shared branch: $moved_readers of [dict size $readers] readers under the gates' branch;\
    [llength $moved] tree buffers moved, $added added, $pruned removed"
}
