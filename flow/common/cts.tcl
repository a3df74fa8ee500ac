set design_input $::env(STAGE_DIR)/placed.odb
source flow/common/load.tcl
source flow/common/figures.tcl

read_constraints $flow_sdc
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# CLOCK WIRES
# Clock nets route on M4 to M6, so the tree is estimated with M5's 19 ohm/um rather than the
# platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well apart from the
# flops. Their clock pins are taken off the clock net here and joined to the register tree
# once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# CLOCK TREE
# Buffers of the flops' own Vt, so that the tree tracks them across corners.
set vt [lindex $vt_order 0]
set tree_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_ $vt}]
set tree_buffer_pattern BUFx*_ASAP7_75t_$vt
set tree_root_buffer BUFx24_ASAP7_75t_$vt
set tree_cluster_size 20
set tree_cluster_diameter 40
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -repair_clock_nets

# The leaf nets of the register tree below a clock net: those that reach flops.
proc register_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match $::tree_buffer_pattern $master]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[string match $::scan_flops $master]} {
          incr flops
        }
      }
      if {$flops} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Each macro gets a buffer of its own just outside its halo, in front of its clock pins. The
# buffer is fed from the input of the nearest leaf buffer, so that the macro sees as many
# stages as the flops. Hung directly on a leaf, the 25 fF of each macro clock pin would delay
# that leaf's flops by about 40 ps.
set macro_buffer_master [[ord::get_db] findMaster [lindex $tree_buffers end]]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach item $macro_clocks {
  lassign $item iterm root_name
  set name [[$iterm getInst] getName]
  dict lappend macro_pins $name $iterm
  dict set macro_roots $name $root_name
}
dict for {name iterms} $macro_pins {
  set macro [[lindex $iterms 0] getInst]
  set box [$macro getBBox]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$macro_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }

  set best ""
  foreach leaf [register_leaves [$block findNet [dict get $macro_roots $name]]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  lassign $best distance leaf_buffer

  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: own clock buffer, fed beside %s %.1f um away" $name [$leaf_buffer getName] \
    [expr {double($distance) / $dbu}]]
}
detailed_placement

# PORT BUDGETS FROM THE TREE
# With the tree in place, the SDC counts the port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The macros have one typical view, so their hold times bind at the slow corner too. Hold is
# repaired here and again at the fast corner, in a session of its own (hold.tcl).
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros

# REPORTS
set reports $stage_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/cts_hold.rpt
report_clock_skew -setup -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match $tree_buffer_pattern [[$inst getMaster] getName]] && [sta::is_clock [sta::find_pin [$inst getName]/A]]} {
    incr clock_cells
  }
}
set lines [stage_figures]
lappend lines "clock_buffers    $clock_cells"
write_summary $reports/cts_summary.txt $lines

write_db $stage_dir/tree.odb.tmp
file rename -force $stage_dir/tree.odb.tmp $stage_dir/tree.odb
