source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/figures.tcl
source flow/tagger/legalize.tcl
source flow/tagger/eco_edits.tcl
source flow/tagger/eco_droute.tcl
file delete -force $out/eco_access_nets.txt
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

# GLOBAL ROUTE OF THE ROUTED DESIGN
# The incremental global route starts from a route of every net. Only the nets changed
# below get new guides; the others keep their wires.
# The same layer and engine adjustments as the global route stage, so that the nets routed
# again here stay out of the engines' edges, where the route stage's overflow lay (T18).
eco_groute_setup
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
# The database before the router, for eco_resume.tcl to restart from.
write_db $out/eco_unrouted.odb
write_summary $out/eco_route_counts.txt [list "nets_routed_again $rerouted" "cells_added $added"]
eco_detailed_route $rerouted $added
