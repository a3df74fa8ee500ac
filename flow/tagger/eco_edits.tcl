# The edits that eco.tcl chooses, made on a database from its lists: on the routed top
# (eco_apply.tcl, eco_route.tcl) or on the tree's database before the final global route
# (preroute_apply.tcl). Each list names cells and pins of the database that it was chosen
# on, and an edit that finds no match stops the stage.

proc read_list {file} {
  set fh [open $file]
  set text [string trim [read $fh]]
  close $fh
  if {$text eq ""} {
    return {}
  }
  return [split $text "\n"]
}

# Vt swaps: cell, master before, master after. swapMaster keeps the footprint and the pins.
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set count 0
  foreach line [read_list $file] {
    lassign [split $line " "] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "[file tail $file]: $name is not a $from in the database"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
      error "[file tail $file]: $name cannot take $to"
    }
    incr count
  }
  puts "$count cells swapped"
  return $count
}

# Scan hop input buffers: the buffer goes, and the engine pin joins the hop net.
proc apply_hops {file} {
  set block [ord::get_db_block]
  set lines [read_list $file]
  foreach line $lines {
    lassign $line buffer_name pin_name
    set buffer [$block findInst $buffer_name]
    set pin_iterm [$block findITerm $pin_name]
    if {$buffer eq "NULL" || $pin_iterm eq "NULL"} {
      error "[file tail $file]: $buffer_name or $pin_name is not in the database"
    }
    set pin_net [$pin_iterm getNet]
    set hop_net [[$buffer findITerm A] getNet]
    $pin_iterm disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $pin_net
    $pin_iterm connect $hop_net
  }
  puts "[llength $lines] scan hop input buffers removed"
  return [llength $lines]
}

# Late port registers, and registers that launch early (eco_skew.tcl): the clock pin moves
# to another net of its own clock.
proc apply_moves {file} {
  set block [ord::get_db_block]
  set lines [read_list $file]
  foreach line $lines {
    lassign $line pin_name net_name
    set pin [sta::find_pin $pin_name]
    set net [$block findNet $net_name]
    if {$pin in {"" NULL} || $net eq "NULL"} {
      error "[file tail $file]: $pin_name or $net_name is not in the database"
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  puts "[llength $lines] registers moved to another net of their clock"
  return [llength $lines]
}

# Clock and slew buffers, in the order that eco.tcl chose them, so that a second buffer on
# the same pins goes between the first one and those pins.
proc apply_buffers {kind file} {
  set lines [read_list $file]
  foreach line $lines {
    set pin_names [lassign $line name cell x y]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -load_pins [lmap pin_name $pin_names {sta::find_pin $pin_name}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
  puts "[llength $lines] $kind buffers inserted"
  return [llength $lines]
}

# Hold cells. A second cell in front of a first one names the first one's input, which may
# get another name here, so the names given are mapped to the cells made.
proc apply_hold {file} {
  set count 0
  set made {}
  foreach line [read_list $file] {
    lassign $line name cell pin_name x y
    if {[regexp {^(.*)/A$} $pin_name -> inner] && [dict exists $made $inner]} {
      set pin_name [dict get $made $inner]/A
    }
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL}} {
      error "[file tail $file]: $pin_name is not in the database"
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set made $name [get_full_name [get_cells -of_objects $driver]]
    incr count
  }
  puts "$count hold buffers inserted"
  return $count
}
