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

# Orders the flops of one fence in passes of scan_row_bin across its long axis, alternately
# one way and the other. The sweep starts at the end of the fence nearest to the point
# given, or with away set, at the end farthest from it.
proc sweep {insts fence point away} {
  global bin
  set xs {}
  set ys {}
  foreach box [[[ord::get_db_block] findRegion $fence] getBoundaries] {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  if {$vertical} {
    set low [list [expr {($x0 + $x1) / 2}] $y0]
    set high [list [expr {($x0 + $x1) / 2}] $y1]
  } else {
    set low [list $x0 [expr {($y0 + $y1) / 2}]]
    set high [list $x1 [expr {($y0 + $y1) / 2}]]
  }
  set from_high [expr {[distance $high $point] < [distance $low $point]}]
  if {$away} {
    set from_high [expr {!$from_high}]
  }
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
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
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

# ENGINE ORDER
# The engines' scan inputs are timed in the functional mode too, so a long hop between two
# engines must still fit in a period. Of all orders, the one whose longest hop (from the scan
# input port on) is shortest is taken. A hop between columns runs through the spine.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines $inst
  }
}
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

set first_engine_chain [lindex $engine_chains 0]
set pin_points {}
foreach inst $engines {
  lassign [[$inst findITerm "$scan_in_port\[$first_engine_chain\]"] getAvgXY] found x y
  dict set pin_points $inst in [list $x $y]
  lassign [[$inst findITerm "$scan_out_port\[$first_engine_chain\]"] getAvgXY] found x y
  dict set pin_points $inst out [list $x $y]
}

proc search_order {point order longest total remaining} {
  global best_order pin_points
  if {![llength $remaining]} {
    if {![llength $best_order] || $longest < [lindex $best_order 0] ||
        ($longest == [lindex $best_order 0] && $total < [lindex $best_order 1])} {
      set best_order [list $longest $total $order]
    }
    return
  }
  foreach inst $remaining {
    set hop [route_distance $point [dict get $pin_points $inst in]]
    set worst [expr {max($longest, $hop)}]
    if {[llength $best_order] && $worst > [lindex $best_order 0]} continue
    search_order [dict get $pin_points $inst out] [concat $order [list $inst]] $worst [expr {$total + $hop}] \
      [lsearch -all -inline -not -exact $remaining $inst]
  }
}
set best_order {}
search_order [port_center "$scan_in_port\[$first_engine_chain\]"] {} 0 0 $engines
lassign $best_order longest total engine_order
puts [format "engine order: %s, longest hop %.1f um" [lmap inst $engine_order {$inst getName}] [expr {double($longest) / $dbu}]]

# ORDER
# The flops of one clock form one sweep through the fences, which is cut into equal shares,
# one for each chain of that clock. Every chain ends on the free flop nearest to its scan
# output, never on a synchronizer's first stage, so that the output leaves from a register
# next to its port.
set chain_elements {}
foreach clock [lsort -unique [dict values $scan_clocks]] {
  set chains {}
  dict for {chain chain_clock} $scan_clocks {
    if {$chain_clock eq $clock} {
      lappend chains $chain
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
    set end [lindex $best 1]
    dict set ends $chain $end
    set pool [lsearch -all -inline -not -exact $pool $end]
  }

  set through_engines [expr {[lindex $chains 0] in $engine_chains}]
  if {$through_engines} {
    lassign [[[lindex $engine_order end] findITerm "$scan_out_port\[[lindex $chains 0]\]"] getAvgXY] found x y
    set point [list $x $y]
  } else {
    set point [port_center "$scan_in_port\[[lindex $chains 0]\]"]
  }
  set tour {}
  set by_fence {}
  foreach inst $pool {
    set group [$inst getGroup]
    dict lappend by_fence [expr {$group eq "NULL" ? "" : [$group getName]}] $inst
  }
  foreach fence $scan_regions {
    if {![dict exists $by_fence $fence]} continue
    # The last fence is swept towards the scan outputs.
    set last [expr {$fence eq [lindex $scan_regions end]}]
    set target [expr {$last ? [port_center "$scan_out_port\[[lindex $chains 0]\]"] : $point}]
    set ordered [sweep [dict get $by_fence $fence] $fence $target $last]
    lappend tour {*}$ordered
    dict unset by_fence $fence
    set point [flop_center [lindex $ordered end]]
  }
  if {[dict size $by_fence]} {
    error "scan flops on $clock outside the fences of scan_regions: [dict keys $by_fence]"
  }

  set share [expr {int(ceil(double([llength $tour]) / [llength $chains]))}]
  set index 0
  foreach chain $chains {
    set elements [expr {$through_engines ? $engine_order : {}}]
    lappend elements {*}[lrange $tour [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    lappend elements [dict get $ends $chain]
    dict set chain_elements $chain $elements
    incr index
  }
}

# STITCH
# Each engine's scan output drives a buffer beside its pin, in the channel, so that repair
# sees a cell as the driver of the long hop to the next element.
set scan_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $vt_order 0]]
set halo [expr {round($engine_halo * $dbu)}]
dict for {chain elements} $chain_elements {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  set engine_count 0
  foreach inst $elements {
    if {[[$inst getMaster] isBlock]} {
      set input [$inst findITerm "$scan_in_port\[$chain\]"]
      set output [$inst findITerm "$scan_out_port\[$chain\]"]
      set output_name "[$inst getName]_$scan_out_port$chain"
      if {[$output getNet] eq "NULL"} {
        set pin_net [odb::dbNet_create $block "[$inst getName]_$scan_out_port${chain}_pin"]
        $output connect $pin_net
        set buffer [odb::dbInst_create $block $scan_buffer_master "[$inst getName]_scan_buffer$chain"]
        [$buffer findITerm A] connect $pin_net
        lassign [$output getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
          set x [expr {[$box xMax] + $halo}]
        } else {
          set x [expr {[$box xMin] - $halo - [$scan_buffer_master getWidth]}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        set output [$buffer findITerm Y]
      }
      incr engine_count
    } else {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
      set output_name "[$inst getName]_scan"
    }
    $input disconnect
    $input connect $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $output_name]
      $output connect $net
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
  set last [lindex $elements end]
  puts [format "scan chain %d: %d engines, %d flops, ends at %s, %.1f um from its output" $chain $engine_count \
    [expr {[llength $elements] - $engine_count}] [$last getName] \
    [expr {double([distance [flop_center $last] [port_center "$scan_out_port\[$chain\]"]]) / $dbu}]]
}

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
