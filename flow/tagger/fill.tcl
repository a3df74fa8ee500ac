source flow/tagger/load.tcl
source flow/tagger/figures.tcl
set ::clock_tree_built 1
load_design routed.odb
set_flow_options
set reports $out/reports
set block [ord::get_db_block]

# Figures of the earlier stages
proc summary_figure {file name} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  if {![regexp -line "^$name\\s+(\\S+)" $text -> value]} {
    error "no $name figure in $file"
  }
  return $value
}
set overflow [summary_figure $reports/groute_summary.txt overflow]
set violations [summary_figure $reports/droute_summary.txt router_violations]
set wire_length [summary_figure $reports/droute_summary.txt wire_length_um]

# Every signal net with more than one pin must have wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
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
