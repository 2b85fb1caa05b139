source [file dirname [info script]]/load_corners.tcl

# TRIAL CHANGE
# A metal-only change on the routed top, made to try the spares and not
# kept: the register named by SPARE_TRIAL_REGISTER takes the inverse of its
# D input through the nearest spare inverter.
set register ""
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_TRIAL_REGISTER) [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "spare trial: no register matches $::env(SPARE_TRIAL_REGISTER)"
}
lassign [$register getLocation] rx ry
set spare ""
set best 1e18
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match INVx1_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $rx) + abs($y - $ry)}]
  if {$distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  error "spare trial: no spare inverter"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spare trial: %s takes %s, %.1f um away" [$register getName] [$spare getName] [expr {$best / double($dbu)}]]

# PLACEMENT BEFORE
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# EDIT AND ROUTE
set data_pin [$register findITerm D]
set data_net [$data_pin getNet]
set input [$spare findITerm A]
set output [$spare findITerm Y]
set tie_net [$input getNet]
global_route -start_incremental
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $data_net
set trial_net [odb::dbNet_create $block spare_trial_net]
$output connect $trial_net
$data_pin disconnect
$data_pin connect $trial_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
if {[$data_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$data_net getWire]
}
global_route -end_incremental
set reports [file dirname $::env(FLOW_OUTPUT)]
detailed_route -output_drc $reports/route_drc.rpt -verbose 0
set violations [pnr_route_violations $reports/route_drc_check.rpt]

# PLACEMENT AFTER
set moved 0
dict for {name before} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $before} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $placed]}]

# TIMING
pnr_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
read_modes_on_wires [list pnr_extract $::env(PLATFORM_DIR)/rcx_patterns.rules]
set through [get_pins [string map {\\ {}} [$spare getName]]/Y]
set stream [open $reports/trial.txt w]
puts $stream [format "register %s spare %s distance %.1f um" [$register getName] [$spare getName] [expr {$best / double($dbu)}]]
puts $stream "tie net of the spare input [$tie_net getName], loads left [llength [$tie_net getITerms]]"
foreach net [list $data_net $trial_net] {
  set wire [$net getWire]
  puts $stream [format "net %s wire %.1f um" [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]]
}
puts $stream "router violations $violations"
puts $stream "instances moved $moved, added $added"
foreach {scene side} {ss max ff min} {
  set path [find_timing_paths -path_delay $side -scenes $scene -through $through]
  puts $stream [format "%s %s slack through the spare %.1f ps" $scene $side [get_property $path slack]]
}
close $stream
puts "spare trial: [string map {\n {; }} [string trim [exec cat $reports/trial.txt]]]"
save_stage spare_trial
