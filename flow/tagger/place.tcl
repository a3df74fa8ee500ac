source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/spine_load.tcl
load_design pdn.odb
set_flow_options
file mkdir $out/reports
set block [ord::get_db_block]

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
# buffer far from its net. Each one is moved first to the side of its engine that has rows
# and adds the least wire to its nets.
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
  global engine_master engine_halo
  set block [ord::get_db_block]
  set halo [to_dbu $engine_halo]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      lappend engines [$inst getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set moved 0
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
      set best {}
      foreach {x y} [list [expr {$x0 - $width}] [$box yMin] $x1 [$box yMin] \
          [$box xMin] [expr {$y0 - $height}] [$box xMin] $y1] {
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
          set best [list $cost $x $y]
        }
      }
      if {[llength $best]} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "moved $moved cells off the engines"
}

# NOTCH BLOCKAGE
# The floorplan left a placement blockage over the notch, where there are no rows anyway.
# The global placer counts it against the free area of every fence, so it is removed.
foreach blockage [$block getBlockages] {
  if {[$blockage isSystemReserved]} {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
  }
}

# GLOBAL PLACEMENT
# Each block keeps to its fence, and the placer weighs the nets of the worst paths.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port that switches gets its own buffer, then slew, capacitance and fanout are repaired.
buffer_ports -inputs -outputs
repair_design
move_off_engines
join_fences

# LEGALIZATION
# Fenced cells can start up to a fence's length from a free site.
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -skip_pin_swap
move_off_engines
join_fences
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage placed
spine_load $out/reports/spine_load_placed.txt 1
write_db $out/placed.odb
