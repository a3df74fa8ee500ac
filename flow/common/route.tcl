set design_input $::env(STAGE_DIR)/cts.odb
source flow/common/load.tcl
source flow/common/figures.tcl

set ::clock_tree_built 1
read_constraints $flow_sdc
set reports $stage_dir/reports
file mkdir $reports

# GLOBAL ROUTE
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
pin_access
tee -variable groute_log [list global_route -congestion_report_file $reports/route_congestion.rpt -verbose]
regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $groute_log -> overflow_h overflow_v overflow
estimate_parasitics -global_routing
set lines [stage_figures]
lappend lines "overflow         $overflow ($overflow_h horizontal, $overflow_v vertical)"
write_summary $reports/groute_summary.txt $lines

# REPAIR AFTER GLOBAL ROUTE
# Only where the routed estimate breaks setup or hold at this corner. The margin covers the
# change of the global routes that the repair itself causes. The fast corner's hold is read
# again from the routed views.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 5 -hold_margin 0
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  write_summary $reports/groute_repair_summary.txt [stage_figures]
}
check_placement -verbose

# DETAILED ROUTE
tee -variable droute_log [list detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
write_db $stage_dir/routed.odb
set counts [regexp -all -inline -line {Number of violations = (\d+)} $droute_log]
if {![llength $counts]} {
  error "the router reported no violation count"
}
set violations [lindex $counts end]

# Every signal net with more than one pin must have wires.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set vt [lindex $vt_order 0]
filler_placement [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt]
global_connect
check_placement -verbose

# DATABASE
# Written before extraction, which drops the router's patches.
if {$violations || [llength $unrouted]} {
  error "$violations router violations and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9]), see $reports/route_drc.rpt"
}
write_def $stage_dir/final.def.tmp
write_db $stage_dir/final.odb.tmp

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_wire_length -detailed_route -summary > $reports/route_wire_length.rpt
set lines [stage_figures]
lappend lines "router_violations $violations"
write_summary $reports/route_summary.txt $lines

file rename -force $stage_dir/final.def.tmp $stage_dir/final.def
file rename -force $stage_dir/final.odb.tmp $stage_dir/final.odb
