set design_input $::env(STAGE_DIR)/tree.odb
source flow/common/load.tcl
source flow/common/figures.tcl
if {$corner ne "fast"} {
  error "hold repair runs at the fast corner (CORNER=fast)"
}

set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD REPAIR
# Setup is not judged here: the slow corner checks it again at global route.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros

# REPORTS
set reports $stage_dir/reports
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/hold_fast.rpt
report_clock_skew -hold -digits 1 > $reports/hold_skew_fast.rpt
write_summary $reports/hold_summary.txt [stage_figures]

write_db $stage_dir/cts.odb.tmp
file rename -force $stage_dir/cts.odb.tmp $stage_dir/cts.odb
