source [file dirname [info script]]/../flow/load_corners.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]
source $::env(ECO_PATCH)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_port {name} {
  foreach candidate [list $name [db_name $name]] {
    set bterm [$::block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name in the database"
}

proc combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILLER)} [$master getName]]}]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# EDIT SESSION
# Fillers leave, so new cells find free sites; they return once routed.
set_routing_layers -signal $setting(layers.signal) -clock $setting(clock.layers)
foreach {layer adjustment} $setting(route.adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

set touched {}
set added_cells {}
set eco_nets {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc reference_net {reference} {
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    if {![dict exists $::eco_nets $name]} {
      dict set ::eco_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::eco_nets $name]
  }
  if {[dict exists $reference port]} {
    # Every input port meets a buffer alone, so new logic takes the
    # buffer's output.
    set net [[find_port [dict get $reference port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            return [$output getNet]
          }
        }
      }
    }
    error "port [dict get $reference port] meets no buffer"
  }
  if {[dict exists $reference instance]} {
    set iterm [[find_instance [dict get $reference instance]] findITerm [dict get $reference pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block eco_net_q[dict size $::eco_nets]]
      dict set ::eco_nets [$net getName] $net
      $iterm connect $net
    }
    return $net
  }
  error "no net for reference $reference"
}

# NEW CELLS
# Cells first, so that every reference between them can be resolved.
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  lappend added_cells [odb::dbInst_create $block $master [dict get $cell name]]
}
set added_registers {}
foreach register [dict get $patch registers] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive flavor]} {
    error "no scan twin for [dict get $register master]"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name [dict get $register name]]]
  lappend added_registers $inst
  lappend added_cells $inst
}
foreach cell [dict get $patch cells] {
  set inst [find_instance [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
foreach register [dict get $patch registers] inst $added_registers {
  dict for {pin reference} [dict get $register pins] {
    if {$pin eq "CLK"} {
      if {[dict get $reference port] ne "core_clk"} {
        error "[dict get $register name] is clocked by $reference; only core_clk sinks are handled"
      }
      continue
    }
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# CHANGED REGISTERS
set old_nets {}
set rewired {}
foreach change [dict get $patch changed] {
  if {[dict get $change kind] ni {register gate}} {
    error "changed [dict get $change kind] [dict get $change instance] is not handled"
  }
  set iterm [[find_instance [dict get $change instance]] findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  set net [reference_net [dict get $change net]]
  $iterm connect $net
  touch $net
  lappend rewired [[$iterm getInst] getName]
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
  }
}

# DEAD GATES
# Gates of the old cones that now drive nothing go, repair and hold
# buffers included, back to the first gate that still has a load.
set removed_cells {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![combinational $inst]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend work [$input getName]
        touch $input
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, nets of
# the reset's or a bus's fan-out aside, and moves with its new neighbours
# for a few rounds. Every other cell is locked while they are legalized.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_names {}
foreach inst $added_cells {
  dict set new_names [$inst getName] 1
}
set neighbours {}
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach inst $added_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      lappend list $neighbour
      if {![dict exists $new_names [$neighbour getName]]} {
        lassign [centre $neighbour] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed_count
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
if {$fixed_count == 0} {
  error "the new cells connect to no placed cell"
}
set start [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
set position {}
foreach inst $added_cells {
  dict set position [$inst getName] $start
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour [dict get $neighbours [$inst getName]] {
      if {[dict exists $new_names [$neighbour getName]]} {
        lassign [dict get $position [$neighbour getName]] x y
      } else {
        lassign [centre $neighbour] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# CLOCK AND SCAN
# A new flop takes the clock leaf and the scan enable net of the nearest
# top flop that core_clk reaches through buffers alone, so no tree cell is
# added or moved.
proc ungated_core_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

set leaf_flops {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $leaf_nets $name]} {
    dict set leaf_nets $name [ungated_core_clock $net]
  }
  if {[dict get $leaf_nets $name]} {
    lappend leaf_flops $inst
  }
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set sinks {}
foreach inst $added_registers {
  set flop [nearest $inst $leaf_flops]
  set clock [[$flop findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  touch $clock
  touch [[$flop findITerm SE] getNet]
  lappend sinks "[$inst getName] [$clock getName] [$flop getName]"
}

# The new flops join the nearest core chain after the chain flop nearest
# to them, in the order of a nearest-neighbour walk, so the chain grows by
# their number and keeps its ends.
set chains {}
set stream [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $stream]] "\n"] {
  if {![regexp {^(\d+) \d+ (\S+)$} $line -> port name]} {
    error "cannot read chain line: $line"
  }
  dict lappend chains $port $name
}
close $stream
set core_ports {}
foreach entry $setting(scan.chains) {
  if {[dict get $entry domain] eq "core_clk"} {
    lappend core_ports {*}[dict get $entry ports]
  }
}
set chain_flops {}
foreach port $core_ports {
  foreach name [lrange [dict get $chains $port] 0 end-1] {
    lappend chain_flops [$block findInst $name]
  }
}
set group_x 0.0
set group_y 0.0
foreach inst $added_registers {
  lassign [centre $inst] x y
  set group_x [expr {$group_x + $x}]
  set group_y [expr {$group_y + $y}]
}
set count [llength $added_registers]
set best ""
foreach flop $chain_flops {
  lassign [centre $flop] x y
  set distance [expr {abs($x - $group_x / $count) + abs($y - $group_y / $count)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $flop
    set best_distance $distance
  }
}
set after $best
foreach port $core_ports {
  set position [lsearch -exact [dict get $chains $port] [$after getName]]
  if {$position >= 0} {
    set chain_port $port
    break
  }
}
set members [dict get $chains $chain_port]
set next [$block findInst [lindex $members [expr {$position + 1}]]]

set order {}
set left $added_registers
set from $after
while {[llength $left] > 0} {
  set step [nearest $from $left]
  lappend order $step
  set left [lsearch -all -inline -not -exact $left $step]
  set from $step
}
set scan_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
touch $scan_net
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
  touch $scan_net
}
[$next findITerm SI] connect $scan_net
lappend rewired [$next getName]
set members [linsert $members [expr {$position + 1}] {*}[lmap inst $order {$inst getName}]]
dict set chains $chain_port $members
puts "eco: [llength $order] flops join chain $chain_port after [$after getName], now [llength $members] long"

set stream [open $reports/chains.txt w]
dict for {port members} $chains {
  set index 0
  foreach name $members {
    puts $stream "$port $index $name"
    incr index
  }
}
close $stream

# TIMING OF THE ECO'S PATHS
# Only the endpoints that the ECO feeds are repaired: the D pins of the new
# and changed registers and the scan inputs of the joined chain.
set endpoints {}
foreach inst $added_registers {
  lappend endpoints [$inst getName]/D [$inst getName]/SI
}
foreach change [dict get $patch changed] {
  lappend endpoints [[find_instance [dict get $change instance]] getName]/[dict get $change pin]
}
lappend endpoints [$next getName]/SI

set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_modes_on_wires {estimate_parasitics -placement}

proc endpoint_slack {pin side} {
  set worst ""
  foreach scene {ss ff ss_shift ff_shift} {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SETUP REPAIR
# Repair may size and buffer only the ECO's cells and the nets that they
# drive. Every other cell and net is held with dont_touch for the call and
# set free again after it.
proc instance_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc adopt_new_cells {before} {
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::added_cells $inst
      dict set ::new_names [$inst getName] 1
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
}

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  set free 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      set free 1
    }
  }
  if {!$free && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [instance_names]
repair_design
repair_timing -setup -setup_margin $setting(clock.setup_margin)
adopt_new_cells $before
foreach object $held {
  $object setDoNotTouch 0
}
puts "eco: [llength $added_cells] cells after setup repair"
legalize
estimate_parasitics -placement

# HOLD REPAIR
# Delay cells go before the pin, one at a time, up to the margin of the tree.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_steps 8
set hold_cells {}
foreach pin $endpoints {
  for {set step 0} {$step < $hold_steps} {incr step} {
    set slack [endpoint_slack $pin min]
    if {$slack eq "" || $slack >= $setting(clock.hold_margin)} {
      break
    }
    set name eco_hold_[llength $hold_cells]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_cell -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend hold_cells $inst
    lappend added_cells $inst
    dict set new_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco: [llength $hold_cells] hold cells"
legalize
estimate_parasitics -placement

set stream [open $reports/endpoints_placed.txt w]
foreach pin $endpoints {
  puts $stream [format "%-60s setup %8s hold %8s" $pin [endpoint_slack $pin max] [endpoint_slack $pin min]]
}
close $stream

# ROUTING
# Every net that the ECO touched loses its wires and is routed again; the
# router keeps the rest as it stands.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
filler_placement $setting(route.fillers)
global_connect
check_placement -verbose
check_supplies

# CHECKS
puts "router violations: [pnr_route_violations $reports/drc.rpt]"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
puts "wiring faults: [pnr_wiring_faults]"

# REPORT
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
pnr_extract $rules
read_modes_on_wires [list pnr_extract $rules]
report_scenes
set stream [open $reports/endpoints.txt w]
foreach pin $endpoints {
  puts $stream [format "%-60s setup %8s hold %8s" $pin [endpoint_slack $pin max] [endpoint_slack $pin min]]
}
close $stream
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt

set stream [open $reports/changes.txt w]
foreach inst $added_cells {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $stream "removed $name"
}
foreach name [lsort -unique $rewired] {
  puts $stream "rewired $name"
}
foreach sink $sinks {
  puts $stream "sink $sink"
}
foreach name [lsort [dict keys $touched]] {
  puts $stream "net $name"
}
close $stream
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets routed again"

save_stage eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $reports/eco.v
