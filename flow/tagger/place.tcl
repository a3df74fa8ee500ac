source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/spine_load.tcl
source flow/tagger/legalize.tcl
load_design pdn.odb
set_flow_options
file mkdir $out/reports
set block [ord::get_db_block]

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

# SCAN CHAINS
source flow/tagger/stitch.tcl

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
