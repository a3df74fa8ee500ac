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
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each
# gap takes fillers of its neighbours' Vt, so every Vt in use needs its own.
set fillers {}
foreach vt $vt_order {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE
# Timing after extraction is reported by the views, one corner a session, with the SDC read
# after the parasitics.
if {$violations || [llength $unrouted]} {
  error "$violations router violations and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9]), see $reports/route_drc.rpt"
}
regexp {Total wire length = ([0-9.]+) um} [lindex [regexp -all -inline {Total wire length = [0-9.]+ um} $droute_log] end] -> wire_length
set lines [list "overflow         $overflow" "router_violations $violations" "unrouted_nets    0" "wire_length_um   $wire_length"]
write_summary $reports/route_summary.txt $lines

# PORT NET NAMES
# An output register named like its port (score_data\[0\]) makes a SPEF node of the port's
# net (score_data[0]:8) read as a pin of that register, which leaves the net unannotated. The
# port nets are renamed (score_data_port[0]) to avoid it.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} continue
  regsub {^[^\[]+} $name {&_port} port_net
  $net rename $port_net
  incr renamed
}
puts "$renamed port nets renamed"

write_def $stage_dir/final.def.tmp
write_db $stage_dir/final.odb.tmp
file rename -force $stage_dir/final.def.tmp $stage_dir/final.def
file rename -force $stage_dir/final.odb.tmp $stage_dir/final.odb
