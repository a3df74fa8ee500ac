set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area = (synthesized cell area * (1 + repair growth + tree growth) + macro area) / utilization.
# Scan flops are in the synthesized area already.
set core_area [expr {($cell_area * (1 + $growth_repair + $growth_tree) + $macro_area) / $utilization}]

# The pin edge must hold a bank and its halo at each end and the pin band between them.
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set pin_pitch [expr {$pin_tracks * double([[[ord::get_db_tech] findLayer $pin_layer] getPitch]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
set edge_height [expr {2 * ($bank_height + $macro_halo) + $ports * $pin_pitch}]
set core_height [expr {ceil(max(sqrt($core_area * $aspect), $edge_height) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "core from the area %.3f x %.3f um" $core_width $core_height]

# The top is floorplanned around the frozen outline, so a later RTL change must fit inside it.
if {$core_width > $core_side || $core_height > $core_side} {
  error [format "the core needs %.3f x %.3f um, more than the frozen %.3f um" $core_width $core_height $core_side]
}
set core_width $core_side
set core_height $core_side
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
