read_db $::env(STAGE_DIR)/placed.odb
set block [ord::get_db_block]

# One line a shape: kind and box in database units, read by image.py.
set fh [open $::env(STAGE_DIR)/placed_shapes.txt w]
puts $fh "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $fh "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      puts $fh "halo [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
    }
  } elseif {[string match SDF* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set kind buffer
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } else {
    set kind logic
  }
  puts $fh "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in {M5 M6}} {
        puts $fh "strap [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $fh "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $fh
