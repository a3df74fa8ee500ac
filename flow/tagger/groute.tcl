source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/spine_load.tcl
source flow/tagger/legalize.tcl
source flow/tagger/figures.tcl
set ::clock_tree_built 1
# PASSES
# The first global route (first) gives the estimate on which the ECO chooses its netlist
# changes before the detailed route (eco.tcl, preroute_apply.tcl); the final one (final)
# routes the top with them and feeds the detailed router.
set groute_pass [expr {[info exists ::env(TAGGER_GROUTE_PASS)] ? $::env(TAGGER_GROUTE_PASS) : "final"}]
if {$groute_pass ni {first final}} {
  error "TAGGER_GROUTE_PASS must be first or final, not $groute_pass"
}
lassign [dict get {first {cts.odb groute_first.odb first_} final {preroute.odb groute.odb {}}} $groute_pass] \
  groute_input groute_output tag
load_design $groute_input
set_flow_options
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# GLOBAL ROUTE
# The spine is the only horizontal route, and nets between two channels of a row must
# detour through it. With 25% of its tracks in reserve it holds fewer nets than cross its
# stretch from T1 to the hub. M4 to M7 keep 5% in reserve and M2 10%, to give the detours
# room; M3 keeps 15% for pin access. With 25% on M3, T1 below the spine overflowed
# vertically by 972 (T7), against 686 with 15%.
set adjustments {M2 0.10 M3 0.15 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# With M7 as its top layer, the global router leaves no M7 capacity over the engines, whose
# obstructions reach M6 (506,889 of M7's 1,832,413 resources, against 1,445,660 with M8 in
# range), so the south ports' nets and every vertical crossing of an engine overflow. M8 is
# therefore given to the global router with no capacity, and the detailed router is held
# to M7.
set_routing_layers -signal $min_layer-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Over an engine the router finds M2 to M6 open in the engine's outer 1.08 um and in the gap
# between two engines' backs, and sent port nets down those and along the south edge, where
# the horizontal capacity is a few tracks (T7). Those layers are closed to it there, short
# of the pin edge, so that such nets climb on M7 above their pins.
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

# The global router counts about a third of M7's tracks over an engine, and the south ports'
# nets stepped sideways at the south edge to find them (T10: 874 overflow, 262 of 382 after
# one iteration). Each of those nets climbs straight up on M7 from its pin to its port
# buffer in the spine, so its pin is lifted to the spine's lower edge for the global route,
# at the same x, and put back afterwards with one M7 guide from the pin to the spine.
lassign [spine [engine_boxes $engine_master]] spine_x0 spine_x1 spine_y0 spine_y1
set south_layer [[ord::get_db_tech] findLayer $south_pin_layer]
set lift [to_dbu [expr {$spine_y0 + 0.3}]]
set lifted {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $south_layer || [$box yMin] != 0} continue
      lappend lifted [list $bterm [$bpin getPlacementStatus] [$box xMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach entry $lifted {
  lassign $entry bterm status x0 x1 height
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus $status
  odb::dbBox_create $bpin $south_layer $x0 $lift $x1 [expr {$lift + $height}]
}
pin_access

# The congestion iterations are bounded. What overflow remains is reported and left to the
# detailed router, and the ECO routes again the nets that it leaves in violation. With the
# south pins lifted, three iterations left 29 (G18) and five took T10 from 382 to 874. On
# T18's tree database three left 28, ten left 10 and 25 left 5, at about 20 s an iteration.
# Ten are used: T18's detailed route failed on the nets that ran 7 um into an engine, and
# with ten the overflow keeps to a gcell or two at a pin edge for 7 ps of setup (T19).
# Twenty-five detoured a configuration net by 190 ps (T20).
set groute_iterations [expr {[info exists ::env(TAGGER_GROUTE_ITERATIONS)] ? $::env(TAGGER_GROUTE_ITERATIONS) : 10}]
tee -variable groute_log [list global_route -congestion_report_file $reports/${tag}route_congestion.rpt -verbose \
  -congestion_iterations $groute_iterations -allow_congestion]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $groute_log -> overflow_h overflow_v overflow]} {
  error "the global router reported no overflow total"
}

# South pins back on the edge. The router's M8 guides at a lifted pin are dropped, and the
# column joins the M7 guide of the gcell that held the pin.
foreach entry $lifted {
  lassign $entry bterm status x0 x1 height
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus $status
  odb::dbBox_create $bpin $south_layer $x0 0 $x1 $height
  set net [$bterm getNet]
  set pin_x [expr {($x0 + $x1) / 2}]
  set pin_y [expr {$lift + $height / 2}]
  set column {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq "M8"} {
      odb::dbGuide_destroy $guide
      continue
    }
    if {[$guide getLayer] eq $south_layer && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x && \
        [$box yMin] <= $pin_y && [$box yMax] >= $pin_y} {
      set column [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $column]} {
    error "no $south_pin_layer guide at the lifted pin of [$net getName]"
  }
  lassign $column column_x0 column_x1 column_top
  set guide [odb::dbGuide_create $net $south_layer $south_layer [odb::new_Rect $column_x0 0 $column_x1 $column_top] 0]
  $guide setIsConnectedToTerm 1
}
puts "[llength $lifted] south port nets given a straight $south_pin_layer guide"

# OVERFLOW AT THE ENGINES' EDGES
# What overflow the congestion iterations leave lies in gcells of no capacity just inside an
# engine's pin edge, where a net from a channel steps on M6 into the engine to climb on M7
# over it, since the channel's vertical tracks near the spine are full in the global
# router's count (T21: 10 overflow on five nets). The detailed router then put a via
# stack into the engine's obstruction, five markers a net (27 of T21's 36). Each guide of
# such a net that lies in an engine is widened over the channel beside the engine's pin edge
# (edge_widening um beyond it), so that the router may climb in the channel instead, where
# the global router's count keeps a reserve on every layer. The first pass only gives the
# ECO its estimate, which reads the guides, so its guides stay as routed.
set edge_widening [expr {$groute_pass eq "final" ? 1.14 : 0.0}]
# The report lists each gcell once with its overflow summed over the layers, so its sum can
# fall short of the router's total, which counts each layer (a clean clone's first global
# route: 25 gcells of overflow 1 for a total of 26). With overflow, some must be listed.
set overflow_boxes {}
set reported 0
set fh [open $reports/${tag}route_congestion.rpt]
foreach {match count bx0 by0 bx1 by1} [regexp -all -inline \
    {overflow:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $fh]] {
  lappend overflow_boxes [list [to_dbu $bx0] [to_dbu $by0] [to_dbu $bx1] [to_dbu $by1]]
  incr reported $count
}
close $fh
if {($overflow > 0 && $reported == 0) || $reported > $overflow} {
  error "${tag}route_congestion.rpt lists $reported overflow in [llength $overflow_boxes] gcells, the router $overflow"
}
puts "${tag}route_congestion.rpt lists $reported overflow in [llength $overflow_boxes] gcells, the router $overflow"
set edge_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
    set box [$guide getBox]
    foreach overflow_box $overflow_boxes {
      lassign $overflow_box ox0 oy0 ox1 oy1
      if {[$box xMax] > $ox0 && [$box xMin] < $ox1 && [$box yMax] > $oy0 && [$box yMin] < $oy1} {
        dict set edge_nets [$net getName] $net
      }
    }
  }
}
set widened 0
set engine_dbu {}
dict for {name box} [engine_boxes $engine_master] {
  lassign $box x0 y0 x1 y1 orient
  lappend engine_dbu [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] [pin_side $orient]]
}
dict for {name net} $edge_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach engine $engine_dbu {
      lassign $engine ex0 ey0 ex1 ey1 side
      if {[$box xMax] <= $ex0 || [$box xMin] >= $ex1 || [$box yMax] <= $ey0 || [$box yMin] >= $ey1} continue
      set gx0 [$box xMin]
      set gx1 [$box xMax]
      if {$edge_widening == 0.0} continue
      if {$side eq "east"} {
        set gx1 [expr {max($gx1, $ex1 + [to_dbu $edge_widening])}]
      } else {
        set gx0 [expr {min($gx0, $ex0 - [to_dbu $edge_widening])}]
      }
      if {$gx0 == [$box xMin] && $gx1 == [$box xMax]} continue
      set wide [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] \
        [odb::new_Rect $gx0 [$box yMin] $gx1 [$box yMax]] [$guide isCongested]]
      incr widened
    }
  }
}
puts "[dict size $edge_nets] nets with overflow at an engine's edge: $widened guides widened over the channel"

# The detailed router takes the pins' access points from pin_access, so they are found
# again at the restored pins. With those of the lifted pins, T12 routed every south port
# net to its lifted place and left all 162 open at the edge. The routing layers are set to
# the top's own first: T12 ran pin access with M8 still in range, and 78 nets got wires on M8.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
pin_access
foreach guide_net [$block getNets] {
  foreach guide [$guide_net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      error "net [$guide_net getName] has a global route on M8, above the top's routing layers"
    }
  }
}
estimate_parasitics -global_routing

# SPINE LOAD
# Nets whose global routes cross each vertical cut of the spine on its horizontal layers,
# stretch by stretch, against the router's capacity there (tracks free of supply shapes,
# less the layer adjustment).
set horizontal {}
foreach layer_tracks [spine_tracks $spine_x0 $spine_x1 $spine_y0 $spine_y1] {
  dict set horizontal [lindex $layer_tracks 0] {}
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $horizontal $layer]} continue
    set box [$guide getBox]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $spine_y0 || $y > $spine_y1} continue
    dict lappend horizontal $layer [list [to_um [$box xMin]] [to_um [$box xMax]]]
  }
}
set fh [open $reports/${tag}spine_load_groute.txt w]
puts $fh [format "%-22s %7s %7s %s" stretch worst_at nets "layer: routes / capacity"]
set spine_lines {}
foreach stretch [spine_stretches [engine_boxes $engine_master]] {
  lassign $stretch name x0 x1
  set capacity {}
  foreach layer_tracks [spine_tracks $x0 $x1 $spine_y0 $spine_y1] {
    lassign $layer_tracks layer total free
    dict set capacity $layer [expr {int($free * (1 - [dict get $adjustments $layer]))}]
  }
  set worst {0 0 {}}
  for {set cut [expr {$x0 + 2.0}]} {$cut <= $x1 - 2.0} {set cut [expr {$cut + 1.0}]} {
    set total 0
    set by_layer {}
    dict for {layer intervals} $horizontal {
      set count 0
      foreach interval $intervals {
        if {[lindex $interval 0] < $cut && [lindex $interval 1] > $cut} {
          incr count
        }
      }
      dict set by_layer $layer $count
      incr total $count
    }
    if {$total > [lindex $worst 1]} {
      set worst [list $cut $total $by_layer]
    }
  }
  lassign $worst cut total by_layer
  set parts {}
  dict for {layer count} $by_layer {
    lappend parts "$layer $count / [dict get $capacity $layer]"
  }
  set line [format "%-22s %7.1f %7d %s" $name $cut $total [join $parts ", "]]
  puts $fh $line
  lappend spine_lines "spine $line"
}
close $fh

set lines [stage_figures]
lappend lines [format "%-18s %d (worst gcell %d horizontal, %d vertical)" overflow $overflow $overflow_h $overflow_v]
lappend lines [format "%-18s %d nets, %d guides widened" edge_overflow [dict size $edge_nets] $widened]
lappend lines {*}$spine_lines
write_summary $reports/${tag}groute_summary.txt $lines
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/${tag}groute_setup.txt
if {$overflow} {
  puts "global route left $overflow overflow, see $reports/${tag}route_congestion.rpt"
}

# No repair runs on the routed estimate. Within the incremental global route, electrical
# repair spent over 15 minutes in its first pass and setup repair over 6 minutes on its
# first of 419 endpoints (T8), so timing is closed after extraction instead.
check_placement -verbose
write_db $out/$groute_output.tmp
file rename -force $out/$groute_output.tmp $out/$groute_output
