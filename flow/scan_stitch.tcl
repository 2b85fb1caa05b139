source [file dirname [info script]]/load.tcl

# CLOCK DOMAINS AND GATE GROUPS
# A flop's domain is the clock port found by walking back from its clock pin
# through gates and buffers; its group is the net at the pin itself.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$mterm getName]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs CLK
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[$inst findITerm [lindex $inputs 0]] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {$setting(scan.band) * $dbu}]
set core [$block getCoreArea]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$port eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [$clock_net getName] $x $y]
}

# ORDER BY LOCATION
# Bands of rows are walked in alternate directions, gate groups one after the
# other in the order of their centres, so that a chain leaves a group rarely.
proc walk_key {x y} {
  set row [expr {int(($y - [$::core yMin]) / $::band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc key_compare {a b} {
  foreach u $a v $b {
    if {$u < $v} {
      return -1
    } elseif {$u > $v} {
      return 1
    }
  }
  return 0
}

set chain_file [open [file dirname $::env(FLOW_OUTPUT)]/chains.txt w]
set total 0
foreach entry $setting(scan.chains) {
  set domain [dict get $entry domain]
  set ports [dict get $entry ports]
  if {![dict exists $flops $domain]} {
    error "no scan flops in the $domain domain"
  }
  set groups {}
  foreach flop [dict get $flops $domain] {
    dict lappend groups [lindex $flop 1] $flop
  }
  set ordered_groups {}
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    set keyed {}
    foreach flop $members {
      lassign $flop inst net x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [list [walk_key $x $y] $inst]
    }
    set count [llength $members]
    set keyed [lsort -command {apply {{a b} {key_compare [lindex $a 0] [lindex $b 0]}}} $keyed]
    lappend ordered_groups [list [walk_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      [lmap item $keyed {lindex $item 1}]]
  }
  set ordered_groups [lsort -command {apply {{a b} {key_compare [lindex $a 0] [lindex $b 0]}}} $ordered_groups]

  # Cut into chains of near equal length, at a group boundary where one lies
  # within a sixth of a chain of the even cut.
  set sequence {}
  set boundaries {0}
  foreach group $ordered_groups {
    lappend sequence {*}[lindex $group 1]
    lappend boundaries [llength $sequence]
  }
  set count [llength $sequence]
  set chains [llength $ports]
  set length [expr {double($count) / $chains}]
  set cuts {0}
  for {set k 1} {$k < $chains} {incr k} {
    set even [expr {round($k * $length)}]
    set best $even
    set nearest [expr {$length / 6}]
    foreach boundary $boundaries {
      set distance [expr {abs($boundary - $even)}]
      if {$distance <= $nearest} {
        set best $boundary
        set nearest $distance
      }
    }
    if {$best <= [lindex $cuts end]} {
      set best $even
    }
    lappend cuts $best
  }
  lappend cuts $count

  # STITCH
  set scan_en [[$block findBTerm scan_en] getNet]
  for {set k 0} {$k < $chains} {incr k} {
    set port [lindex $ports $k]
    set members [lrange $sequence [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no port scan_in\[$port\] or scan_out\[$port\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    set index 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $scan_en
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
      puts $chain_file "$port $index [$inst getName]"
      incr index
    }

    # The RTL ties each scan output; that driver goes once the chain takes the port.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    puts "chain $port ($domain): [llength $members] flops"
    incr total [llength $members]
  }
}
close $chain_file

# Every scan flop must be on a chain of its own domain.
set swapped 0
dict for {domain members} $flops {
  incr swapped [llength $members]
}
if {$total != $swapped} {
  error "$total of $swapped scan flops are on chains; a domain has no chain"
}

save_stage stitched
