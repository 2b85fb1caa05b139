set output $::env(HOLD_COMPARE_OUTPUT)
set spef_dir $::env(HOLD_COMPARE_SPEF_DIR)
set report_endpoints [expr {[info exists ::env(HOLD_COMPARE_PATHS)] ? $::env(HOLD_COMPARE_PATHS) : {}}]

# ENDPOINT SLACKS
# The worst hold path of every endpoint, as a dict of endpoint and
# {slack startpoint}. An endpoint met by several path groups keeps its worst.
proc hold_slacks {args} {
  set found {}
  foreach path [find_timing_paths -path_delay min {*}$args -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $found
}

proc report_hold_paths {file endpoints args} {
  set stream [open $file w]
  close $stream
  foreach endpoint $endpoints {
    report_checks -path_delay min {*}$args -to $endpoint -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $file
  }
}

if {$::env(HOLD_COMPARE_SESSION) eq "corners"} {

  # BOTH CORNERS AND MODES
  # The session is loaded as the finish stage loads it, and its own
  # extraction is read first.
  source [file dirname [info script]]/load_corners.tcl
  set scenes {ff ff_shift}
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

  # FLOW EXTRACTION
  pnr_extract $rules
  read_modes_on_wires [list pnr_extract $rules]
  report_scenes
  foreach scene $scenes {
    dict set flow $scene [hold_slacks -scenes $scene]
    report_hold_paths $output.flow_$scene.rpt $report_endpoints -scenes $scene
  }

  # SIGN-OFF PARASITICS
  # The SPEF of each corner that sign-off wrote replaces the extraction, and
  # the modes are read again on it, as the stage does for its own wires.
  # read_spef -corner reaches one scene only, so the shift scenes name the
  # file too, or they keep the wires they had before.
  proc read_signoff_spef {} {
    foreach {scene corner} {ss SS ss_shift SS ff FF ff_shift FF} {
      read_spef -corner $scene $::spef_dir/$corner.spef
    }
  }
  read_signoff_spef
  read_modes_on_wires read_signoff_spef
  report_scenes
  foreach scene $scenes {
    dict set signoff $scene [hold_slacks -scenes $scene]
    report_hold_paths $output.signoff_$scene.rpt $report_endpoints -scenes $scene
  }

  set stream [open $output w]
  puts $stream "# scene endpoint flow signoff startpoint"
  foreach scene $scenes {
    dict for {endpoint found} [dict get $flow $scene] {
      lassign $found slack start
      set other NA
      if {[dict exists $signoff $scene $endpoint]} {
        set other [format %.3f [lindex [dict get $signoff $scene $endpoint] 0]]
      }
      puts $stream [format "%s %s %.3f %s %s" $scene $endpoint $slack $other $start]
    }
    dict for {endpoint found} [dict get $signoff $scene] {
      if {![dict exists $flow $scene $endpoint]} {
        puts $stream [format "%s %s NA %.3f %s" $scene $endpoint {*}$found]
      }
    }
  }
  close $stream

} else {

  # ONE CORNER AND ONE MODE
  # Sign-off times each corner and mode in a session of its own, with only
  # the fast libraries loaded and the mode's SDC files.
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS_FF) {
    read_liberty $lib
  }
  read_db $::env(FLOW_INPUT)
  set_thread_count $::env(FLOW_THREADS)
  read_spef $spef_dir/FF.spef
  set ::clock_tree_built 1
  foreach sdc $::env(HOLD_COMPARE_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # An arrival asked for inside the SDC leaves each net's reduced model in
  # place, so the parasitics are read again before timing.
  read_spef $spef_dir/FF.spef
  set scene $::env(HOLD_COMPARE_SCENE)
  set single [hold_slacks]
  report_hold_paths $output.single_$scene.rpt $report_endpoints

  set stream [open $output w]
  puts $stream "# scene endpoint single startpoint"
  dict for {endpoint found} $single {
    puts $stream [format "%s %s %.3f %s" $scene $endpoint {*}$found]
  }
  close $stream
}
