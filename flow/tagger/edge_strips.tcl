# Pin edges of the engines: {x outward y0 y1} in database units, outward 1 for an edge
# whose engine lies to its west (R0, pins east) and -1 for one whose engine lies east (MY).
proc pin_edges {} {
  global engine_master
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} continue
    set box [$inst getBBox]
    switch [pin_side [$inst getOrient]] {
      east { lappend edges [list [$box xMax] 1 [$box yMin] [$box yMax]] }
      west { lappend edges [list [$box xMin] -1 [$box yMin] [$box yMax]] }
    }
  }
  return $edges
}

# Routing obstructions along each pin edge, widths in um: M7 over inside_width inside it and
# M2, M3, M5 and M6 over outside_width outside it (none where a width is 0). The engine
# obstructs M1 to M6 up to its outline with one wide shape, so a via dropped from M7 just
# inside the edge lands on it, and a via pad or a wire end just outside it needs the wide
# spacing (72 nm for an M4 end, an M2 pad next to the first M3 track 27 nm off the edge). With
# the strips blocked, only M4 crosses the edge to the pins. Returns {inside outside}, the
# boxes of each kind in database units.
proc block_pin_edges {inside_width outside_width} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set inside [to_dbu $inside_width]
  set outside [to_dbu $outside_width]
  set inside_boxes {}
  set outside_boxes {}
  foreach edge [pin_edges] {
    lassign $edge x outward y0 y1
    if {$inside > 0} {
      set box [expr {$outward > 0 ? [list [expr {$x - $inside}] $y0 $x $y1] : [list $x $y0 [expr {$x + $inside}] $y1]}]
      odb::dbObstruction_create $block [$tech findLayer M7] {*}$box
      lappend inside_boxes $box
    }
    if {$outside > 0} {
      set box [expr {$outward > 0 ? [list $x $y0 [expr {$x + $outside}] $y1] : [list [expr {$x - $outside}] $y0 $x $y1]}]
      foreach layer {M2 M3 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
      }
      lappend outside_boxes $box
    }
  }
  return [list $inside_boxes $outside_boxes]
}
