source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/figures.tcl
source flow/tagger/edge_strips.tcl
set ::clock_tree_built 1
load_design groute.odb
set_flow_options
set reports $out/reports
set block [ord::get_db_block]

# PIN EDGE STRIPS
# M7 only, inside each pin edge, where a via would drop into the engine's obstruction. The strips
# outside the edge (pin_edge_outside) wait for the repair stage: in the first route they push the
# router's vias onto the pins inside the engine, and wires beside them take a wide shape's spacing.
lassign [block_pin_edges $pin_edge_inside 0] inside_strips
puts "pin edge strips: [llength $inside_strips] on M7 inside"

# DETAILED ROUTE
# M2 to M7 only, whatever the global router was given. Violations that the router leaves are
# listed in route_drc.rpt, and the ECO routes their nets again (eco_route.tcl), whose own
# route must end with none. The router stops after 20 passes: T16 reached its last count
# (35) in its 18th pass and held it to its 25th, at 2 to 6 minutes a pass.
set end_iter [expr {[info exists ::env(TAGGER_DROUTE_END_ITER)] ? $::env(TAGGER_DROUTE_END_ITER) : 20}]
tee -variable droute_log [list detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $end_iter -verbose 1]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $droute_log]
if {![llength $counts]} {
  error "the router reported no violation count"
}
if {![regexp {Total wire length = ([0-9.]+) um} [lindex [regexp -all -inline {Total wire length = [0-9.]+ um} $droute_log] end] -> wire_length]} {
  error "the router reported no wire length"
}
write_summary $reports/droute_summary.txt [list [format "%-18s %d" router_violations [lindex $counts end]] \
  [format "%-18s %s" wire_length_um $wire_length]]
write_db $out/routed.odb.tmp
file rename -force $out/routed.odb.tmp $out/routed.odb
