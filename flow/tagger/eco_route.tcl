source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/figures.tcl
set ::clock_tree_built 1
load_design swapped.odb
set_flow_options
set reports $out/reports
set block [ord::get_db_block]

read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${tag}_*.lib]
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
}

proc write_eco {} {
  global out
  write_def $out/eco.def.tmp
  write_db $out/eco.odb.tmp
  file rename -force $out/eco.def.tmp $out/eco.def
  file rename -force $out/eco.odb.tmp $out/eco.odb
}

# With no hold buffer to add, the swapped database is the result.
set fh [open $out/eco_hold.txt]
set hold_list [split [string trim [read $fh]] "\n"]
close $fh
if {![llength $hold_list]} {
  puts "no hold buffers to add"
  write_eco
  return
}

# GLOBAL ROUTE OF THE ROUTED DESIGN
# The incremental global route starts from a route of every net. Only the nets changed
# below get new guides; the others keep their wires.
set_routing_layers -signal $min_layer-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental -allow_congestion

# HOLD BUFFERS
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [$inst getPlacementStatus]
}
set changed_nets {}
set count 0
foreach line $hold_list {
  lassign $line name cell pin_name x y
  set pin [sta::find_pin $pin_name]
  set old_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  lappend changed_nets $old_net
  incr count
}
puts "$count hold buffers inserted"

# Only the new cells move in legalization.
foreach inst [dict keys $before] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {20 20}
dict for {inst status} $before {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The nets that lost a pin are routed again whole.
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
tee -variable droute_log [list detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $droute_log]
if {![llength $counts]} {
  error "the router reported no violation count"
}
set violations [lindex $counts end]

# FILL
set fillers {}
foreach vt [concat $vt_order SL] {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
if {$violations} {
  write_db $out/eco_failed.odb
  error "$violations router violations after the hold buffers, see $reports/eco_route_drc.rpt"
}

write_eco
