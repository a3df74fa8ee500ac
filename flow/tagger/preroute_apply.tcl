# The ECO's netlist changes before the detailed route. eco.tcl (TAGGER_ECO_STAGE=preroute)
# chose them on the first global route's estimate; they are made here on the tree's
# database, the new cells are legalized with every other cell locked, and the final global
# route (groute.tcl) then routes the whole top with them. The Vt swaps here are the hold
# swaps toward slower cells; those toward SLVT are left to the routed ECO.
source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/figures.tcl
source flow/tagger/legalize.tcl
source flow/tagger/eco_edits.tcl
set ::clock_tree_built 1
load_design cts.odb
set_flow_options
set reports $out/reports
set block [ord::get_db_block]
unset_dont_use [get_lib_cells */HB*xp67*]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getPlacementStatus]
}

apply_swaps $out/pre_swaps.txt
set hops [apply_hops $out/pre_hops.txt]
set moves [apply_moves $out/pre_moves.txt]
set clock_cells [apply_buffers clock $out/pre_clock.txt]
set slew_cells [apply_buffers slew $out/pre_slew.txt]
set hold_cells [apply_hold $out/pre_hold.txt]

# LEGALIZATION
# Old cells are locked, so that only new ones move, first within 20 um of where eco.tcl put
# them, and within 60 um where a crowded channel leaves no room so near.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$added cells added before the route"
move_off_engines
join_fences
if {[catch {detailed_placement -max_displacement {20 20}} message]} {
  puts "detailed placement within 20 um failed ($message), again within 60 um"
  detailed_placement -max_displacement {60 60}
}
dict for {name status} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

estimate_parasitics -placement
set lines [list [format "%-18s %d" cells_added $added] [format "%-18s %d" hold_cells $hold_cells] \
  [format "%-18s %d" slew_cells $slew_cells] [format "%-18s %d" clock_cells $clock_cells] \
  [format "%-18s %d" clock_moves $moves] [format "%-18s %d" hop_buffers_removed $hops]]
write_summary $reports/preroute_summary.txt [concat $lines [stage_figures]]
write_db $out/preroute.odb.tmp
file rename -force $out/preroute.odb.tmp $out/preroute.odb
