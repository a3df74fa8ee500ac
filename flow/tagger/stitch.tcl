source flow/tagger/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($scan_row_bin * $dbu)}]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point (dbu) of an instance pin or of a port
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Length of the route between two points. Two points more than a column apart are joined
# through the spine, the only horizontal route past the engines.
lassign [spine [engine_boxes $engine_master]] spine_x0 spine_x1 spine_y0 spine_y1
set spine_y [expr {round(($spine_y0 + $spine_y1) / 2 * $dbu)}]
set column_step [expr {round(2 * $channel_limit * $dbu)}]

proc route_distance {a b} {
  global spine_y column_step
  lassign $a xa ya
  lassign $b xb yb
  if {abs($xa - $xb) <= $column_step} {
    return [distance $a $b]
  }
  return [expr {abs($ya - $spine_y) + abs($xa - $xb) + abs($yb - $spine_y)}]
}

# Points along that route, one every step, between its ends
proc route_points {a b step} {
  global spine_y column_step
  lassign $a xa ya
  lassign $b xb yb
  if {abs($xa - $xb) <= $column_step} {
    set corners [list $a [list $xa $yb] $b]
  } else {
    set corners [list $a [list $xa $spine_y] [list $xb $spine_y] $b]
  }
  set length [route_distance $a $b]
  set count [expr {int($length / $step)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / ($count + 1)}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set leg [distance $from $to]
      if {$along <= $leg} {
        lassign $from x0 y0
        lassign $to x1 y1
        set fraction [expr {$leg ? $along / $leg : 0}]
        lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        break
      }
      set along [expr {$along - $leg}]
    }
  }
  return $points
}

# Orders flops in passes of scan_row_bin across the long axis of their bounding box,
# alternately one way and the other. Of the two directions, the one is taken whose first
# flop is nearest the previous point (weighted) and whose last flop is nearest the next.
proc sweep {insts previous weight next} {
  global bin
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [flop_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set orders {}
  foreach from_high {0 1} {
    set keyed {}
    foreach inst $insts {
      lassign [flop_center $inst] x y
      if {$vertical} {
        set along [expr {$from_high ? $y1 - $y : $y - $y0}]
        set across $x
      } else {
        set along [expr {$from_high ? $x1 - $x : $x - $x0}]
        set across $y
      }
      set pass [expr {$along / $bin}]
      lappend keyed [list $pass [expr {$pass % 2 ? -$across : $across}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set cost [expr {$weight * [route_distance $previous [flop_center [lindex $order 0]]] + \
      [route_distance [flop_center [lindex $order end]] $next]}]
    lappend orders [list $cost $order]
  }
  return [lindex [lsort -integer -index 0 $orders] 0 1]
}

# FLOPS BY CLOCK
set pools {}
foreach inst [$block getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} continue
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock ni [dict values $scan_clocks]} {
    error "scan flop [$inst getName] is clocked by '$clock', which no chain takes"
  }
  dict lappend pools $clock $inst
}

# ENGINES BY CHANNEL AND ROW
# Engines on either side of a channel face each other, so the hop from one's scan output to
# the other's scan input crosses only the channel.
set boxes [engine_boxes $engine_master]
set engine_groups {}
set number 1
foreach channel [channels $boxes] {
  foreach name [lindex $channel 4] {
    set row [expr {[lindex [dict get $boxes $name] 1] > $spine_y0 ? "upper" : "lower"}]
    dict lappend engine_groups "$number $row" [$block findInst $name]
  }
  incr number
}
set first_engine_chain [lindex $engine_chains 0]

# TOUR
# Each stop of scan_tour is a fence (or the part of a channel fence above or below the
# spine's middle) or the engines beside one channel in one row. A stop's representative
# point is where the chain enters it.
proc stop_flops {stop pool} {
  global spine_y
  lassign $stop fence part
  set found {}
  foreach inst $pool {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne $fence} continue
    set y [lindex [flop_center $inst] 1]
    if {$part eq "" || ($part eq "upper" && $y > $spine_y) || ($part eq "lower" && $y <= $spine_y)} {
      lappend found $inst
    }
  }
  return $found
}

proc engine_stop {stop} {
  return [expr {[lindex $stop 0] eq "engines"}]
}

proc stop_point {stop pool} {
  global engine_groups first_engine_chain scan_in_port
  if {[engine_stop $stop]} {
    set points [lmap inst [dict get $engine_groups [lrange $stop 1 2]] {
      pin_point [$inst findITerm "$scan_in_port\[$first_engine_chain\]"]
    }]
  } else {
    set points [lmap inst [stop_flops $stop $pool] {flop_center $inst}]
  }
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Engines of one stop, nearest input first
proc compare_from {point a b} {
  global scan_in_port first_engine_chain
  set distance_a [route_distance $point [pin_point [$a findITerm "$scan_in_port\[$first_engine_chain\]"]]]
  set distance_b [route_distance $point [pin_point [$b findITerm "$scan_in_port\[$first_engine_chain\]"]]]
  return [expr {$distance_a < $distance_b ? -1 : $distance_a > $distance_b ? 1 : 0}]
}

# ORDER
# The chains of one clock follow one tour. Each stop's flops are swept and dealt to the
# chains in turn, so that every hop inside a stop stays a few flops long. An engine's scan
# output leaves half a period after the edge, through its lockup latch, so the stop after
# an engine starts next to that engine's output. Every chain ends on the free flop nearest
# to its scan output, never on a synchronizer's first stage.
set chain_elements {}
foreach clock [lsort -unique [dict values $scan_clocks]] {
  set chains {}
  dict for {chain chain_clock} $scan_clocks {
    if {$chain_clock eq $clock} {
      lappend chains $chain
      dict set chain_elements $chain {}
    }
  }
  set pool [dict get $pools $clock]

  set ends {}
  foreach chain $chains {
    set port [port_center "$scan_out_port\[$chain\]"]
    set best {}
    foreach inst $pool {
      if {[string match $sync_first_stage [$inst getName]]} continue
      set cost [distance [flop_center $inst] $port]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
    dict set ends $chain [lindex $best 1]
    set pool [lsearch -all -inline -not -exact $pool [lindex $best 1]]
  }

  set through_engines [expr {[lindex $chains 0] in $engine_chains}]
  set stops {}
  foreach stop $scan_tour {
    if {[engine_stop $stop] ? $through_engines : [llength [stop_flops $stop $pool]]} {
      lappend stops $stop
    }
  }
  set point [port_center "$scan_in_port\[[lindex $chains 0]\]"]
  set after_engine 0
  set used 0
  foreach stop $stops next_stop [lrange $stops 1 end] {
    if {[engine_stop $stop]} {
      set group [dict get $engine_groups [lrange $stop 1 2]]
      set group [lsort -command [list compare_from $point] $group]
      foreach chain $chains {
        dict lappend chain_elements $chain {*}$group
      }
      set point [pin_point [[lindex $group end] findITerm "$scan_out_port\[$first_engine_chain\]"]]
      set after_engine 1
      continue
    }
    set next [expr {$next_stop eq "" ? [port_center "$scan_out_port\[[lindex $chains 0]\]"] : [stop_point $next_stop $pool]}]
    set flops [stop_flops $stop $pool]
    set ordered [sweep $flops $point [expr {$after_engine ? 4 : 1}] $next]
    set index 0
    foreach inst $ordered {
      dict lappend chain_elements [lindex $chains [expr {$index % [llength $chains]}]] $inst
      incr index
    }
    incr used $index
    set point [flop_center [lindex $ordered end]]
    set after_engine 0
  }
  if {$used != [llength $pool]} {
    error "scan flops on $clock outside the stops of scan_tour: [expr {[llength $pool] - $used}] of [llength $pool]"
  }
  foreach chain $chains {
    dict lappend chain_elements $chain [dict get $ends $chain]
  }
}

# STITCH
# Each engine's scan pins get a buffer beside them, in the channel, because the engine's
# pins carry no slew limit and repair would leave a long wire on them unbuffered. A hop
# longer than scan_hop_step gets a repeater every scan_hop_step along its route, so that
# none of them crosses an engine.
set scan_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $vt_order 0]]
set halo [expr {round($engine_halo * $dbu)}]
set hop_step [expr {round($scan_hop_step * $dbu)}]

proc scan_buffer {name x y input} {
  global block scan_buffer_master
  set buffer [odb::dbInst_create $block $scan_buffer_master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffer location in the channel beside an engine pin
proc beside_pin {inst iterm} {
  global halo scan_buffer_master
  lassign [pin_point $iterm] pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    return [list [expr {[$box xMax] + $halo}] $pin_y]
  }
  return [list [expr {[$box xMin] - $halo - [$scan_buffer_master getWidth]}] $pin_y]
}

set longest_hop {0 {}}
dict for {chain elements} $chain_elements {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  set source [port_center "$scan_in_port\[$chain\]"]
  set source_name "$scan_in_port\[$chain\]"
  set repeater 0
  set engine_count 0
  lappend elements port
  foreach inst $elements {
    if {$inst eq "port"} {
      set target [port_center "$scan_out_port\[$chain\]"]
      set target_name "$scan_out_port\[$chain\]"
    } elseif {[[$inst getMaster] isBlock]} {
      set target [beside_pin $inst [$inst findITerm "$scan_in_port\[$chain\]"]]
      set target_name [$inst getName]
    } else {
      set target [flop_center $inst]
      set target_name [$inst getName]
    }
    set hop [route_distance $source $target]
    if {$hop > [lindex $longest_hop 0]} {
      set longest_hop [list $hop "$source_name to $target_name"]
    }
    foreach point [route_points $source $target $hop_step] {
      set net [scan_buffer scan${chain}_repeater[incr repeater] {*}$point $net]
    }
    if {$inst eq "port"} break

    if {[[$inst getMaster] isBlock]} {
      set input [$inst findITerm "$scan_in_port\[$chain\]"]
      set output [$inst findITerm "$scan_out_port\[$chain\]"]
      set net [scan_buffer "[$inst getName]_scan_input$chain" {*}$target $net]
      $input disconnect
      $input connect $net
      set pin_net [odb::dbNet_create $block "[$inst getName]_$scan_out_port${chain}_pin"]
      $output connect $pin_net
      set source [beside_pin $inst $output]
      set net [scan_buffer "[$inst getName]_scan_buffer$chain" {*}$source $pin_net]
      set source_name [$inst getName]
      incr engine_count
    } else {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
      $input disconnect
      $input connect $net
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      set source $target
      set source_name $target_name
    }
  }
  # The tie that held the scan output also feeds other constant pins (sector_id of the
  # engines). Its net keeps the port's name, which a written netlist would join to the port,
  # so it is renamed.
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
    $tie_net rename "${scan_out_port}_tie\[$chain\]"
  }
  $scan_out connect $net
  set engines_in_order {}
  foreach inst [lrange $elements 0 end-1] {
    if {[[$inst getMaster] isBlock]} {
      lappend engines_in_order [$inst getName]
    }
  }
  set last [lindex $elements end-1]
  puts [format "scan chain %d: engines %s, %d flops, %d repeaters, ends at %s, %.1f um from its output" $chain \
    [join $engines_in_order ,] [expr {[llength $elements] - 1 - $engine_count}] $repeater [$last getName] \
    [expr {double([distance [flop_center $last] [port_center "$scan_out_port\[$chain\]"]]) / $dbu}]]
}
puts [format "longest scan hop %.1f um, %s" [expr {double([lindex $longest_hop 0]) / $dbu}] [lindex $longest_hop 1]]

# TIES
# The constants that held the scan inputs and outputs now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
