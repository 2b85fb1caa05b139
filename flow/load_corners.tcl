# CORNERS
# Repair after the tree sees the slow and the fast corner at once. The
# corners must exist before any library is read, so the libraries are read
# here and the common loader gets none.
define_corners ss ff
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FLOW_LIBS_FF) {
  read_liberty -corner ff $lib
}
set ::env(FLOW_LIBS) {}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_TOOL_TCL)

# MODES
# The shift constraints leave scan_en free, so hold repair also sees every
# path from one scan flop to the next. Once the tree is built both SDCs are
# read again, so that the port budgets count from the mean arrival. Naming
# the first mode drops what the loader read.
proc read_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  foreach corner {ss ff} {
    define_scene ${corner}_shift -mode shift -liberty $::env(FLOW_LIBS_[string toupper $corner])
  }
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FLOW_PARTITION_CLOCKS)]} {
    chip_stream_budget
  }
}

# STREAM INPUTS AGAINST THE CHIP'S MEAN ARRIVAL
# The chip counts the stream inputs from the register nearest the mean clock
# arrival of all its registers, most of which lie in the partitions, while
# this session sees the partitions as views and counts from the top's own
# registers alone. A hold check launches such an input at the reference's
# early arrival, which in the chip lies at the mean early arrival of all
# registers: the partitions' from their register count and mean early
# insertion (each one's finish report) on top of the early arrival at their
# clock pins. The stream inputs' minimum delay is lowered by the amount
# that the top's reference launches later at FF, so that hold repair pads
# them as the chip needs. In rev21-record the chip's flat hold missed by
# 1.1 ps on stream inputs that the top alone timed at +6.9 ps.
proc partition_clock_figures {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^ff registers (\d+) early ([-0-9.]+)} $text -> count early]} {
    error "no FF register line in $report"
  }
  return [list $count $early]
}

proc chip_stream_budget {} {
  set top [dict values [clock_arrivals_at ff [register_clock_pins] early]]
  set count [llength $top]
  set total [tcl::mathop::+ {*}$top]
  foreach {instance report} $::env(FLOW_PARTITION_CLOCKS) {
    lassign [partition_clock_figures $report] registers early
    set port [dict get [clock_arrivals_at ff [get_pins $instance/core_clk] early] $instance/core_clk]
    incr count $registers
    set total [expr {$total + $registers * ($port + $early)}]
  }
  set chip_early [expr {$total / $count}]
  set reference [at_mean_arrival core_clk]
  set pin [lindex $reference end]
  set reference_early [dict get [clock_arrivals_at ff $pin early] [get_full_name $pin]]
  set lower [expr {max(0.0, $reference_early - $chip_early)}]
  puts [format "stream inputs: top reference %.1f ps, chip mean %.1f ps over %d registers, early at FF; minimum delay %.1f ps" \
    $reference_early $chip_early $count [expr {-$lower}]]
  foreach mode {shift func} {
    set_mode $mode
    set_input_delay {*}$reference -min [expr {-$lower}] [get_ports {rx_valid rx_data* rx_sb* tx_ready}]
  }
}

# HOLD REPAIR
# The platform's delay cells are barred with every other weak cell. Hold
# repair alone may use them, since the port budgets ask for far more delay
# than a buffer gives; with them free, design and setup repair had taken
# them as plain buffers (1,010 of the top's 2,002 delay cells).
proc repair_hold {margin args} {
  unset_dont_use $::setting(clock.hold_cells)
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::setting(clock.hold_buffer_percent) {*}$args
  set_dont_use $::setting(clock.hold_cells)
}

# PORT BUDGETS ON WIRES
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, from the wires that the session has
# then. A stage that reads its modes before its wires are estimated or
# extracted counts from another register than sign-off does: at the top the
# routed repair read a stream input 1.3 ps better than its own wires gave.
# So each stage reads its modes again once it has wires, and then estimates
# or extracts again, since an arrival asked for inside the SDC leaves each
# net's reduced model in place.
proc read_modes_on_wires {parasitics} {
  read_modes
  uplevel #0 $parasitics
}

# PORT BUFFERS
# Every port but the clocks must meet a buffer, not logic. Repair buffers
# ports with several loads, but a port with one gate behind it keeps that
# gate, and setup repair can take out the buffer that stood at a port, so
# this runs again after each repair.
proc buffer_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    # An input must reach buffers only; an output needs a buffer as driver.
    set logic 0
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {$output == ([$bterm getIoType] eq "OUTPUT") && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      set name [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -net [$net getName] -buffer_cell $::setting(clock.port_buffer) \
        -buffer_name port_buffer_$name -net_name port_net_$name
      incr count
    }
  }
  puts "port buffers: $count ports get a buffer"
}

# CLOCK REPORT
# Insertion is taken from the partition clock port, so the source latency
# that stands for the top's tree is taken off. Each sink counts midway
# between its early and late arrival, which leaves the derates out.
proc clock_arrivals {corner} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] == 0} {
      lappend pins $pin
    }
  }
  return [clock_arrivals_at $corner $pins]
}

# The clock pins of the level's own registers, without macros or the
# partitions' views.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] == 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_arrivals_at {corner pins {side mid}} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set time [dict get [dict create early $early late $late mid [expr {($early + $late) / 2}]] $side]
      dict set found [get_full_name $pin] [expr {$time - $::setting(clock.source_latency)}]
    }
  }
  return $found
}

proc report_clock_tree {report} {
  set stream [open $report w]
  foreach corner {ss ff} {
    set arrivals [clock_arrivals $corner]
    set times [lsort -real [dict values $arrivals]]
    dict for {pin time} $arrivals {
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        puts $stream [format "%-4s macro %-40s %7.1f" $corner $pin $time]
      }
    }
    set line [format "%-4s sinks %d  insertion %.1f to %.1f  skew %.1f ps" $corner [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $line
    puts $stream $line
    set early [dict values [clock_arrivals_at $corner [register_clock_pins] early]]
    puts $stream [format "%s registers %d early %.3f" $corner [llength $early] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  }
  close $stream
}

proc report_scenes {} {
  foreach scene {ss ff ss_shift ff_shift} {
    foreach {side check} {max setup min hold} {
      set slack none
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.1f $slack]
      }
      puts "scene $scene $check worst $slack"
    }
  }
  report_tns
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
}


# An input that no cell reads is listed as an unconstrained endpoint in a
# session with both modes; such ports are left out, every other line fails.
proc check_constraints_read {report} {
  set unread {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend unread [$bterm getName]
    }
  }
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set open {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match Warning:* $line] && $line ni $unread} {
      lappend open $line
    }
  }
  close $stream
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints or unclocked registers, first [lrange $open 0 2], listed in $report"
  }
  puts "constraints: [llength $unread] unread inputs left out of the endpoint check"
}
