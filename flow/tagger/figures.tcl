source /opt/signoff/sdc.tcl

# Clock insertion inside the engine at a corner, from its timing view: the mean of the
# rising min and max clock tree paths of its clock pin, in ps.
proc engine_insertion {liberty} {
  set fh [open $liberty]
  set text [read $fh]
  close $fh
  set start [string first {pin("clk")} $text]
  set body [string range $text $start [expr {$start + 3000}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;"
    append pattern {\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $body -> value]} {
      error "$liberty: no $kind on the clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Clock arrivals at one corner, in ps: {mean min max} of the top's registers on clk, and
# {mean min max} of the engines' clock pins with the engine's own insertion added.
proc clock_arrivals {corner} {
  global engine_master
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    return {}
  }
  set top {}
  dict for {pin corners} $pins {
    lappend top [sta::time_sta_ui [dict get $corners $corner]]
  }
  set insertion [engine_insertion $::env([dict get {slow ENGINE_LIB_SLOW fast ENGINE_LIB_FAST} $corner])]
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} continue
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    lappend engines [expr {[sta::time_sta_ui $arrival] + $insertion}]
  }
  set result {}
  foreach values [list $top $engines] {
    lappend result [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  lappend result $insertion
  return $result
}

# Figures of the session's design at both corners, as lines of a stage summary.
proc stage_figures {} {
  set lines {}
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lappend lines [format "cells              %d (%.1f um2, %d buffers; no taps, fill or engines)" $cells \
    [expr {$area / $dbu / $dbu}] $buffers]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-18s %.1f" "wns_${corner}_ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend lines [format "%-18s %.1f" "tns_${corner}_ps" [sta::time_sta_ui [sta::total_negative_slack_scene $scene max]]]
    lappend lines [format "%-18s %.1f" "hold_${corner}_ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $corner]
    if {![llength $arrivals]} continue
    lassign $arrivals top engines insertion
    lappend lines [format "%-18s %.1f mean, %.1f to %.1f (skew %.1f)" "top_clk_${corner}_ps" {*}$top \
      [expr {[lindex $top 2] - [lindex $top 1]}]]
    lappend lines [format "%-18s %.1f mean, %.1f to %.1f (pin + %.1f inside)" "engine_clk_${corner}_ps" {*}$engines $insertion]
    lappend lines [format "%-18s %.1f" "offset_${corner}_ps" [expr {[lindex $top 0] - [lindex $engines 0]}]]
  }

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
  lappend lines [format "%-18s %.1f at %s" clock_slew_ps $worst_slew $worst_pin]
  return $lines
}

proc write_summary {file lines} {
  set fh [open $file w]
  puts $fh [join $lines \n]
  close $fh
  puts [join $lines \n]
}
