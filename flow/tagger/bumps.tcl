# Centres and extents of a net's M9 straps: {x y0 y1 half_width}
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps [list [to_um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [to_um [$shape yMin]] \
        [to_um [$shape yMax]] [to_um [expr {([$shape xMax] - [$shape xMin]) / 2}]]]
    }
  }
  if {![llength $straps]} {
    error "$net_name has no M9 strap"
  }
  return [lsort -real -index 0 $straps]
}

proc strap_at {straps x} {
  foreach strap $straps {
    if {abs([lindex $strap 0] - $x) < 0.01} {
      return $strap
    }
  }
  return {}
}

proc nearest_strap {straps x} {
  set best {}
  foreach strap $straps {
    if {![llength $best] || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $strap
    }
  }
  return [lindex $best 0]
}

# A pad lies inside the L when it lies inside the box and clear of the notch.
proc pad_inside {x y} {
  global bump_size
  set half [expr {$bump_size / 2}]
  lassign [bounding_box [die_points]] x0 y0 x1 y1
  lassign [notch] notch_x0 notch_y0
  if {$x - $half < $x0 || $x + $half > $x1 || $y - $half < $y0 || $y + $half > $y1} {
    return 0
  }
  return [expr {$x + $half <= $notch_x0 || $y + $half <= $notch_y0}]
}

proc feed_points {straps x y} {
  global bump_size feed_step
  set half [expr {$bump_size / 2}]
  set points {}
  foreach strap $straps {
    lassign $strap strap_x strap_y0 strap_y1 strap_half
    if {$strap_x - $strap_half < $x - $half || $strap_x + $strap_half > $x + $half} continue
    for {set offset [expr {$feed_step / 2 - $half}]} {$offset < $half} {set offset [expr {$offset + $feed_step}]} {
      set point_y [expr {$y + $offset}]
      if {$point_y > $strap_y0 && $point_y < $strap_y1} {
        lappend points [list $strap_x $point_y]
      }
    }
  }
  if {[llength $points] < 2} {
    error "the bump at ($x, $y) lands on [llength $points] points"
  }
  return $points
}

# Each rail has bumps on a square grid, offset from the other rail's by half a pitch in both
# directions. A pad lands on the two straps of its own rail that it covers, at several points
# along each. Each pair of back-to-back engines also gets a bump of each rail over its weight
# macros, in place of the grid bumps that it would overlap.
proc write_bump_sources {path} {
  global bump_pitch bump_size engine_master weight_height
  set power [m9_straps VDD]
  set ground [m9_straps VSS]
  lassign [bounding_box [die_points]] die_x0 die_y0 die_x1 die_y1
  set half [expr {$bump_size / 2}]

  # A power pad is centred on a ground strap, with a power strap on either side of it,
  # and a ground pad the other way round.
  set first [nearest_strap $ground [expr {$die_x0 + $half + 4.0}]]
  set bumps {}
  for {set x $first} {$x + $half <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
    foreach {net column row_offset} [list VDD $x 0.0 VSS [expr {$x + $bump_pitch / 2}] [expr {$bump_pitch / 2}]] {
      set centre_straps [expr {$net eq "VDD" ? $ground : $power}]
      if {![llength [strap_at $centre_straps $column]]} {
        if {$column + $half > $die_x1} continue
        error "the bump grid misses the M9 straps at x = $column"
      }
      for {set y [expr {$die_y0 + $half + 2.0 + $row_offset}]} {$y + $half <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
        if {[pad_inside $column $y]} {
          lappend bumps [list $net $column $y]
        }
      }
    }
  }

  # Weight macros of back-to-back engines
  set boxes [engine_boxes $engine_master]
  set extra {}
  foreach row [engine_rows $boxes] {
    lassign $row row_y0 row_y1 names
    foreach gap [row_gaps $boxes $names] {
      lassign $gap gap_x0 gap_x1 kind
      if {$kind ne "back"} continue
      set middle [expr {($gap_x0 + $gap_x1) / 2}]
      set y [expr {$row_y0 + $weight_height * ($row_y1 - $row_y0)}]
      lappend extra [list VDD [nearest_strap $ground $middle] $y]
      lappend extra [list VSS [nearest_strap $power $middle] [expr {$y + $bump_pitch / 2}]]
    }
  }
  set kept {}
  foreach bump $bumps {
    set clear 1
    foreach other $extra {
      if {abs([lindex $bump 1] - [lindex $other 1]) < $bump_size + 4.0 && \
          abs([lindex $bump 2] - [lindex $other 2]) < $bump_size + 4.0} {
        set clear 0
      }
    }
    if {$clear} {
      lappend kept $bump
    }
  }
  set bumps [concat $kept $extra]

  set fh [open $path w]
  puts $fh "# Feed points of the bumps on the M9 straps (flow/tagger/bumps.tcl): [llength $bumps] bumps of $bump_size um,"
  puts $fh "# $bump_pitch um apart on each rail, and one of each rail over the weight macros of each"
  puts $fh "# pair of back-to-back engines."
  foreach net {VDD VSS} {
    set straps [expr {$net eq "VDD" ? $power : $ground}]
    set entries {}
    foreach bump $bumps {
      lassign $bump bump_net x y
      if {$bump_net ne $net} continue
      foreach point [feed_points $straps $x $y] {
        lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
      }
    }
    puts $fh "sources.$net = \[[join $entries {, }]\]"
  }
  close $fh
}
