source [file dirname [info script]]/load.tcl

# FREE SITES
# Group origins are taken from sites on the rows, away from macros, their
# halos and every placement blockage, the hold strips beside the SRAM pins
# included.
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(2.0 * $dbu)}]
set halo [expr {[info exists plan(halo)] ? round($plan(halo) * $dbu) : 0}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set levels {}
foreach y [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]] {
  if {[llength $levels] == 0 || $y >= [lindex $levels end] + $step} {
    lappend levels $y
  }
}
set sites {}
set margin [expr {round($setting(spares.group_width) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] ni $levels} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set first [expr {[$box xMin] + ($step / 2 / $site_width) * $site_width}]
  for {set x $first} {$x < [$box xMax] - $margin} {incr x [expr {($step / $site_width) * $site_width}]} {
    if {![blocked $x [$box yMin]] && ![blocked [expr {$x + $margin}] [expr {[$box yMax] + [$box dy]}]]} {
      lappend sites [list $x [$box yMin]]
    }
  }
}
if {[llength $sites] < $setting(spares.groups)} {
  error "only [llength $sites] free sites for $setting(spares.groups) spare groups"
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Take the free site nearest to each aim that keeps the spacing to the
# groups before it, or the nearest free site if none does.
proc nearest_site {aim origins spacing} {
  set best ""
  set fallback ""
  foreach site $::sites {
    set reach [distance $site $aim]
    if {$site in $origins} {
      continue
    }
    if {$fallback eq "" || $reach < [lindex $fallback 0]} {
      set fallback [list $reach $site]
    }
    set clear 1
    foreach origin $origins {
      if {[distance $site $origin] < $spacing} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || $reach < [lindex $best 0])} {
      set best [list $reach $site]
    }
  }
  return [lindex [expr {$best ne "" ? $best : $fallback}] 1]
}

# GROUP ORIGINS
# A partition spreads its groups on a grid over the core. The top keeps
# them around the centre of its control logic, so that a change there
# finds spares within a few rows, and puts a few beside the AHB slave,
# whose flops clock from the fabric clock.
proc centre_of {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell matches the spare groups' modules $patterns"
  }
  puts [format "spares: %d cells of %s, centre at %.1f %.1f um" $count $patterns \
    [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set groups $setting(spares.groups)
set core [$block getCoreArea]
set origins {}
set group_clocks {}
if {[info exists setting(spares.near)]} {
  set spacing [expr {$setting(spares.spacing) * $dbu}]
  set centre [centre_of $setting(spares.near)]
  for {set group 0} {$group < $groups} {incr group} {
    lappend origins [nearest_site $centre $origins $spacing]
    lappend group_clocks $setting(pins.clock)
  }
  if {[info exists setting(spares.fabric_near)]} {
    set centre [centre_of $setting(spares.fabric_near)]
    for {set group 0} {$group < $setting(spares.fabric_groups)} {incr group} {
      lappend origins [nearest_site $centre $origins $spacing]
      lappend group_clocks $setting(spares.fabric_clock)
    }
    incr groups $setting(spares.fabric_groups)
  }
} else {
  set width [$core dx]
  set height [$core dy]
  set columns [expr {max(1, round(sqrt(double($groups) * $width / $height)))}]
  set lines [expr {int(ceil(double($groups) / $columns))}]
  set spacing [expr {0.5 * sqrt(double($width) * $height / $groups)}]
  set left $groups
  for {set line 0} {$line < $lines} {incr line} {
    set across [expr {min($columns, $left)}]
    set y [expr {[$core yMin] + ($line + 0.5) * $height / $lines}]
    for {set column 0} {$column < $across} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $width / $across}]
      lappend origins [nearest_site [list $x $y] $origins $spacing]
      lappend group_clocks $setting(pins.clock)
    }
    incr left -$across
  }
}

# CELLS
# Every input of a group sits on the group's tie cell and every output is
# left open. The flop clocks from its clock's port net, so the tree takes
# it as a sink and a later change needs no new clock wiring.
set db [ord::get_db]
set masters {}
foreach entry $setting(spares.cells) {
  lassign $entry name count
  for {set k 0} {$k < $count} {incr k} {
    lappend masters $name
  }
}
lappend masters $setting(spares.flop)

proc row_at {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

set created 0
set group_width [expr {round($setting(spares.group_width) * $dbu)}]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $origins $group] origin_x y
  set clock_net [[$block findBTerm [lindex $group_clocks $group]] getNet]
  set row [row_at $y]
  set x $origin_x
  set tie_master [$db findMaster $setting(spares.tie)]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set used {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name for the spare cells"
    }
    regexp {^([A-Za-z0-9]+)_ASAP7} $name -> short
    set index [expr {[dict exists $used $short] ? [dict get $used $short] : 0}]
    dict set used $short [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master spare_${group}_${short}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$master isSequential] && [$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend members $inst
  }

  # Members go side by side from the origin and wrap to the next row.
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $origin_x + $group_width && $x > $origin_x} {
      set x $origin_x
      incr y [[$row getBBox] dy]
      if {[row_at $y] ne ""} {
        set row [row_at $y]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
  }

  # Gates, ties and their nets keep dont_touch to the end, so that no
  # repair removes or sizes a cell without loads. The clock tree stage frees
  # the flops while it builds the tree and holds them again afterwards.
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr created [expr {[llength $members] - 1}]
  puts [format "spares: group %d at %.2f %.2f um, %d cells" $group \
    [expr {$origin_x / double($dbu)}] [expr {[lindex [lindex $origins $group] 1] / double($dbu)}] [llength $members]]
}
global_connect
check_supplies

# REPORT
set std_area 0.0
set spare_area 0.0
set std_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set std_area [expr {$std_area + $area}]
  incr std_cells
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d cells and %d ties in %d groups, %.1f of %.1f um2 of cell area (%.2f%%), %d cells in all" \
  $created $groups $groups $spare_area $std_area [expr {100 * $spare_area / $std_area}] $std_cells]
report_design_area

save_stage spared
