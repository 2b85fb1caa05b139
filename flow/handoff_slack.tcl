# Worst setup and hold slack of every path group at each corner.
proc write_slacks {file} {
  set stream [open $file w]
  foreach scene {ss ff} {
    foreach {side check} {max setup min hold} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only \
        -group_path_count 1 -digits 2]
      foreach line [split $text "\n"] {
        if {[regexp {^(.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
          puts $stream "$scene $check {$group} $slack"
        }
      }
    }
  }
  close $stream
}
