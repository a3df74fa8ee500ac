set design_input $::env(STAGE_DIR)/placed.odb
source flow/common/load.tcl

# The flow SDC sets no driving cell: write_timing_model would add the clock driver to every arc.
read_constraints $flow_sdc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib.tmp
file rename -force $stage_dir/${design}_$corner.lib.tmp $stage_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef.tmp
  file rename -force $stage_dir/$design.lef.tmp $stage_dir/$design.lef
}
