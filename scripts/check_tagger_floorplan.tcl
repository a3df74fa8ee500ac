source flow/tagger/config.tcl
source flow/tagger/geometry.tcl
source flow/tagger/spine_load.tcl
set out $::env(STAGE_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/placed.odb"}]
read_db $database
set block [ord::get_db_block]

set lines {}
set failures 0
proc result {ok text} {
  global lines failures
  lappend lines "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr failures
  }
}
proc note {text} {
  global lines
  lappend lines "     $text"
}

set boxes [engine_boxes $engine_master]
result [expr {[dict size $boxes] == 8}] "engines placed: [dict size $boxes] of 8"

# OUTLINE AND NOTCH
set points [die_points]
lassign [bounding_box $points] box_x0 box_y0 box_x1 box_y1
set box_area [expr {($box_x1 - $box_x0) * ($box_y1 - $box_y0)}]
set die_area [polygon_area $points]
set notch_box {}
if {[catch {notch} notch_box]} {
  result 0 "die outline: $notch_box"
} else {
  lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
  set upper_right [expr {$notch_x1 == $box_x1 && $notch_y1 == $box_y1}]
  result $upper_right "die is an L with the notch at the upper right, inner corner at ([format %.3f $notch_x0], [format %.3f $notch_y0])"
  note "bounding box [format %.3f [expr {$box_x1 - $box_x0}]] x [format %.3f [expr {$box_y1 - $box_y0}]] um = [format %.0f $box_area] um2, die [format %.0f $die_area] um2"
  note "notch share of the bounding box [format %.1f [expr {100.0 * ($box_area - $die_area) / $box_area}]]%"
}

# ENGINES: PLACE, ORIENTATION AND PIN SIDE
set rows [engine_rows $boxes]
set planned [dict create upper [dict get $engine_rows upper] lower [dict get $engine_rows lower]]
foreach row_name {lower upper} row $rows {
  set names [lindex $row 2]
  set expected {}
  foreach {name orient} [dict get $planned $row_name] {
    lappend expected $name
    if {![dict exists $boxes $name]} continue
    set actual [lindex [dict get $boxes $name] 4]
    result [expr {$actual eq $orient}] "$name orientation $actual, planned $orient"
  }
  result [expr {$names eq $expected}] "$row_name row west to east: $names"
}

# The side of an engine that carries its signal pins, measured on the placed pins
proc measured_pin_side {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x
    if {!$found} continue
    if {$x > $middle} { incr east } else { incr west }
  }
  if {$east && !$west} { return east }
  if {$west && !$east} { return west }
  return mixed
}

foreach row $rows {
  set names [lindex $row 2]
  foreach gap [row_gaps $boxes $names] {
    lassign $gap x0 x1 kind west east
    set width [expr {$x1 - $x0}]
    set west_side [measured_pin_side $west]
    set east_side [measured_pin_side $east]
    if {$kind eq "channel"} {
      result [expr {$width <= $channel_limit + 1e-6}] "channel $west | $east: [format %.3f $width] um, limit $channel_limit"
      result [expr {$west_side eq "east" && $east_side eq "west"}] "pins of $west ($west_side) and $east ($east_side) face the channel"
    } else {
      result [expr {$width <= $back_gap + 1e-6}] "backs of $west | $east: [format %.3f $width] um, limit $back_gap"
      result [expr {$west_side ne "east" && $east_side ne "west"}] "no pins of $west ($west_side) or $east ($east_side) face the back gap"
    }
  }
}
lassign [spine $boxes] spine_x0 spine_x1 spine_y0 spine_y1
result [expr {$spine_y1 - $spine_y0 <= $channel_limit + 1e-6}] "spine [format %.3f [expr {$spine_y1 - $spine_y0}]] um high, limit $channel_limit"
result [expr {$spine_x0 - $box_x0 <= $channel_limit + 1e-6}] "west strip [format %.3f [expr {$spine_x0 - $box_x0}]] um wide, limit $channel_limit"
foreach row $rows {
  set first [lindex $row 2 0]
  set last [lindex $row 2 end]
  result [expr {[measured_pin_side $first] eq "east"}] "pins of $first face away from the west strip"
  if {$last eq [lindex $rows 0 2 end]} {
    result [expr {[measured_pin_side $last] eq "west"}] "pins of $last face away from the east edge"
  }
}

# PORTS ON THEIR EDGES
set hub_west [lindex [dict get $boxes [lindex [dict get $engine_rows upper] end-1]] 2]
set south_box [list [lindex [dict get $boxes [lindex [dict get $engine_rows lower] 2]] 0] 0 \
  [lindex [dict get $boxes [lindex [dict get $engine_rows lower] 4]] 2]]
set misplaced [dict create west {} notch {} south {} layer {}]
set south_xs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    dict lappend misplaced [expr {[string match trk* $name] ? "west" : [string match jet_* $name] || $name in $notch_clock_ports ? "notch" : "south"}] $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  if {[string match trk* $name]} {
    if {abs($x0 - $box_x0) > 0.001} { dict lappend misplaced west $name }
  } elseif {[string match jet_* $name] || $name in $notch_clock_ports} {
    set on_vertical [expr {abs($x1 - $notch_x0) < 0.001 && $y0 >= $notch_y0}]
    set on_horizontal [expr {abs([to_um [$box yMax]] - $notch_y0) < 0.001 && $x0 >= $notch_x0}]
    if {!$on_vertical && !$on_horizontal} { dict lappend misplaced notch $name }
  } else {
    if {abs($y0 - $box_y0) > 0.001 || $x0 < [lindex $south_box 0] || $x1 > [lindex $south_box 2]} {
      dict lappend misplaced south $name
    }
    if {$layer ne $south_pin_layer} { dict lappend misplaced layer $name }
    lappend south_xs [expr {($x0 + $x1) / 2}]
  }
}
result [expr {![llength [dict get $misplaced west]]}] "track ports on the west edge (misplaced: [llength [dict get $misplaced west]])"
result [expr {![llength [dict get $misplaced notch]]}] "jet and clock ports on the notch's edges (misplaced: [llength [dict get $misplaced notch]])"
result [expr {![llength [dict get $misplaced south]]}] "tagged-jet, register, reset and scan ports on the south edge over [lindex [dict get $engine_rows lower] 2] and [lindex [dict get $engine_rows lower] 4] (misplaced: [llength [dict get $misplaced south]])"
result [expr {![llength [dict get $misplaced layer]]}] "south ports on $south_pin_layer (others: [llength [dict get $misplaced layer]])"
if {[llength $south_xs]} {
  set south_middle [expr {[tcl::mathop::+ {*}$south_xs] / [llength $south_xs]}]
  result [expr {$south_middle >= $hub_west && $south_middle <= $notch_x0}] "south ports centred under the hub: [format %.1f $south_middle] um, hub [format %.1f $hub_west] to [format %.1f $notch_x0] um"
}

# Each south port's net climbs straight up on M7 from its pin, so its column must keep
# clear of the M7 supply straps.
set strap_layer [[ord::get_db_tech] findLayer $south_pin_layer]
set strap_gap [expr {2 * [to_um [$strap_layer getPitch]] - [to_um [$strap_layer getWidth]] / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend straps [list [to_um [$box xMin]] [to_um [$box xMax]]]
      }
    }
  }
}
set blocked {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $strap_layer} continue
      set x0 [to_um [$box xMin]]
      set x1 [to_um [$box xMax]]
      foreach strap $straps {
        lassign $strap strap_x0 strap_x1
        if {$x1 > $strap_x0 - $strap_gap && $x0 < $strap_x1 + $strap_gap} {
          lappend blocked [$bterm getName]
          break
        }
      }
    }
  }
}
result [expr {[llength $straps] && ![llength $blocked]}] "south ports at least [format %.3f $strap_gap] um from the [llength $straps] $south_pin_layer supply straps (too close: [llength $blocked] [lrange $blocked 0 5])"

# FENCES AND KEEP-OUTS
set outside 0
set grouped 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr grouped
      set box [$inst getBBox]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} { incr outside }
    }
  }
}
result [expr {$grouped > 0 && $outside == 0}] "fenced cells inside their fences: [expr {$grouped - $outside}] of $grouped"
foreach {fence blocks_in_fence} $fences {
  set region [$block findRegion $fence]
  result [expr {$region ne "NULL"}] "fence $fence holds $blocks_in_fence"
}

set halo_dbu [to_dbu $engine_halo]
set intruders 0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [to_um [$box getDX]] * [to_um [$box getDY]]}]
  foreach engine [dict keys $boxes] {
    set engine_box [[$block findInst $engine] getBBox]
    if {[$box xMax] > [$engine_box xMin] - $halo_dbu && [$box xMin] < [$engine_box xMax] + $halo_dbu && \
        [$box yMax] > [$engine_box yMin] - $halo_dbu && [$box yMin] < [$engine_box yMax] + $halo_dbu} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "no cell within the $engine_halo um halo of an engine ($intruders found)"
note "top cells placed: $cells, [format %.0f $cell_area] um2, [format %.1f [expr {100.0 * $cell_area / ($die_area - 8 * ([lindex [dict get $boxes u_engine_0] 2] - [lindex [dict get $boxes u_engine_0] 0]) * ([lindex [dict get $boxes u_engine_0] 3] - [lindex [dict get $boxes u_engine_0] 1]))}]]% of the die outside the engines"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set engine_master_db [[ord::get_db] findMaster $engine_master]
set obstructed {}
foreach obstruction [$engine_master_db getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set obstructed [$layer getName] 1
  }
}
result [expr {[lsort [dict keys $obstructed]] eq {M1 M2 M3 M4 M5 M6}}] "engine obstructs [lsort [dict keys $obstructed]], leaving M7 to the top"
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
set min_name [[$tech findRoutingLayer $min_level] getName]
set max_name [[$tech findRoutingLayer $max_level] getName]
result [expr {$min_name eq $min_layer && $max_name eq $max_layer && $max_layer eq "M7"}] \
  "signal routing set to $min_name to $max_name in the database, planned $min_layer to M7"
foreach net {VDD VSS} {
  set top_level 0
  set on_top 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $top_level} { set top_level $level; set on_top 0 }
      if {$level == $top_level} { incr on_top }
    }
  }
  set top_name [[$tech findRoutingLayer $top_level] getName]
  result [expr {$top_name eq "M9" && $on_top > 0}] "$net grid reaches M9 and no higher: top layer $top_name, $on_top straps there"
}

# SPINE LOAD
# Held as counted before placement, with every block at the middle of its fence. The count
# where the cells landed is shown beside it, and global routing is the final judge.
set placed_load {}
foreach entry [spine_load $out/reports/spine_load_placed_check.txt 1] {
  dict set placed_load [lindex $entry 0] [lindex $entry 1]
}
foreach entry [spine_load $out/reports/spine_load_check.txt 0] {
  lassign $entry name nets capacity cut m2
  set total [expr {$capacity + $m2}]
  result [expr {$nets <= $total}] "spine $name: $nets nets against $total tracks on M2, M4 and M6 ([format %.0f [expr {100.0 * $nets / $capacity}]]% of M4 and M6 alone), [dict get $placed_load $name] where placed"
}

# BUMP FEED POINTS
set committed flow/tagger/power_sources.toml
set built $out/power_sources.toml
if {![file exists $committed] || ![file exists $built]} {
  result 0 "bump feed points: $committed or $built is missing"
} else {
  set fh [open $committed]
  set committed_text [read $fh]
  close $fh
  set fh [open $built]
  set built_text [read $fh]
  close $fh
  result [expr {$committed_text eq $built_text}] "$committed matches the grid that the flow built"
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, flops and engines to the port
# where it leaves.
source flow/tagger/scan.tcl
set engine_insts {}
set top_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $engine_master} {
    lappend engine_insts $inst
  } elseif {[string match $scan_flops $master]} {
    lappend top_flops $inst
  }
}
set visits [dict create]
# An engine's scan output leaves through its lockup latch half a period after the edge, and
# the budget leaves 250 ps outside for the hop to the next element.
set scan_engine_hop_reach 80.0
foreach {chain clock} $scan_clocks {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set engines_seen {}
  set flops 0
  set foreign {}
  set last ""
  set fault ""
  set engine_hop {0 {}}
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open after [expr {$last eq {} ? "$scan_in_port\[$chain\]" : [$last getName]}]"
      break
    }
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors on net [$net getName]"
      break
    }
    lassign [lindex $next 0] inst pin
    if {$last ne "" && [[$last getMaster] isBlock] && $inst ne "port"} {
      lassign [[$last findITerm "$scan_out_port\[$chain\]"] getAvgXY] found x0 y0
      lassign [[$inst findITerm $pin] getAvgXY] found x1 y1
      set hop [to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      if {$hop > [lindex $engine_hop 0]} {
        set engine_hop [list $hop "[$last getName] to [$inst getName]"]
      }
    }
    if {$inst eq "port"} {
      if {$pin ne "$scan_out_port\[$chain\]"} {
        set fault "leaves at $pin"
      }
      break
    }
    if {[[$inst getMaster] getName] eq $engine_master} {
      if {$pin ne "$scan_in_port\[$chain\]"} {
        set fault "enters [$inst getName] at $pin"
        break
      }
      lappend engines_seen [$inst getName]
      set net [[$inst findITerm "$scan_out_port\[$chain\]"] getNet]
    } else {
      dict incr visits [$inst getName]
      incr flops
      if {[clock_port_of [$inst findITerm CLK]] ne $clock} {
        lappend foreign [$inst getName]
      }
      set net [[$inst findITerm QN] getNet]
    }
    set last $inst
    if {$flops + [llength $engines_seen] > [llength $top_flops] + [llength $engine_insts]} {
      set fault "loops"
      break
    }
  }
  result [expr {$fault eq ""}] "scan chain $chain runs from $scan_in_port\[$chain\] to $scan_out_port\[$chain\][expr {$fault eq {} ? {} : ": $fault"}]"
  note "chain $chain: [llength $engines_seen] engines, $flops flops on $clock"
  result [expr {![llength $foreign]}] "scan chain $chain holds only flops on $clock ([llength $foreign] others)"

  set engine_names [lsort [lmap inst $engine_insts {$inst getName}]]
  if {$chain in $engine_chains} {
    result [expr {[lsort $engines_seen] eq $engine_names}] "scan chain $chain passes every engine's chain $chain once: $engines_seen"
    result [expr {[lindex $engine_hop 0] <= $scan_engine_hop_reach}] \
      "scan chain $chain: longest hop from an engine's scan output [format %.1f [lindex $engine_hop 0]] um ([lindex $engine_hop 1]), limit $scan_engine_hop_reach"
  } else {
    result [expr {![llength $engines_seen]}] "scan chain $chain passes no engine"
  }

  if {$fault eq "" && $last ne ""} {
    set is_flop [expr {![[$last getMaster] isBlock]}]
    set synchronizer [string match $sync_first_stage [$last getName]]
    lassign [port_center "$scan_out_port\[$chain\]"] port_x port_y
    set box [$last getBBox]
    set reach [to_um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]]
    result [expr {$is_flop && !$synchronizer && $reach <= $scan_end_reach}] \
      "scan chain $chain ends on [$last getName], a top flop [format %.1f $reach] um from its output (limit $scan_end_reach), no synchronizer's first stage"
  }
}
set unchained {}
set repeated {}
foreach inst $top_flops {
  set count [expr {[dict exists $visits [$inst getName]] ? [dict get $visits [$inst getName]] : 0}]
  if {$count == 0} { lappend unchained [$inst getName] }
  if {$count > 1} { lappend repeated [$inst getName] }
}
result [expr {![llength $unchained] && ![llength $repeated]}] \
  "every top scan flop on exactly one chain: [llength $top_flops] flops, [llength $unchained] on none [lrange $unchained 0 2], [llength $repeated] on several"

# REPORT
set fh [open $out/check_floorplan.txt w]
puts $fh "floorplan check of $database"
puts $fh [join $lines "\n"]
puts $fh "[expr {$failures ? {FAILED} : {PASSED}}]: $failures failures"
close $fh
puts [join $lines "\n"]
if {$failures} {
  puts "floorplan check FAILED: $failures failures"
  exit 1
}
puts "floorplan check PASSED"
