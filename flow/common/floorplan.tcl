set design_input $::env(STAGE_DIR)/synth.v
source flow/common/load.tcl

read_constraints $flow_sdc
check_constraints

# OUTLINE AND ROWS
source flow/$level/floorplan.tcl
source $platform/openRoad/make_tracks.tcl

# MACROS AND PINS
source flow/$level/macros.tcl
check_macros
source flow/$level/pins.tcl

# TAPS
# Rows are cut a halo away from each macro, and every row piece gets endcaps and taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $stage_dir/floorplan.odb.tmp
file rename -force $stage_dir/floorplan.odb.tmp $stage_dir/floorplan.odb
