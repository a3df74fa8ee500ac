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
# On the first route, hold slack at this corner came out up to 11 ps lower after extraction
# than this placement estimate gave, hence the margin of 15 ps. Two kinds of endpoint moved
# further: the registers behind the input ports, whose hold counts from the reference
# register's arrival (17 ps, scan_in[0] into a late leaf), and the macros, whose clock pins
# are the latest. Their clock pins get 10 ps more hold uncertainty for the repair alone.
set hold_margin 15

# The scan enable reaches every register and is a multicycle path, so it is left out.
set ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne $scan_enable} {
    lappend ports $port
  }
}
set late_clock_pins {}
foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend late_clock_pins $pin
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend late_clock_pins $pin
    }
  }
}
puts "[llength $late_clock_pins] clock pins with 10 ps more hold uncertainty"
set_clock_uncertainty -hold 20 $late_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $late_clock_pins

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
