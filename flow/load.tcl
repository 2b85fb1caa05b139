# LIBRARIES
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# DESIGN
source $::env(FLOW_PLAN)
if {$::env(FLOW_INPUT) eq "netlist"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $setting(top)
} else {
  read_db $::env(FLOW_INPUT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(FLOW_THREADS)
if {$::env(FLOW_INPUT) ne "netlist"} {
  set_routing_layers -signal $setting(layers.signal)
}

# TIMING
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $setting(timing.dont_use)

proc save_stage {name} {
  set folder [file dirname $::env(FLOW_OUTPUT)]
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

# CHECKS
proc check_constraints {report {skip {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set open {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} {
      continue
    }
    if {$skip eq "" || ![string match $skip $line]} {
      lappend open $line
    }
  }
  if {[llength $lines] > 0 && [llength $open] == 0 && $skip eq ""} {
    set open $lines
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints or unclocked registers, first [lrange $open 0 2], listed in $report"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
}
