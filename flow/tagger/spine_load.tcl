# Block name -> x of the middle of its fence
proc fence_middles {} {
  global fences
  set middles {}
  foreach {fence blocks_in_fence} $fences {
    set region [[ord::get_db_block] findRegion $fence]
    if {$region eq "NULL"} continue
    set xs {}
    foreach box [$region getBoundaries] {
      lappend xs [to_um [$box xMin]] [to_um [$box xMax]]
    }
    foreach block_name $blocks_in_fence {
      dict set middles $block_name [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    }
  }
  return $middles
}

proc block_of {inst} {
  set name [$inst getName]
  set label [lindex [split $name .] 0]
  if {[[$inst getMaster] isBlock]} {
    return $name
  }
  return [expr {$label eq $name ? "top" : $label}]
}

# A buffer or inverter that belongs to no block was added by the flow. Before placement it is
# looked through, so that the nets on both sides count as the one net of the netlist.
proc added_buffer {inst} {
  return [expr {[block_of $inst] eq "top" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc find_root {parents_name net} {
  upvar $parents_name parents
  while {[dict exists $parents $net] && [dict get $parents $net] ne $net} {
    set net [dict get $parents $net]
  }
  return $net
}

# Net name -> x of each of its ends. Also fills net_blocks: net name -> the blocks it joins.
proc net_ends {placed} {
  upvar net_blocks net_blocks
  set net_blocks {}
  set block [ord::get_db_block]
  set middles [expr {$placed ? {} : [fence_middles]}]

  # Nets joined through added buffers, before placement
  set parents {}
  if {!$placed} {
    foreach inst [$block getInsts] {
      if {![added_buffer $inst]} continue
      set joined {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend joined [find_root parents [$net getName]]
        }
      }
      foreach other [lrange $joined 1 end] {
        if {$other ne [lindex $joined 0]} {
          dict set parents $other [lindex $joined 0]
        }
      }
    }
  }

  set ends {}
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set key [find_root parents [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {!$placed && [added_buffer $inst]} continue
      set label [block_of $inst]
      dict lappend net_blocks $key $label
      if {[[$inst getMaster] isBlock] || $placed} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        dict lappend ends $key [to_um $x]
      } elseif {[dict exists $middles $label]} {
        dict lappend ends $key [dict get $middles $label]
      } else {
        dict lappend open $key [$inst getName]
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend net_blocks $key ports
      set box [$bterm getBBox]
      dict lappend ends $key [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  dict for {key labels} $net_blocks {
    dict set net_blocks $key [join [lsort -unique $labels] " "]
  }

  # Unfenced cells take the mean of the ends that they share a net with.
  set sums {}
  dict for {key names} $open {
    if {![dict exists $ends $key]} continue
    foreach name $names {
      foreach x [dict get $ends $key] {
        dict lappend sums $name $x
      }
    }
  }
  dict for {key names} $open {
    foreach name $names {
      if {[dict exists $sums $name]} {
        set values [dict get $sums $name]
        dict lappend ends $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
  }
  return $ends
}

# Horizontal tracks that run through x0..x1 of the spine, by layer: {layer total free}.
# A track is lost where a supply wire or via on its layer touches it anywhere in the stretch.
proc spine_tracks {x0 x1 y0 y1} {
  global min_layer max_layer
  set block [ord::get_db_block]
  set result {}
  set routing 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $min_layer} { set routing 1 }
    if {$routing && [$layer getDirection] eq "HORIZONTAL"} {
      set half [expr {[to_um [$layer getWidth]] / 2 + [to_um [$layer getSpacing]]}]
      set lines {}
      foreach y [[$block findTrackGrid $layer] getGridY] {
        set y [to_um $y]
        if {$y - $half > $y0 && $y + $half < $y1} {
          lappend lines $y
        }
      }
      set blocked {}
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
          foreach shape [$swire getWires] {
            if {[$shape isVia]} {
              # A via counts with its whole outline on both of its layers.
              set via [$shape getBlockVia]
              if {$via eq "NULL"} {
                set via [$shape getTechVia]
              }
              if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
              set rects [list $shape]
            } elseif {[$shape getTechLayer] eq $layer} {
              set rects [list $shape]
            } else {
              continue
            }
            foreach rect $rects {
              if {[to_um [$rect xMax]] < $x0 || [to_um [$rect xMin]] > $x1} continue
              set low [to_um [$rect yMin]]
              set high [to_um [$rect yMax]]
              if {$high < $y0 || $low > $y1} continue
              foreach y $lines {
                if {$y + $half > $low && $y - $half < $high} {
                  dict set blocked $y 1
                }
              }
            }
          }
        }
      }
      lappend result [list [$layer getName] [llength $lines] [expr {[llength $lines] - [dict size $blocked]}]]
    }
    if {[$layer getName] eq $max_layer} { set routing 0 }
  }
  return $result
}

# Stretches of the spine between the channel mouths and the hub: {name x0 x1}
proc spine_stretches {boxes} {
  global engine_rows
  lassign [spine $boxes] x0 x1
  lassign [notch] notch_x
  set hub_west [lindex [dict get $boxes [lindex [dict get $engine_rows upper] end-1]] 2]
  set marks [list [list "west strip" $x0]]
  set number 1
  foreach channel [channels $boxes] {
    lappend marks [list "T$number" [lindex $channel 0] [lindex $channel 1]]
    incr number
  }
  lappend marks [list hub $hub_west $notch_x]
  set marks [lsort -real -index 1 $marks]
  set stretches {}
  set previous [lindex $marks 0]
  foreach mark [lrange $marks 1 end] {
    lappend stretches [list "[lindex $previous 0] to [lindex $mark 0]" [lindex $previous end] [lindex $mark 1]]
    set previous $mark
  }
  lappend stretches [list "[lindex $previous 0] to east edge" [lindex $previous end] $x1]
  return $stretches
}

# Load of the spine, stretch by stretch: the nets that must cross each vertical cut of the
# spine, against the horizontal tracks that run through the stretch. The spine is the top's
# only horizontal route, since the engines obstruct M1 to M6 and M7 is vertical. Before
# placement a fenced cell stands at the middle of its fence, an engine pin or a port where it
# is, and any other cell at the mean of the cells it connects to. Once placed, every cell
# stands where it is. Writes the report and returns {stretch nets capacity cut m2} for each
# stretch.
proc spine_load {path {placed 0}} {
  global engine_master
  set boxes [engine_boxes $engine_master]
  lassign [spine $boxes] spine_x0 spine_x1 spine_y0 spine_y1

  set starts {}
  foreach {net xs} [net_ends $placed] {
    if {[llength $xs] < 2} continue
    lappend starts [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [dict get $net_blocks $net]]
  }

  set fh [open $path w]
  puts $fh "spine [format %.3f $spine_y0] to [format %.3f $spine_y1] um, [format %.3f [expr {$spine_y1 - $spine_y0}]] um high"
  puts $fh "cells [expr {$placed ? {where placed} : {at the middle of their fences}}]"
  puts $fh ""
  puts $fh [format "%-22s %9s %9s %6s %6s %6s %9s %5s" stretch from_um to_um nets worst_at M2 "M4+M6" share]
  set result {}
  foreach stretch [spine_stretches $boxes] {
    lassign $stretch name x0 x1
    set worst 0
    set worst_x $x0
    # Cuts keep 2 um from the ends, where nets turn into a channel or onto an engine's pins.
    for {set cut [expr {$x0 + 2.0}]} {$cut <= $x1 - 2.0} {set cut [expr {$cut + 1.0}]} {
      set count 0
      foreach interval $starts {
        if {[lindex $interval 0] < $cut && [lindex $interval 1] > $cut} {
          incr count
        }
      }
      if {$count > $worst} {
        set worst $count
        set worst_x $cut
      }
    }
    set usable {}
    foreach layer_tracks [spine_tracks $x0 $x1 $spine_y0 $spine_y1] {
      lassign $layer_tracks layer total free
      dict set usable $layer [expr {int($free * 0.75)}]
    }
    set capacity [expr {[dict get $usable M4] + [dict get $usable M6]}]
    puts $fh [format "%-22s %9.1f %9.1f %6d %6.1f %6d %9d %4.0f%%" $name $x0 $x1 $worst $worst_x \
      [dict get $usable M2] $capacity [expr {100.0 * $worst / $capacity}]]
    lappend result [list $name $worst $capacity $worst_x [dict get $usable M2]]
  }
  puts $fh ""
  puts $fh "Nets at the worst cut of each stretch, by the blocks that they join:"
  foreach entry $result {
    lassign $entry name worst capacity cut
    if {$worst == 0} continue
    set classes {}
    foreach interval $starts {
      if {[lindex $interval 0] < $cut && [lindex $interval 1] > $cut} {
        dict incr classes [lindex $interval 2]
      }
    }
    puts $fh ""
    puts $fh "$name, x = [format %.1f $cut]:"
    foreach {blocks count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $classes] 0 23] {
      if {[llength $blocks] > 6} {
        set blocks "[llength $blocks] blocks"
      }
      puts $fh [format "  %5d  %s" $count $blocks]
    }
  }
  puts $fh ""
  puts $fh "Tracks are those free of supply shapes along the whole stretch, less the global router's 25% adjustment."
  puts $fh "The capacity is M4 and M6. M2 is listed apart, since the spine's own cells use it."
  close $fh
  return $result
}
