source [file dirname [info script]]/load_corners.tcl

# PORT BUFFERS
buffer_ports

# MACRO CLOCK PINS
# Partitions stay sinks of the tree, which counts their own insertion from
# their timing views. The SRAM clock pins come off the net before the tree
# is built, since the builder would put them on a tree of their own that
# runs well ahead of the registers, and hold into the macros would then
# cost many buffers.
#
# An SRAM behind its own clock gate keeps its pin on the gate's output, and
# the gate's clock input comes off instead.
proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $setting(clock.sram_masters) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ([[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk")} {
      continue
    }
    set gate [clock_gate_driver $net]
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      set net [$gate_clock getNet]
      lappend macro_pins [list $iterm $net $gate]
      $gate_clock disconnect
    } else {
      lappend macro_pins [list $iterm $net ""]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_pins] macro clock pins taken off"

# TREE
# Clock wires are estimated on M5, where the upper tree is routed; the
# platform's default is a lower layer with over twice the resistance.
# The leaves aim at the slew of the settings. Without it the builder aims
# at the SDC's clock path limit, which bounds every pin of the tree and
# is no aim for the registers: the tile's largest register slew rose from
# 44 to 69 ps and its skew from 29 to 38 ps.
set_wire_rc -clock -layer M5
set_routing_layers -signal $setting(layers.signal) -clock $setting(clock.layers)
estimate_parasitics -placement

# OpenROAD's tree builder stops on a dont_touch sink (ODB-0370), so the
# spare flops are free while the tree is built and held again before any
# repair.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -buf_list $setting(clock.buffers) -root_buf $setting(clock.root_buffer) \
  -sink_clustering_size $setting(clock.cluster_size) -sink_clustering_max_diameter $setting(clock.cluster_diameter) \
  {*}[pnr_tree_options $setting(clock.max_skew) $setting(clock.leaf_slew)]
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "clock tree: [llength $spare_flops] spare flops held again"

# ROOT DELAY
# The top's tree balances every sink flat, so a partition whose own tree is
# shorter than the others' would get its clock port later. Such a partition
# takes delay buffers between its clock port and the root of its tree
# instead, so that every partition has about the same insertion from its
# port and the top reaches all ports together.
if {[info exists setting(clock.root_delay)]} {
  set port_net [[$block findBTerm $setting(pins.clock)] getNet]
  set count 0
  foreach master $setting(clock.root_delay) {
    insert_buffer -net [$port_net getName] -buffer_cell $master \
      -buffer_name clkdelay_$count -net_name clkdelay_net_$count
    incr count
  }
  foreach net [$block getNets] {
    if {[string match clkdelay_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "clock tree: $count delay buffers between the clock port and the root"
}

# MACRO LEAVES
# Each SRAM gets a leaf buffer of its own beside the register leaf nearest
# its clock pin, driven from that leaf's own input net, so that it sits at
# the depth of the registers. An SRAM clock pin loads its leaf about fifty
# times as much as a flop's, and a copied BUFx4 gave it 84 ps at SS, so the
# leaf is the stronger cell of the settings. An SRAM's own clock gate goes
# on that input net in the leaf's place and drives the leaf, so the SRAM
# clock comes one gate delay later than a register's. The gate cell cannot
# drive the pin itself (187 ps and 357 ps of slew at SS into 25 fF).
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set child [$output getNet]
          set drives_register 0
          foreach load [$child getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isSequential]} {
              set drives_register 1
            }
          }
          if {$drives_register} {
            lappend leaves $inst
          }
          lappend pending $child
        }
      }
    }
  }
  return $leaves
}

proc macro_leaf_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      return $pin
    }
  }
  error "clock tree: [$inst getName] has no connected input"
}

proc macro_leaf_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set macro_hangs {}
set count 0
foreach entry $macro_pins {
  lassign $entry iterm net gate
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  set nearby {}
  foreach leaf [clock_leaves $net] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    lappend nearby [list $leaf $distance]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" && $gate ne ""} {
    [$gate findITerm CLK] connect $net
    puts "clock tree: [$gate getName] back on [$net getName], no leaf found"
    continue
  }
  if {$best eq ""} {
    $iterm connect $net
    puts "clock tree: [[$iterm getInst] getName] back on [$net getName], no leaf found"
    continue
  }
  set input_net ""
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set input_net [$pin getNet]
      set input_name [[$pin getMTerm] getName]
    }
    if {[$pin isOutputSignal]} {
      set output_name [[$pin getMTerm] getName]
    }
  }
  set name "clkleaf_macro_$count"
  set leaf_master [[ord::get_db] findMaster $setting(clock.macro_leaf)]
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  if {$gate ne ""} {
    set gated_net [$iterm getNet]
    $gated_net setSigType CLOCK
    set hang [$gate findITerm CLK]
    $iterm disconnect
    [$leaf findITerm $input_name] connect $gated_net
  } else {
    set hang [$leaf findITerm $input_name]
  }
  $hang connect $input_net
  set candidates {}
  foreach near [lrange [lsort -real -index 1 $nearby] 0 [expr {$setting(clock.macro_leaf_choices) - 1}]] {
    set near_input [macro_leaf_input [lindex $near 0]]
    lappend candidates [$near_input getNet]
    set driver [macro_leaf_driver [$near_input getNet]]
    if {$driver ne "" && [[$driver getMaster] getName] in $setting(clock.buffers)} {
      lappend candidates [[macro_leaf_input $driver] getNet]
    }
  }
  lappend macro_hangs $hang $iterm [lsort -unique $candidates]
  [$leaf findITerm $output_name] connect $leaf_net
  $iterm connect $leaf_net
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($plan(halo) * $dbu)}]
  set box [[$iterm getInst] getBBox]
  set leaf_x [expr {[$box xMax] + $halo}]
  if {$x < [expr {([$box xMin] + [$box xMax]) / 2}]} {
    set leaf_x [expr {[$box xMin] - $halo - [$leaf_master getWidth]}]
  }
  $leaf setLocation $leaf_x $y
  $leaf setPlacementStatus PLACED
  if {$gate ne ""} {
    set gate_width [[$gate getMaster] getWidth]
    set gate_x [expr {$leaf_x + [$leaf_master getWidth]}]
    if {$leaf_x < [$box xMin]} {
      set gate_x [expr {$leaf_x - $gate_width}]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    puts "clock tree: [[$iterm getInst] getName] on $name ([$leaf_master getName]) after [$gate getName] beside [$best getName]"
  } else {
    puts "clock tree: [[$iterm getInst] getName] on $name ([$leaf_master getName]) beside [$best getName]"
  }
  incr count
}

# MACRO LEAF DEPTH
# A gate and its leaf come later than a register's leaf, and the nearest
# register leaf can hang high in the tree, so each SRAM's leaf (or its gate)
# takes the net, among the input nets of the nearest register leaves and
# of the tree buffers above them, where the SRAM's arrival at SS comes
# nearest the registers' mean arrival.
proc clock_pin_arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no arrival of core_clk at $name"
  }
  return [expr {($early + $late) / 2 - $::setting(clock.source_latency)}]
}

if {[llength $macro_hangs] > 0} {
  estimate_parasitics -placement
  read_modes_on_wires {estimate_parasitics -placement}
  set register_times [dict values [clock_arrivals ss]]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  foreach {hang sram candidates} $macro_hangs {
    set sram_name "[[$sram getInst] getName]/[[$sram getMTerm] getName]"
    set first [clock_pin_arrival $sram_name ss]
    set best_net [$hang getNet]
    set best_miss [expr {abs($first - $register_mean)}]
    foreach candidate $candidates {
      $hang disconnect
      $hang connect $candidate
      estimate_parasitics -placement
      set miss [expr {abs([clock_pin_arrival $sram_name ss] - $register_mean)}]
      if {$miss < $best_miss - 0.5} {
        set best_net $candidate
        set best_miss $miss
      }
    }
    $hang disconnect
    $hang connect $best_net
    estimate_parasitics -placement
    puts [format "clock tree: %s at %.1f ps on %s (first %.1f ps), registers' mean %.1f ps at SS" \
      $sram_name [clock_pin_arrival $sram_name ss] [$best_net getName] $first $register_mean]
  }
}

# SHARED BRANCH
# The builder clusters by place, so a register that captures from clock-gated
# registers every cycle over a short path can hang from a branch that parts
# from the gates' high in the tree. The derates then act on nearly the whole
# insertion of both sides, and the path misses the hold margin by leaf skew
# alone (the plan, "Skid to sequencer"). Each tree buffer that clocks such
# readers only and lies within reach of a gate is driven from the gate's clock
# net, directly or through one or two tree buffers, where its late arrival at
# FF stays within the tolerance. A move that shifts a gate by more is undone.
if {[info exists setting(clock.shared_branch_gates)]} {
  source [file dirname [info script]]/shared_branch.tcl
  estimate_parasitics -placement
  read_modes_on_wires {estimate_parasitics -placement}
  shared_branch $setting(clock.shared_branch_gates) $setting(clock.shared_branch_readers) \
    $setting(clock.shared_branch_tolerance) $setting(clock.shared_branch_reach)
}
global_connect
detailed_placement

# REPAIR
# Hold is repaired with a margin for the flat timing of the chip, which
# reads hold inside a partition a few picoseconds worse than alone. NORM's
# repair here still pads endpoints that meet the margin narrowly, since
# without it NORM's setup after the finish fell by 19 ps.
estimate_parasitics -placement
read_modes_on_wires {estimate_parasitics -placement}
set reports [file dirname $::env(FLOW_OUTPUT)]
report_clock_tree $reports/clock_built.rpt
repair_design
repair_timing -setup -setup_margin $setting(clock.setup_margin)
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_before.rpt
repair_hold $setting(clock.hold_margin) {*}[expr {$setting(clock.tree_hold_padding) ? {} : [pnr_hold_options]}]
buffer_ports
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
check_supplies
report_clock_tree $reports/clock.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
