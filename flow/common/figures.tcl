# Timing and clock figures of the corner in the session, as lines of a stage summary.
# Latency is taken at every register and macro clock pin, slew at every input pin of the
# clock network (buffers, clock gates, registers and macros).
proc stage_figures {} {
  set lines {}
  lappend lines [format "corner           %s" $::corner]
  lappend lines [format "wns_ps           %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "tns_ps           %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }

  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "latency_ps       %.1f mean, %.1f to %.1f" $mean [lindex $arrivals 0] [lindex $arrivals end]]
  lappend lines [format "skew_ps          %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  lappend lines [format "clock_slew_ps    %.1f at %s" $worst_slew $worst_pin]
  return $lines
}

proc write_summary {file lines} {
  set fh [open $file w]
  puts $fh [join $lines \n]
  close $fh
  puts [join $lines \n]
}
