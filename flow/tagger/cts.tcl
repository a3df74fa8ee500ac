source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/legalize.tcl
source flow/tagger/figures.tcl
source flow/tagger/scan.tcl
load_design placed.odb
set_flow_options
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
lassign $clock_wire_rc h_resistance h_capacitance v_resistance v_capacitance
set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
  -v_resistance $v_resistance -v_capacitance $v_capacitance
estimate_parasitics -placement

set vt [lindex $vt_order 0]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set repeater_distance 90.0               ;# um between trunk repeaters

# Every branch starts at the root, so the root's net carries the first stretch of all of
# them. With the first repeater at a third of the way, up to 90 um out, that net had 109 ps
# of slew at its far ends (T11, SS estimate). The first repeater of each branch therefore
# stands a few um from the root.
set first_repeater 12.0

# A clock buffer at x, y (um) whose input joins the given net; returns its output net.
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Puts count buffers in front of the input pin of a clock buffer, placed beside it.
proc pad_clock {inst count} {
  global delay_master
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer $delay_master [$inst getName]_pad[incr ::pad_serial] [to_um $x] [to_um $y] $net]
  }
  $input disconnect
  $input connect $net
}

# TRUNK
# The clock enters on the notch edge just above the spine, and the trunk root stands in the
# spine below the pin. One buffered branch runs from it along the spine, and then up or down its
# channel, to each tap: one tap for the registers of each fence and one for the engines on
# either side of a channel in each row. The leaf trees below the register taps are left to the tree builder.
set boxes [engine_boxes $engine_master]
lassign [spine $boxes] spine_x0 spine_x1 spine_y0 spine_y1
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
lassign [port_center clk] port_x port_y
set root_x [to_um $port_x]
set before_tree [placed_cells]
set trunk [clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt] clk_trunk_root $root_x $spine_y $port_net]

# Sinks by tap: the fence of a register or clock gate, the channel of an engine
set channel_of {}
set number 1
foreach channel [channels $boxes] {
  foreach name [lindex $channel 4] {
    dict set channel_of $name "engines_$number"
  }
  incr number
}
# A fence that runs through both rows (the west strip and the channels) gets a tap for each
# row and one for its part of the spine, so that no leaf tree spans a crossing.
proc tap_of {inst y} {
  global engine_master channel_of spine_y0 spine_y1
  if {[[$inst getMaster] getName] eq $engine_master} {
    return [dict get $channel_of [$inst getName]]_[expr {$y > $spine_y1 ? "upper" : "lower"}]
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    error "clock sink [$inst getName] lies in no fence"
  }
  set fence [$group getName]
  if {![string match channel_* $fence] && $fence ne "strip"} {
    return $fence
  }
  return ${fence}_[expr {$y > $spine_y1 ? "upper" : $y < $spine_y0 ? "lower" : "spine"}]
}

set taps {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set tap [tap_of $inst [to_um $y]]
  dict lappend taps $tap [list $iterm [to_um $x] [to_um $y]]
}

set tap_buffers {}
dict for {tap members} $taps {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Branch from the root along the spine, then along the tap's channel
  set dx [expr {$x - $root_x}]
  set dy [expr {$y - $spine_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set alongs {}
  if {$length > 2 * $first_repeater} {
    lappend alongs $first_repeater
    set rest [expr {$length - $first_repeater}]
    set count [expr {int($rest / $repeater_distance)}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend alongs [expr {$first_repeater + $rest * $index / ($count + 1)}]
    }
  }
  set count [llength $alongs]
  set net $trunk
  set index 0
  foreach along $alongs {
    incr index
    if {$along <= abs($dx)} {
      set point [list [expr {$root_x + ($dx < 0 ? -$along : $along)}] $spine_y]
    } else {
      set point [list $x [expr {$spine_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]]
    }
    set net [clock_buffer $repeater_master clk_trunk_${tap}_$index {*}$point $net]
  }
  set output [clock_buffer $tap_master clk_tap_$tap $x $y $net]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $output
  }
  dict set tap_buffers $tap [$block findInst clk_tap_$tap]
  puts [format "tap %s: %d sinks at %.1f %.1f, %d repeaters" $tap [llength $members] $x $y $count]
}

# LEGALIZATION OF THE TRUNK
legalize_added $before_tree

# LEAF TREES
# The register taps, the nets behind the clock gates, and the register clock get trees of
# their own. Each engine tap drives the clock pins of the two engines facing each other.
set tree_nets {}
dict for {tap inst} $tap_buffers {
  if {![string match engines_* $tap]} {
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
# The tree builder splits its list of nets at spaces and braces, so the gated nets, whose
# names hold brackets, are renamed first.
set gate 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename clk_gated_[incr gate]
    lappend tree_nets $net
  }
}

# The register clock's port is beside the core clock's. A root buffer in the spine below the
# port drives its tree, so that the port itself drives only a few um of wire.
set reg_port_net [[$block findBTerm reg_clk] getNet]
set reg_sinks [$reg_port_net getITerms]
lassign [port_center reg_clk] reg_port_x reg_port_y
set reg_root [clock_buffer $tap_master reg_clk_root [to_um $reg_port_x] $spine_y $reg_port_net]
foreach iterm $reg_sinks {
  $iterm disconnect
  $iterm connect $reg_root
}
legalize_added $before_tree
lappend tree_nets $reg_root
set tree_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_ $vt}]
set tree_root_buffer BUFx12_ASAP7_75t_$vt
set tree_cluster_size 20
set tree_cluster_diameter 40
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_buffers \
  -root_buf $tree_root_buffer -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -repair_clock_nets

# LEGALIZATION
legalize_added $before_tree
check_placement -verbose

# BALANCE
# Every register tap is padded to the latest one at the fast corner, where hold binds. The engine taps are
# padded so that each engine's pin, plus the insertion inside the engine, meets the
# registers' mean arrival; where an engine tap is already later, the registers are padded
# instead. Buffer delays track the engine's own tree across corners, so the slow corner
# follows. Three rounds take up what the estimate of a stage's delay leaves.
set ::clock_tree_built 1
read_sdc $flow_sdc
set insertion [engine_insertion $::env(ENGINE_LIB_FAST)]
set stage_ps 13.0
set pad_serial 0
set flops_by_tap {}
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]] && [$inst getGroup] ne "NULL" &&
      [clock_port_of [$inst findITerm CLK]] eq "clk"} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict lappend flops_by_tap [tap_of $inst [to_um $y]] [$inst getName]/CLK
  }
}
proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
    if {[dict exists $found clk fast]} {
      lappend values [sta::time_sta_ui [dict get $found clk fast]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {tap inst} $tap_buffers {
    if {[string match engines_* $tap]} {
      set pins [lmap member [dict get $taps $tap] {string cat [[[lindex $member 0] getInst] getName] /clk}]
    } else {
      set pins [dict get $flops_by_tap $tap]
    }
    dict set arrivals $tap [mean_arrival $pins]
  }
  set register_target 0.0
  set engine_latest 0.0
  dict for {tap arrival} $arrivals {
    if {[string match engines_* $tap]} {
      set engine_latest [expr {max($engine_latest, $arrival)}]
    } else {
      set register_target [expr {max($register_target, $arrival)}]
    }
  }
  set register_target [expr {max($register_target, $engine_latest + $insertion)}]
  set engine_target [expr {$register_target - $insertion}]
  set padded 0
  dict for {tap arrival} $arrivals {
    set target [expr {[string match engines_* $tap] ? $engine_target : $register_target}]
    set count [expr {int(($target - $arrival) / $stage_ps + 0.5)}]
    puts [format "round %d: tap %s at %.1f ps, target %.1f, %d stages" $round $tap $arrival $target $count]
    if {$count > 0} {
      pad_clock [dict get $tap_buffers $tap] $count
      incr padded $count
    }
  }
  if {!$padded} break
  legalize_added $before_tree
}

# PORT BUDGETS FROM THE TREE
# With the tree in place, the SDC counts the port delays from the registers' mean clock arrival.
read_sdc $flow_sdc
estimate_parasitics -placement
write_summary $reports/tree_summary.txt [stage_figures]

# SETUP REPAIR
# Hold is repaired in a session of its own (hold.tcl), once the slow corner has been met.
# The buffers that placement put in for slew stay: removed for setup (274 in T13), their nets
# came back over the limit and took 610 new buffers.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_off_engines
join_fences
legalize {100 100}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master] && [sta::is_clock [sta::find_pin [$inst getName]/A]]} {
    incr clock_cells
  }
}
set lines [stage_figures]
lappend lines [format "%-18s %d" clock_buffers $clock_cells]
write_summary $reports/cts_summary.txt $lines

write_db $out/tree.odb.tmp
file rename -force $out/tree.odb.tmp $out/tree.odb
