source [file dirname [info script]]/load.tcl

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SWAP
# SDFH has only QN, like the DFFHQN flops it replaces, so the function keeps
# its polarity and each chain inverts at every stage. A synchronizer's flops
# keep their plain cells since they never join a chain.
proc synchronizer {name} {
  foreach part [split $name "./"] {
    regsub {\[\d+\]$} [string map {\\ {}} $part] {} part
    if {$part in $::plan(sync_instances)} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[synchronizer $name]} {
    incr kept
    continue
  }
  set new [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$new eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
global_connect
check_supplies
puts "scan swap: $swapped flops now SDFH, $kept synchronizer flops kept"

# Every flop of the plain kinds must be gone but the synchronizers.
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![synchronizer [$inst getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left DFFHQN flops were not swapped"
}

save_stage swapped
