source flow/tagger/load.tcl
source flow/tagger/figures.tcl
set ::clock_tree_built 1
load_design groute.odb
set_flow_options
set reports $out/reports
set block [ord::get_db_block]
set overflow [lindex [regexp -inline -line {^overflow\s+(\d+)} [read [open $reports/groute_summary.txt]]] 1]
if {$overflow eq ""} {
  error "no overflow figure in $reports/groute_summary.txt"
}

# DETAILED ROUTE
# M2 to M7 only, whatever the global router was given.
tee -variable droute_log [list detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
write_db $out/routed.odb
set counts [regexp -all -inline -line {Number of violations = (\d+)} $droute_log]
if {![llength $counts]} {
  error "the router reported no violation count"
}
set violations [lindex $counts end]

# Every signal net with more than one pin must have wires.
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

if {$violations || [llength $unrouted]} {
  error "$violations router violations and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9]), see $reports/route_drc.rpt"
}
regexp {Total wire length = ([0-9.]+) um} [lindex [regexp -all -inline {Total wire length = [0-9.]+ um} $droute_log] end] -> wire_length
set lines [stage_figures]
lappend lines [format "%-18s %d" overflow $overflow]
lappend lines [format "%-18s %d" router_violations $violations]
lappend lines [format "%-18s %d" unrouted_nets 0]
lappend lines [format "%-18s %s" wire_length_um $wire_length]
write_summary $reports/route_summary.txt $lines
report_stage route

# PORT NET NAMES
# A register named like its port makes a SPEF node of the port's net read as a pin of that
# register, which leaves the net unannotated. Such port nets are renamed (name_port[0]).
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

write_def $out/final.def.tmp
write_db $out/final.odb.tmp
file rename -force $out/final.def.tmp $out/final.def
file rename -force $out/final.odb.tmp $out/final.odb
