set channel_list [channels $boxes]
set upper_engines [dict get $engine_rows upper]
set hub_west [lindex [dict get $boxes [lindex $upper_engines end-1]] 2]
set upper_y0 [lindex [engine_rows $boxes] 1 0]
lassign $die_box die_x0 die_y0 die_x1 die_y1

# FENCE BOXES
# Stage A of the spine sits at its west end, so that each broadcast bit is one net eastward
# from there. Each channel block takes its channel and the channel's mouth in the spine, and
# its B stage the spine on the side of the mouth away from the hub. The stretches on either
# side of the hub carry the results and the configuration bus, and a B stage spread over
# both sides of its channel would add its own nets to them.
set fence_boxes [dict create]
dict set fence_boxes strip [list [list $die_x0 $die_y0 $spine_x0 $die_y1]]
set spine_a_x1 [lindex $channel_list 0 0]
set number 1
foreach channel $channel_list {
  lassign $channel x0 x1 y0 y1
  dict set fence_boxes channel_$number [list [list $x0 $y0 $x1 [expr {max($y1, $spine_y1)}]]]
  if {$x1 <= $hub_west} {
    dict set fence_boxes mouth_$number [list [list [expr {$x0 - $mouth_width}] $spine_y0 $x0 $spine_y1]]
    if {$number == 1} {
      set spine_a_x1 [expr {$x0 - $mouth_width}]
    }
  } else {
    dict set fence_boxes mouth_$number [list [list $x1 $spine_y0 [expr {min($x1 + $mouth_width, $die_x1)}] $spine_y1]]
  }
  incr number
}
dict set fence_boxes spine_a [list [list $spine_x0 $spine_y0 $spine_a_x1 $spine_y1]]
dict set fence_boxes hub [list [list $hub_west $upper_y0 $notch_x0 $die_y1]]

# GROUPS
# A block's cells must stay inside its fence, while buffers added later may also go there.
set members {}
foreach inst [$block getInsts] {
  dict lappend members [lindex [split [$inst getName] .] 0] $inst
}

foreach {fence blocks_in_fence} $fences {
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType INCLUSIVE
  # Each box keeps the engines' halo from its edges, so that it touches no engine.
  foreach box [dict get $fence_boxes $fence] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu [expr {$x0 + $engine_halo}]] [to_dbu [expr {$y0 + $engine_halo}]] \
      [to_dbu [expr {$x1 - $engine_halo}]] [to_dbu [expr {$y1 - $engine_halo}]]
  }
  set group [odb::dbGroup_create $region $fence]
  foreach block_name $blocks_in_fence {
    if {![dict exists $members $block_name]} {
      error "fence $fence: no cells of block $block_name"
    }
    foreach inst [dict get $members $block_name] {
      $group addInst $inst
    }
  }
}
