# EARLY LAUNCH
# Sourced by eco.tcl on the routed top, after the Vt swaps for setup. A register whose
# outputs still miss setup takes its clock from a net nearer the root of its own tree, so
# that it launches earlier (useful skew). The case it is for is a register with a large
# fanout far across the die: the hub's core reset register drives the synchronous resets of
# all four channels, and its paths to channel T3, about 380 um east of the hub, missed setup by
# 160 ps at T26's final global route, 70 ps more than any other path. The hub's tap delays
# its registers by about 500 ps through pad buffers, to meet the engines' inner latency, so
# its tree has nets 25 ps apart to choose from.
#
# The walk goes up through buffers alone, so the register keeps its clock and any clock
# gate, and its function does not change. At each net the register's slacks are read again
# from a full update. A net stands if setup at the register's outputs reaches skew_target;
# otherwise the best net tried stands if it gains move_min. The walk ends where hold at the
# register's outputs (FF) falls under hold_floor, which the hold cells that eco.tcl inserts
# next can mend, or where setup at its own inputs falls under input_keep. Port registers are
# left out, since their clocks are held to the mean of the tree.
#
# Returns a list of {clock pin, net} for the moves file, which eco_route.tcl applies.
proc early_launch {port_registers} {
  set skew_target 20.0
  set hold_floor -30.0
  set input_keep 10.0
  set move_min 5.0
  set max_registers 16
  set max_depth 12
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set excluded {}
  foreach name $port_registers {
    dict set excluded $name 1
  }
  set moves {}
  set tried {}
  for {set round 1} {$round <= 4 && [llength $moves] < $max_registers} {incr round} {
    set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max 0]
    # The startpoints are read out first: a slack query on a pin frees the path objects.
    set starts {}
    foreach path $paths {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq "" || [dict exists $tried [get_full_name $cell]]} continue
      if {[get_full_name $cell] in $starts} continue
      lappend starts [get_full_name $cell]
    }
    if {![llength $starts]} break
    set changed 0
    foreach name $starts {
      if {[llength $moves] >= $max_registers} break
      dict set tried $name 1
      set move [early_launch_register $name $excluded $skew_target $hold_floor $input_keep $move_min $max_depth]
      if {$move ne ""} {
        lappend moves $move
        incr changed
      }
    }
    puts [format "early launch round %d: %d registers tried, %d moved, setup now %.1f ps" $round \
      [llength $starts] $changed [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  }
  return $moves
}

# Slacks of one register in ps: setup and hold at its outputs, setup at its data and scan
# inputs.
proc register_slacks {cell} {
  set setup_out 1e9
  set hold_out 1e9
  set setup_in 1e9
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_out} {
        set setup_out $slack
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold_out} {
        set hold_out $slack
      }
    } elseif {$direction eq "input" && ![get_property $pin is_register_clock]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_in} {
        set setup_in $slack
      }
    }
  }
  return [list $setup_out $hold_out $setup_in]
}

proc early_launch_register {name excluded skew_target hold_floor input_keep move_min max_depth} {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    return ""
  }
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq "" || [dict exists $excluded [get_full_name $clock_pin]]} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  set leaf [$iterm getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
    return ""
  }
  lassign [register_slacks $cell] setup_start hold_start input_start
  set best ""
  set best_setup $setup_start
  set net $leaf
  for {set depth 1} {$depth <= $max_depth} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set parent ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
    if {$parent eq ""} break
    set net $parent
    $iterm disconnect
    $iterm connect $net
    sta::delays_invalid
    lassign [register_slacks $cell] setup_out hold_out setup_in
    puts [format "  %s on %s: setup %.1f ps, hold %.1f ps at its outputs, setup %.1f ps at its inputs" \
      $name [$net getName] $setup_out $hold_out $setup_in]
    if {$hold_out < $hold_floor || $setup_in < $input_keep} break
    if {$setup_out > $best_setup} {
      set best $net
      set best_setup $setup_out
    }
    if {$setup_out >= $skew_target} break
  }
  $iterm disconnect
  if {$best eq "" || $best_setup < $setup_start + $move_min} {
    $iterm connect $leaf
    sta::delays_invalid
    puts [format "early launch: %s stays on %s (setup %.1f ps at its outputs)" $name [$leaf getName] $setup_start]
    return ""
  }
  $iterm connect $best
  sta::delays_invalid
  puts [format "early launch: %s from %s to %s, setup %.1f to %.1f ps at its outputs" $name [$leaf getName] \
    [$best getName] $setup_start $best_setup]
  return [list [get_full_name $clock_pin] [$best getName]]
}
