# New buffers belong to no block. Each one that lands in a fence, or within a row or two of
# it (port buffers start on the die edge), joins that fence's group, so that legalization
# keeps it there instead of pushing it out of the fence.
proc join_fences {} {
  set block [ord::get_db_block]
  set margin [to_dbu 1.0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] - $margin && $x <= [$boundary xMax] + $margin && \
            $y >= [$boundary yMin] - $margin && $y <= [$boundary yMax] + $margin} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
  puts "joined $joined new cells to their fences"
}

# Buffers that repair puts on a long net can land over an engine, up to its whole height
# from the nearest row, which makes the legalizer search for minutes and can take a port
# buffer far from its net. Each one is moved to the spine side of its engine, where every
# net can leave along the spine. A move sideways into a channel is taken only where the
# cell is already within engine_edge_reach of that side, because a buffer pushed into the
# channel beyond the engine's back joins nets that must then cross the engine.
proc net_length_at {inst x y} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set xs [list $x]
    set ys [list $y]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [[$other getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $length
}

proc move_off_engines {} {
  global engine_master engine_halo engine_edge_reach
  set block [ord::get_db_block]
  set halo [to_dbu $engine_halo]
  set reach [to_dbu $engine_edge_reach]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      lappend engines [$inst getBBox]
    }
  }
  lassign [spine [engine_boxes $engine_master]] spine_x0 spine_x1 spine_y0 spine_y1
  set spine_y [to_dbu [expr {($spine_y0 + $spine_y1) / 2}]]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set moved 0
  set sideways 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    foreach engine $engines {
      set x0 [expr {[$engine xMin] - $halo}]
      set y0 [expr {[$engine yMin] - $halo}]
      set x1 [expr {[$engine xMax] + $halo}]
      set y1 [expr {[$engine yMax] + $halo}]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set spine_side [expr {[$engine yMax] < $spine_y ? [list [$box xMin] $y1] : [list [$box xMin] [expr {$y0 - $height}]]}]
      set candidates [list spine {*}$spine_side]
      if {[$box xMax] - $x0 <= $reach} {
        lappend candidates side [expr {$x0 - $width}] [$box yMin]
      }
      if {$x1 - [$box xMin] <= $reach} {
        lappend candidates side $x1 [$box yMin]
      }
      set best {}
      foreach {kind x y} $candidates {
        set on_row 0
        foreach row $rows {
          if {$x >= [$row xMin] && $x + $width <= [$row xMax] && $y + $height / 2 >= [$row yMin] && $y + $height / 2 <= [$row yMax]} {
            set on_row 1
            break
          }
        }
        if {!$on_row} continue
        set cost [net_length_at $inst [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $kind]
        }
      }
      if {[llength $best]} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
        if {[lindex $best 3] eq "side"} {
          incr sideways
        }
      }
      break
    }
  }
  puts "moved $moved cells off the engines, $sideways of them sideways"
}

# Repair after the moves, since a moved buffer can leave a long wire behind it. The second
# round's buffers are moved again. Margins are for placement only: after the tree, 30% took
# 610 buffers, and their legalization moved cells by 62 mm in all and broke the tree's
# balance (T13, 90 ps of skew at FF).
proc repair_off_engines {{slew_margin 0} {cap_margin 0}} {
  move_off_engines
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  move_off_engines
}

# Cells of the block, as a set, to tell the cells that a later step adds.
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells $inst 1
    }
  }
  return $cells
}

# The legalizer places a fence's cells from where they stand, and where one of them finds no
# site it places the whole group again from the fence's corners, which failed on mouth_2 with
# its cells well inside (DPL-0017 at u_spine_b_2.bc0_data[18], a placement made with the views
# of an engine that was placed but not routed). Each fenced cell is then moved inside its
# fence's box, where join_fences left some of them within its margin, and the legalizer runs
# again.
proc move_into_fences {} {
  set moved 0
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst isFixed]} continue
        set cell [$inst getBBox]
        set width [expr {[$cell xMax] - [$cell xMin]}]
        set height [expr {[$cell yMax] - [$cell yMin]}]
        set best ""
        foreach box $boxes {
          set x [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - $width)}]
          set y [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - $height)}]
          set distance [expr {abs($x - [$cell xMin]) + abs($y - [$cell yMin])}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
        lassign $best distance x y
        if {$distance > 0} {
          $inst setLocation $x $y
          incr moved
        }
      }
    }
  }
  return $moved
}

proc legalize {displacement} {
  if {![catch {detailed_placement -max_displacement $displacement} message]} {
    return
  }
  puts "detailed placement failed ($message): [move_into_fences] fenced cells moved inside their fences, again"
  detailed_placement -max_displacement $displacement
}

# Legalizes only the cells added since the set was taken. Around the dense spine crossings a
# plain legalization shifts whole rows of the cells already there, up to 120 um along their
# channel, so those are locked for it. Clock gates stay free, since the tree builder moves them
# towards their registers.
proc legalize_added {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
        ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  move_off_engines
  join_fences
  legalize {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
