source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
load_design ""
file mkdir $out/reports
set block [ord::get_db_block]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# SIZES
set master [[ord::get_db] findMaster $engine_master]
set engine_width [to_um [$master getWidth]]
set engine_height [to_um [$master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [to_um [$site getWidth]]

# Engine rows sit on a multiple of the M4 and M6 pitches (0.048, 0.064), so that the
# engine's pins stay on the top's tracks.
set track_step 0.192

set hub_area 0.0
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] .] 0]
  if {$prefix in [dict get $fences hub]} {
    set hub_master [$inst getMaster]
    set hub_area [expr {$hub_area + [to_um [$hub_master getWidth]] * [to_um [$hub_master getHeight]]}]
  }
}

# COLUMNS
# Six engine columns, west to east. A channel is at most the limit wide, and the backs of
# two engines are one back gap apart.
set strip [snap_down $channel_limit $site_width]
set columns [list $strip]
foreach gap {channel back channel back channel} {
  set previous [lindex $columns end]
  if {$gap eq "channel"} {
    lappend columns [snap_down [expr {$previous + $engine_width + $channel_limit}] $site_width]
  } else {
    lappend columns [snap_up [expr {$previous + $engine_width + $back_gap}] $site_width]
  }
}
set die_width [expr {[lindex $columns end] + $engine_width}]

set upper_y [snap_down [expr {$engine_height + $channel_limit}] $track_step]
set die_height [expr {$upper_y + $engine_height}]

# The hub takes the rows east of the upper row's second engine, sized to its own cells,
# and at least as wide as the band of south pins below it (with room for the M7 straps
# that the band steps over).
set south_count 0
foreach bterm [$block getBTerms] {
  foreach pattern $south_ports {
    if {[string match $pattern [$bterm getName]]} {
      incr south_count
      break
    }
  }
}
set m7_pitch [to_um [[[ord::get_db_tech] findLayer $south_pin_layer] getPitch]]
# The south pins stand further apart than the hub's band. Over an engine the global router
# halves M7, the layer above the engine's obstructions, and keeps about two free tracks in a
# column of 0.57 um. At three or five tracks apart the pins filled those columns and their
# nets jogged along the south edge (T5, T7), so they stand nine apart, one to a column.
set south_span [expr {$south_count * $south_pin_tracks * $m7_pitch * 1.2}]
set hub_band [expr {$south_count * $hub_pin_tracks * $m7_pitch * 1.2}]
set hub_x0 [expr {[lindex $columns 1] + $engine_width}]
set hub_width [snap_up [expr {max($hub_area / ($hub_utilization * $engine_height), $hub_band)}] $site_width]
set notch_x [snap_up [expr {$hub_x0 + $engine_halo + $hub_width}] $site_width]

# OUTLINE
# An L: the notch at the upper right is left out of the die. The rows keep one row height
# from every edge, so that no rail reaches beyond it.
set outline [list 0 0 $die_width 0 $die_width $upper_y $notch_x $upper_y $notch_x $die_height 0 $die_height]
set row_height [to_um [$site getHeight]]
set low $row_height
set core [list $low $low [expr {$die_width - $low}] $low [expr {$die_width - $low}] [expr {$upper_y - $low}] \
  [expr {$notch_x - $low}] [expr {$upper_y - $low}] [expr {$notch_x - $low}] [expr {$die_height - $low}] \
  $low [expr {$die_height - $low}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_flow_options

# ENGINES
# Rows of engines stand on the die's edges, outside the rows' core, so they are placed
# directly rather than by the macro placer.
foreach {row members} $engine_rows {
  set y [expr {$row eq "upper" ? $upper_y : 0.0}]
  set column 0
  foreach {name orient} $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $engine_master} {
      error "no engine instance $name"
    }
    set x [lindex $columns $column]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [to_dbu $x] || [$box yMin] != [to_dbu $y]} {
      error "$name landed at [to_um [$box xMin]] [to_um [$box yMin]], not at $x $y"
    }
    incr column
  }
}
set boxes [engine_boxes $engine_master]
if {[dict size $boxes] != 8} {
  error "[dict size $boxes] engine instances; the floorplan places 8"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

# NOTCH
# The jet finder owns the notch. Every layer is obstructed there, so that no route leaves the L.
lassign [notch] notch_x0 notch_y0 notch_x1 notch_y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [to_dbu $notch_x0] [to_dbu $notch_y0] \
    [to_dbu $notch_x1] [to_dbu $notch_y1]
}

# PINS
source flow/tagger/pins.tcl

# FENCES
source flow/tagger/fences.tcl

# REPORTS
set points [die_points]
lassign [bounding_box $points] box_x0 box_y0 box_x1 box_y1
set box_area [expr {($box_x1 - $box_x0) * ($box_y1 - $box_y0)}]
set die_area [polygon_area $points]
set fh [open $out/reports/floorplan.txt w]
puts $fh "engine [format %.3f $engine_width] x [format %.3f $engine_height] um"
puts $fh "hub cells [format %.1f $hub_area] um2, [format %.3f [expr {$hub_area / ($hub_utilization * $engine_height)}]] um of rows at [expr {round(100 * $hub_utilization)}]%"
puts $fh "south pins $south_count, band [format %.3f $south_span] um"
puts $fh "hub rows [format %.3f $hub_width] um wide"
puts $fh "bounding box [format %.3f $box_x1] x [format %.3f $box_y1] um, [format %.0f $box_area] um2"
puts $fh "die [format %.0f $die_area] um2"
puts $fh "notch [format %.3f [expr {$notch_x1 - $notch_x0}]] x [format %.3f [expr {$notch_y1 - $notch_y0}]] um, [format %.1f [expr {100.0 * ($box_area - $die_area) / $box_area}]]% of the bounding box"
dict for {name box} $boxes {
  puts $fh "$name [lrange $box 0 3] [lindex $box 4]"
}
foreach channel [channels $boxes] {
  puts $fh "channel [format %.3f [lindex $channel 0]] to [format %.3f [lindex $channel 1]]: [format %.3f [expr {[lindex $channel 1] - [lindex $channel 0]}]] um, engines [lindex $channel 4]"
}
lassign [spine $boxes] spine_x0 spine_x1 spine_y0 spine_y1
puts $fh "spine [format %.3f $spine_y0] to [format %.3f $spine_y1]: [format %.3f [expr {$spine_y1 - $spine_y0}]] um"
puts $fh "west strip [format %.3f [lindex [dict get $boxes [lindex [lindex [engine_rows $boxes] 0] 2 0]] 0]] um"
close $fh


write_db $out/floorplan.odb
