set design_input $::env(STAGE_DIR)/final.odb
source flow/common/load.tcl
source flow/common/figures.tcl
if {$corner ne "fast"} {
  error "the hold ECO runs at the fast corner (CORNER=fast)"
}
set block [ord::get_db_block]
set reports $stage_dir/reports

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef
set ::clock_tree_built 1
read_constraints $flow_sdc
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold at FF before the ECO: %.1f ps" $before]

# VT SWAPS
# A register that misses hold takes the same cell in the next slower Vt, whose hold time is
# shorter. The footprint and the pins stay, so the routing is kept as it is. Buffers inserted
# into the routed database broke the router's connectivity check on thousands of untouched
# nets, which is why the ECO does not add cells.
set slower {L R}
set swapped {}
while {[sta::worst_slack_cmd min] < 0} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || [lsearch $slower $vt] < 0 || \
      [lsearch $slower $vt] == [llength $slower] - 1} {
    error "hold miss at [get_full_name $pin] ([format %.1f [sta::time_sta_ui [get_property $path slack]]] ps) has no slower Vt of $master"
  }
  set target $stem[lindex $slower [expr {[lsearch $slower $vt] + 1}]]
  set db_name [[sta::sta_to_db_inst $cell] getName]
  replace_cell $cell $target
  lappend swapped "$db_name $master $target"
  puts "[get_full_name $cell]: $master to $target, hold now [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# REPORT
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/eco_hold_fast.rpt
set lines [list [format "hold_before_ps   %.1f" $before] "swapped_cells    [llength $swapped]"]
foreach swap $swapped {
  lappend lines "swap             $swap"
}
write_summary $reports/eco_summary.txt [concat $lines [stage_figures]]
file delete $stage_dir/eco.spef

# SWAP LIST
# Extraction drops the router's patches from the database in memory, so the swaps are applied
# to the routed database in a session of their own (eco_apply.tcl).
set fh [open $stage_dir/eco_swaps.txt.tmp w]
foreach swap $swapped {
  puts $fh $swap
}
close $fh
file rename -force $stage_dir/eco_swaps.txt.tmp $stage_dir/eco_swaps.txt
