set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "placed"}]
set design_input $::env(STAGE_DIR)/$view_source.odb
source flow/common/load.tcl

# The flow SDC sets no driving cell: write_timing_model would add the clock driver to every arc.
# A routed database has its clock tree, so the SDC counts the port delays from it, and its
# parasitics are extracted.
if {$view_source eq "placed"} {
  read_constraints $flow_sdc
  estimate_parasitics -placement
} else {
  source flow/common/figures.tcl
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_summary $stage_dir/reports/views_$corner.txt [stage_figures]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib.tmp
file rename -force $stage_dir/${design}_$corner.lib.tmp $stage_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef.tmp
  file rename -force $stage_dir/$design.lef.tmp $stage_dir/$design.lef
}
