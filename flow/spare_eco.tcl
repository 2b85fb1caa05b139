source [file dirname [info script]]/load_corners.tcl

# METAL-ONLY ECO TRIAL
# The procedure of the integration notes ("Spare cells") carried out once on
# the routed top, with a spare gate and a spare flop, and kept as a layout
# of its own for sign-off's layout, deck and timing checks:
# - the register named by SPARE_ECO_REGISTER takes the inverse of its D
#   input through the nearest spare inverter;
# - the spare flop of that inverter's group becomes a new register on the
#   inverted net, clocked as it stands, and is spliced into the chain of the
#   nearest scan flop on its clock leaf, ahead of that flop;
# - where the new scan hop's hold at FF falls under the margin, the group's
#   spare delay cell goes into the hop.
# Only nets change: the step fails if an instance moves or is added.
set reports [file dirname $::env(FLOW_OUTPUT)]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set dbu [$block getDbUnitsPerMicron]
set margin $::env(SPARE_ECO_HOLD_MARGIN)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare eco: no instance $name"
  }
  return $inst
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc free {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

proc hold {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# The wires of every net whose pins change are taken away, so that the
# router draws them again and no old segment reaches a pin that left.
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# PICK
set register ""
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_ECO_REGISTER) [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "spare eco: no register matches $::env(SPARE_ECO_REGISTER)"
}
set inverter ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match INVx1_* [[$inst getMaster] getName]]
      && ($inverter eq "" || [distance $inst $register] < [distance $inverter $register])} {
    set inverter $inst
  }
}
if {$inverter eq ""} {
  error "spare eco: no spare inverter"
}
if {![regexp {^(spare_[0-9]+)_} [$inverter getName] -> group]} {
  error "spare eco: [$inverter getName] names no group"
}
set flop [find_inst ${group}_SDFHx1_0]
set delay [find_inst ${group}_HB1xp67_0]
set tie_net [[$inverter findITerm A] getNet]
if {[$tie_net getName] ne "${group}_tie_low"} {
  error "spare eco: [$inverter getName] input is on [$tie_net getName], not the group's tie net"
}

# The chain flop to follow the new register: the nearest scan flop on the
# spare flop's clock leaf whose scan input another chain flop drives.
set chains {}
set stream [open $::env(SPARE_ECO_CHAINS)]
set chain_lines [split [string trim [read $stream]] "\n"]
close $stream
foreach line $chain_lines {
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    error "spare eco: unreadable chain line: $line"
  }
  dict set chains [string map {\\ {}} $name] [list $chain $position]
}
set leaf [[$flop findITerm CLK] getNet]
set successor ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || $inst eq $flop} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $chains $name] || [lindex [dict get $chains $name] 1] == 0} {
    continue
  }
  if {$successor eq "" || [distance $inst $flop] < [distance $successor $flop]} {
    set successor $inst
  }
}
if {$successor eq ""} {
  error "spare eco: no chain flop past a chain's head on [$leaf getName]"
}
set successor_name [string map {\\ {}} [$successor getName]]
lassign [dict get $chains $successor_name] chain position
set scan_net [[$successor findITerm SI] getNet]
set enable_net [[$successor findITerm SE] getNet]
puts "spare eco: [$register getName] through [$inverter getName] ([um [distance $inverter $register]] um);\
 [$flop getName] on [$leaf getName] ahead of $successor_name ([um [distance $flop $successor]] um), chain $chain bit $position"

# PLACEMENT BEFORE
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# EDIT
global_route -start_incremental
free [list $inverter $flop $tie_net]
set data_pin [$register findITerm D]
set data_net [$data_pin getNet]
set inverted [odb::dbNet_create $block spare_eco_inverted]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $data_net
[$inverter findITerm Y] connect $inverted
$data_pin disconnect
$data_pin connect $inverted
foreach {pin net} [list D $inverted SE $enable_net SI $scan_net] {
  [$flop findITerm $pin] disconnect
  [$flop findITerm $pin] connect $net
}
set hop [odb::dbNet_create $block spare_eco_scan]
[$flop findITerm QN] connect $hop
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $hop
set last_hop [$hop getName]
foreach net [list $data_net $tie_net $enable_net $scan_net] {
  touch $net
}
hold [list $inverter $flop $tie_net]

# HOLD OF THE NEW HOP
# Timed on estimated wires before routing; the hop into the spare's SI and
# the hop out of its QN are the new scan paths.
proc hop_hold {} {
  estimate_parasitics -placement
  read_modes_on_wires {estimate_parasitics -placement}
  set worst ""
  foreach pin [concat [get_pins [$::flop getName]/SI] [get_pins -of_objects [get_nets $::last_hop] -filter "direction == input"]] {
    set path [find_timing_paths -path_delay min -scenes ff_shift -to $pin]
    set slack [get_property $path slack]
    puts [format "spare eco: estimated hold at FF into %s %.1f ps" [get_full_name $pin] $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set delay_used 0
set worst [hop_hold]
if {$worst < $margin} {
  free [list $delay $tie_net]
  set delayed [odb::dbNet_create $block spare_eco_scan_delayed]
  [$delay findITerm A] disconnect
  [$delay findITerm A] connect $hop
  [$delay findITerm Y] connect $delayed
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $delayed
  set last_hop [$delayed getName]
  hold [list $delay $tie_net]
  set delay_used 1
  puts "spare eco: [$delay getName] goes into the hop"
  set worst [hop_hold]
}

# ROUTE
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 0

# FILL AND SUPPLY
# No instance moves, so the fillers stand as they were; the supply
# connection is made again and checked.
global_connect
check_placement -verbose
check_supplies
set violations [pnr_route_violations $reports/route_drc_check.rpt]
set faults [pnr_wiring_faults]

# PLACEMENT AFTER
set moved 0
dict for {name before} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $before} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $placed]}]

# TIMING ON EXTRACTED WIRES
pnr_extract $rules
read_modes_on_wires [list pnr_extract $rules]
set stream [open $reports/eco.txt w]
puts $stream "register [$register getName] inverter [$inverter getName] [um [distance $inverter $register]] um"
puts $stream "flop [$flop getName] leaf [$leaf getName] successor $successor_name chain $chain bit $position [um [distance $flop $successor]] um"
puts $stream "delay cell [expr {$delay_used ? [$delay getName] : {not used}}]"
set tie_loads 0
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr tie_loads
  }
}
puts $stream "tie net [$tie_net getName] inputs left $tie_loads"
puts $stream "router violations $violations"
puts $stream "wiring faults $faults"
puts $stream "instances moved $moved, added $added"
set new_data [get_pins -of_objects [get_nets spare_eco_inverted] -filter "direction == input"]
set new_scan [concat [get_pins [$flop getName]/SI] [get_pins -of_objects [get_nets $last_hop] -filter "direction == input"]]
foreach {pins scenes} [list $new_data {ss ff} $new_scan {ss_shift ff_shift}] {
  foreach pin $pins {
    foreach scene $scenes side {max min} {
      set path [find_timing_paths -path_delay $side -scenes $scene -to $pin]
      puts $stream [format "slack %s %s %s %.1f ps" $scene $side [get_full_name $pin] [get_property $path slack]]
    }
  }
}
close $stream
puts "spare eco: [string map {\n {; }} [string trim [exec cat $reports/eco.txt]]]"

# CHAIN FILE
# The chain grows by one bit ahead of the successor.
set out [open $reports/chains.txt w]
foreach line $chain_lines {
  regexp {^(\d+) (\d+) (\S+)$} $line -> line_chain line_position name
  if {$line_chain == $chain && $line_position >= $position} {
    if {$line_position == $position} {
      puts $out "$chain $position [$flop getName]"
    }
    incr line_position
  }
  puts $out "$line_chain $line_position $name"
}
close $out

save_stage spare_eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $reports/spare_eco.v
