source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/figures.tcl
source flow/tagger/legalize.tcl
source flow/tagger/eco_edits.tcl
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

proc fill_rows {} {
  global vt_order
  set fillers {}
  foreach vt [concat $vt_order SL] {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

proc write_eco {} {
  global out
  write_def $out/eco.def.tmp
  write_db $out/eco.odb.tmp
  file rename -force $out/eco.def.tmp $out/eco.def
  file rename -force $out/eco.odb.tmp $out/eco.odb
}

# GLOBAL ROUTE OF THE ROUTED DESIGN
# The incremental global route starts from a route of every net. Only the nets changed
# below get new guides; the others keep their wires.
# The same layer and engine adjustments as the global route stage, so that the nets routed
# again here stay out of the engines' edges, where the route stage's overflow lay (T18).
set_routing_layers -signal $min_layer-M8 -clock M4-M8
dict for {layer adjustment} {M2 0.10 M3 0.15 M4 0.05 M5 0.05 M6 0.05 M7 0.05 M8 1.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [bounding_box [die_points]] die_x0 die_y0 die_x1 die_y1
dict for {name box} [engine_boxes $engine_master] {
  lassign $box x0 y0 x1 y1 orient
  if {[pin_side $orient] eq "east"} {
    set x0 [expr {max($die_x0, $x0 - $engine_halo)}]
    set x1 [expr {$x1 - 2 * $engine_halo}]
  } else {
    set x0 [expr {$x0 + 2 * $engine_halo}]
    set x1 [expr {min($die_x1, $x1 + $engine_halo)}]
  }
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
  }
}
global_route -start_incremental -allow_congestion

# PINS BEFORE THE CHANGES
# A net whose pins change below is routed again whole, and only new cells move.
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getPlacementStatus]
}

# BROKEN ROUTES
# A wire above the top's routing layers, or a port net whose wire never comes within
# port_reach of its pin, is routed again: T12 has 78 nets on M8, and its 162 south port nets
# end where their pins stood lifted for the global route.
set port_reach [to_dbu 1.0]
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
proc wire_broken {net} {
  global port_reach top_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $port_reach}] [expr {[$box yMin] - $port_reach}] \
          [expr {[$box xMax] + $port_reach}] [expr {[$box yMax] + $port_reach}]]
      }
    }
  }
  set reached [expr {![llength $boxes]}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        return 1
      }
    }
    if {!$reached && $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set reached 1
          break
        }
      }
    }
  }
  return [expr {!$reached}]
}
set broken {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[wire_broken $net]} {
    dict set broken [$net getName] 1
  }
}
puts "[dict size $broken] nets with broken routes"

# Nets that the route stage's last pass still names in a violation are routed again too.
set fh [open $reports/droute_summary.txt]
regexp -line {^router_violations\s+(\d+)} [read $fh] -> route_violations
close $fh
set drc_text ""
if {$route_violations} {
  set fh [open $reports/route_drc.rpt]
  set drc_text [read $fh]
  close $fh
}
set drc_nets 0
foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route_drc.rpt names net $name, which is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $broken [$net getName]]} continue
  dict set broken [$net getName] 1
  incr drc_nets
}
puts "$drc_nets nets with the route stage's violations"

# EDITS
# Scan hop buffers first, then moves, clock and slew buffers, and hold cells last, since a
# hold cell goes in front of a register pin that an earlier edit may have moved.
apply_hops $out/eco_hops.txt
apply_moves $out/eco_moves.txt
apply_buffers clock $out/eco_clock.txt
apply_buffers slew $out/eco_slew.txt
apply_hold $out/eco_hold.txt

# LEGALIZATION
# Old cells are locked, so that only new ones move.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$added cells added by the ECO"
# Removed hop buffers and moved registers add no cell but change nets' pins.
set pins_changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net]} {
    incr pins_changed
  }
}
if {!$added && !$pins_changed && ![dict size $broken]} {
  fill_rows
  write_eco
  return
}
move_off_engines
join_fences
detailed_placement -max_displacement {20 20}
dict for {name status} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Those and the nets that lost or gained a pin are routed again whole.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $broken $name] && (![dict exists $nets_before $name] || [dict get $nets_before $name] eq [net_pins $net])} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "$rerouted nets routed again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The database before the router, to restart from by hand.
write_db $out/eco_unrouted.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The router stops after 30 passes by default. What it leaves is written to the summary and stands
# as a DRC failure at sign-off, rather than stopping the flow without a layout. A pin that
# the new cells leave without an access point stops it (DRT-1231, T18, on a scan enable
# pin of an untouched register): that pin's net loses its wires and gets a new global
# route, and the router starts again, at most four times.
set end_iter [expr {[info exists ::env(TAGGER_ECO_DROUTE_END_ITER)] ? $::env(TAGGER_ECO_DROUTE_END_ITER) : 30}]
for {set attempt 1} {1} {incr attempt} {
  set droute_file $reports/eco_droute_$attempt.log
  if {![catch {tee -file $droute_file [list detailed_route -output_drc $reports/eco_route_drc.rpt \
      -droute_end_iter $end_iter -verbose 1]} message]} {
    break
  }
  set fh [open $droute_file]
  set droute_log [read $fh]
  close $fh
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $droute_log -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "DRT-1231 names pin $pin_name, which has no net in the database"
  }
  set net [$iterm getNet]
  puts "router attempt $attempt stopped at $pin_name: net [$net getName] routed again"
  global_route -start_incremental -allow_congestion
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
}
set fh [open $droute_file]
set droute_log [read $fh]
close $fh
set counts [regexp -all -inline -line {Number of violations = (\d+)} $droute_log]
if {![llength $counts]} {
  error "the router reported no violation count"
}
set violations [lindex $counts end]
write_summary $reports/eco_route_summary.txt [list [format "%-18s %d" router_violations $violations] \
  [format "%-18s %d" nets_routed_again $rerouted] [format "%-18s %d" cells_added $added]]
if {$violations} {
  puts "ECO route left $violations violations, see $reports/eco_route_drc.rpt"
}

fill_rows
write_eco
