set design_input $::env(STAGE_DIR)/pdn.odb
source flow/common/load.tcl

read_constraints $flow_sdc
check_constraints
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/common/stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros

# REPORTS
# Clocks are still ideal: the tree is built after this stage.
set reports $stage_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set flops 0
set gates 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
  set name [$master getName]
  if {[string match SDF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}
set fh [open $reports/place_summary.txt w]
puts $fh [format "wns_ps       %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $fh [format "tns_ps       %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $fh [format "hold_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $fh [format "core_um      %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $fh [format "core_um2     %.1f" $core_area]
puts $fh [format "utilization  %.1f %%" [expr {100 * $used / $core_area}]]
puts $fh "cells        $cells"
puts $fh "scan_flops   $flops"
puts $fh "clock_gates  $gates"
puts $fh [format "slvt         %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $fh
puts [read [open $reports/place_summary.txt]]

write_db $stage_dir/placed.odb.tmp
file rename -force $stage_dir/placed.odb.tmp $stage_dir/placed.odb
