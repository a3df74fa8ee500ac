source flow/tagger/config.tcl
read_db $::env(STAGE_DIR)/placed.odb

gui::clear_highlights -1
gui::clear_selections
gui::fit

# VIEW
# Cells and engines only, with the top's own blocks in colours by fence.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set colour 0
foreach {fence blocks_in_fence} $fences {
  foreach block_name $blocks_in_fence {
    select -type Inst -name "^[string map {. \\.} $block_name]\\..*" -highlight [expr {$colour % 8}]
  }
  incr colour
}
gui::clear_selections

save_image -width 1600 runs/tagger_placed.png
