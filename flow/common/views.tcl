set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "placed"}]
set design_input $::env(STAGE_DIR)/$view_source.odb
source flow/common/load.tcl

# The flow SDC sets no driving cell: write_timing_model would add the clock driver to every arc.
# A routed database is extracted first. STA takes the parasitics only from a SPEF, and the SDC
# is read after them, so that its port delays count from the tree's mean arrival as routed.
if {$view_source eq "placed"} {
  read_constraints $flow_sdc
  estimate_parasitics -placement
} else {
  source flow/common/figures.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/${design}_$corner.spef
  read_spef $stage_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $stage_dir/reports/views_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $stage_dir/reports/views_hold_$corner.rpt
  write_summary $stage_dir/reports/views_$corner.txt [stage_figures]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib.tmp
file rename -force $stage_dir/${design}_$corner.lib.tmp $stage_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef.tmp
  file rename -force $stage_dir/$design.lef.tmp $stage_dir/$design.lef
}
