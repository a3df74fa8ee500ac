proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Name -> {x0 y0 x1 y1 orient} of every engine instance
proc engine_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [to_um [$box xMin]] [to_um [$box yMin]] \
      [to_um [$box xMax]] [to_um [$box yMax]] [$inst getOrient]]
  }
  return $boxes
}

# Corners of the die outline, as {x y} pairs
proc die_points {} {
  set points {}
  set polygon [[ord::get_db_block] getDieAreaPolygon]
  set vector [odb::Polygon_getPoints $polygon]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [to_um [$point x]] [to_um [$point y]]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($area) / 2.0}]
}

proc bounding_box {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The engines split into rows by their lower edge, south first: {y0 y1 {names west to east}}
proc engine_rows {boxes} {
  set by_row {}
  dict for {name box} $boxes {
    dict lappend by_row [lindex $box 1] $name
  }
  set rows {}
  foreach y0 [lsort -real [dict keys $by_row]] {
    set names [dict get $by_row $y0]
    set names [lsort -command [list compare_west $boxes] $names]
    set y1 [lindex [dict get $boxes [lindex $names 0]] 3]
    lappend rows [list $y0 $y1 $names]
  }
  return $rows
}

proc compare_west {boxes a b} {
  return [expr {[lindex [dict get $boxes $a] 0] < [lindex [dict get $boxes $b] 0] ? -1 : 1}]
}

# Side of the engine that carries its signal pins, from the orientation
proc pin_side {orient} {
  switch $orient {
    R0 { return east }
    MY { return west }
    default { return other }
  }
}

# Gaps between neighbours in a row: {x0 x1 kind west_engine east_engine}, where kind is
# channel (pin edges face each other) or back (anything else)
proc row_gaps {boxes names} {
  set gaps {}
  foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
    set west_box [dict get $boxes $west]
    set east_box [dict get $boxes $east]
    set kind back
    if {[pin_side [lindex $west_box 4]] eq "east" && [pin_side [lindex $east_box 4]] eq "west"} {
      set kind channel
    }
    lappend gaps [list [lindex $west_box 2] [lindex $east_box 0] $kind $west $east]
  }
  return $gaps
}

# Channels of the floorplan, west to east: {x0 x1 y0 y1 {engines}}. A channel of the lower
# row continues through the spine into the upper row where the upper row has one at the same place.
proc channels {boxes} {
  lassign [engine_rows $boxes] lower upper
  set result {}
  foreach gap [row_gaps $boxes [lindex $lower 2]] {
    lassign $gap x0 x1 kind west east
    if {$kind ne "channel"} continue
    set y1 [lindex $lower 1]
    set engines [list $west $east]
    foreach upper_gap [row_gaps $boxes [lindex $upper 2]] {
      lassign $upper_gap ux0 ux1 ukind uwest ueast
      if {$ukind eq "channel" && abs($ux0 - $x0) < 0.01 && abs($ux1 - $x1) < 0.01} {
        set y1 [lindex $upper 1]
        lappend engines $uwest $ueast
      }
    }
    lappend result [list $x0 $x1 [lindex $lower 0] $y1 $engines]
  }
  return $result
}

# Spine: {x0 x1 y0 y1}, between the rows, from the west strip to the east edge
proc spine {boxes} {
  lassign [engine_rows $boxes] lower upper
  lassign [bounding_box [die_points]] die_x0 die_y0 die_x1 die_y1
  set x0 [lindex [dict get $boxes [lindex $lower 2 0]] 0]
  return [list $x0 $die_x1 [lindex $lower 1] [lindex $upper 0]]
}

# Notch: the part of the bounding box outside the die, {x0 y0 x1 y1}
proc notch {} {
  set points [die_points]
  lassign [bounding_box $points] x0 y0 x1 y1
  if {[llength $points] != 6} {
    error "the die outline has [llength $points] corners; an L has 6"
  }
  # The inner corner is the one corner that lies inside the bounding box.
  foreach point $points {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list $x $y $x1 $y1]
    }
  }
  error "the die outline has no inner corner"
}
