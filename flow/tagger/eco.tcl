source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/figures.tcl
set ::clock_tree_built 1

# STAGE
# The ECO runs twice. Before the detailed route (preroute) it reads the first global route's
# estimate and chooses the netlist changes (moves of late port registers, scan hop buffers
# removed, clock, slew and hold cells, Vt swaps toward slower cells for hold), which
# preroute_apply.tcl makes on the tree's database ahead of the final global route, so
# that the router lays them out from its first pass. T21's ECO made them on the routed
# top (633 cells, 615 nets routed again), and its route ended at 2,659 violations. On the
# routed top (routed) it reads the extraction and mends what remains: the SLVT swaps for
# setup, which need no new routing, are chosen only there, and the cells it adds are few.
set eco_stage [expr {[info exists ::env(TAGGER_ECO_STAGE)] ? $::env(TAGGER_ECO_STAGE) : "routed"}]
if {$eco_stage ni {routed preroute}} {
  error "TAGGER_ECO_STAGE must be routed or preroute, not $eco_stage"
}
set prefix [dict get {routed eco preroute pre} $eco_stage]
load_design [dict get {routed final.odb preroute groute_first.odb} $eco_stage]
set_flow_options
set reports $out/reports
set block [ord::get_db_block]

# SLVT VIEWS
# Only the swaps below use SLVT, so the flow's stages load it here alone.
set fast_vt SL
read_lef $platform/lef/asap7sc7p5t_28_${fast_vt}_1x_220121a.lef
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${fast_vt}VT_${tag}_*.lib]
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${fast_vt}VT_${tag}_nldm_220123.lib
}

# TIMING
# Routed: one extraction serves both corners, each annotated by name. Before the route: the
# global route's estimate, which read setup -105.5 ps and hold -21.8 ps on T21's first global
# route against -127.9 and -38.1 ps extracted after its detailed route; the hold target
# below allows for that. The SDC is read again after the parasitics, so that its port
# delays count from the tree's arrival as routed.
if {$eco_stage eq "routed"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco.spef
  }
} else {
  estimate_parasitics -global_routing
  # With the global route's parasitics, insert_buffer legalizes each new cell at once, and
  # the detailed placer's grid must exist by then: without it the first insert_buffer
  # stopped the session (SIGFPE in dpl::Opendp::pointOffMacro). check_placement builds it.
  check_placement -verbose
}
read_sdc $flow_sdc
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set before_setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "before the %s ECO: setup %.1f ps at SS, hold %.1f ps at FF" $eco_stage $before_setup $before_hold]

# Vt of a master and the same cell in another Vt
proc master_vt {master} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    return ""
  }
  return $vt
}

proc swap_vt {cell vt} {
  global swaps
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" target
  set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell $cell $lib_cell
  if {[dict exists $swaps $name]} {
    set master [lindex [dict get $swaps $name] 0]
  }
  dict set swaps $name [list $master $target]
  return 1
}

# Cells of a path's data part: every standard cell from its startpoint on, so that no cell of
# either clock tree is taken
proc path_cells {path} {
  set cells {}
  set seen {}
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$data && [get_full_name $pin] ne $start} continue
    set data 1
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      lappend cells $cell
    }
  }
  return $cells
}

proc cell_vt {cell} {
  return [master_vt [[[sta::sta_to_db_inst $cell] getMaster] getName]]
}

# Worst slack at the outputs of a cell, in ps: slack_max for setup, slack_min for hold
proc cell_slack {cell property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A new cell's location off every engine and its halo. A cell put over an engine is pushed
# by legalization to wherever rows are free, far from its net (T21: slew buffers over E5
# ended in channel 2's crowded corner at the spine). A point inside is moved out across the
# nearest side, and again if that side faces another engine.
proc off_engines {x y} {
  global engine_master engine_halo
  set margin [expr {$engine_halo + 0.5}]
  set boxes [dict values [engine_boxes $engine_master]]
  for {set tries 0} {$tries < 4} {incr tries} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $margin}]
      set y0 [expr {$y0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y1 [expr {$y1 + $margin}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set sides [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      lassign [lindex $sides 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# PORT REGISTERS
# Each register that takes an input port or drives an output port on clk must see its clock
# within the port skew limit of the mean over all of clk's registers, since the ports'
# budgets count from that mean. Where the tree left such registers early (T12 extracted: the
# hub's port registers 59 ps before the mean at SS, against 44.5 ps), a clock buffer goes in
# front of their clock pins on each leaf net, one more each round, until every one is within
# port_skew_target. scan_en reaches every register and is held in both sign-off modes, so it
# is left out. Only early registers are moved, so the registers of one leaf net stay
# together where all of them are port registers.
set port_skew_target 25.0
set clock_delay_cell BUFx4_ASAP7_75t_[lindex $vt_order 0]
set clock_ports [get_ports {clk reg_clk rst_n reg_rst_n reg_* scan_en}]
set port_pins {}
foreach port [get_ports *] {
  if {$port in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set port_pins [get_full_name $cell]/CLK 1
      }
    }
  } else {
    foreach pin [sta::get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] eq "input"} {
        dict set port_pins [get_full_name $pin] 1
      }
    }
  }
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set port_registers {}
dict for {pin corners} $clock_pins {
  if {[dict exists $port_pins [sta::get_full_name $pin]]} {
    lappend port_registers [sta::get_full_name $pin]
  }
}
puts "[llength $port_registers] port registers on clk of [dict size $clock_pins] registers"
set clock_buffers {}
for {set round 1} {$round <= 4} {incr round} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean [sta::time_sta_ui [dict get $clock_means slow]]
  set arrivals {}
  dict for {pin corners} $clock_pins {
    dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  set groups {}
  set earliest 0.0
  set latest 0.0
  foreach name $port_registers {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
    if {$offset >= -$port_skew_target} continue
    dict lappend groups [get_full_name [get_nets -of_objects [sta::find_pin $name]]] $name
  }
  puts [format "port round %d: mean %.1f ps at SS, port registers from %.1f to %.1f ps, %d leaf nets to delay" \
    $round $mean $earliest $latest [dict size $groups]]
  if {![dict size $groups]} break
  dict for {net names} $groups {
    set xs {}
    set ys {}
    foreach name $names {
      set box [[sta::sta_to_db_inst [get_cells -of_objects [sta::find_pin $name]]] getBBox]
      lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set location [off_engines [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set name ${prefix}_clock_[expr {[llength $clock_buffers] + 1}]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [lmap pin_name $names {sta::find_pin $pin_name}] -location $location \
      -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin [lindex $names 0]]] -filter "direction == output"]
    lappend clock_buffers [list [get_full_name [get_cells -of_objects $driver]] $clock_delay_cell {*}$location {*}$names]
  }
  sta::delays_invalid
}
# A late port register cannot be pulled in by a buffer. It moves to another net of its own
# clock: a sibling leaf net, driven by another buffer on the same parent net, whose registers
# come at least move_gain earlier, or else the parent net itself, one buffer nearer the root
# (T18: every register behind one hub gate came 47 to 52 ps late). A move stands if it
# brings the register at least move_gain nearer the mean. The register keeps its clock
# gate, so its function does not change.
set move_gain 5.0
set clock_moves {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_offsets {} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean [sta::time_sta_ui [dict get $clock_means slow]]
  set offsets {}
  dict for {pin corners} $clock_pins {
    dict set offsets [sta::get_full_name $pin] [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
  }
  return $offsets
}
proc leaf_offset {net offsets} {
  set values {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $offsets $name]} {
      lappend values [dict get $offsets $name]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set offsets [clock_offsets]
foreach name $port_registers {
  set offset [dict get $offsets $name]
  if {$offset <= $port_skew_target} continue
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set leaf [$iterm getNet]
  set driver [net_driver $leaf]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set parent ""
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  if {$parent eq ""} continue
  set candidates {}
  foreach sibling [$parent getITerms] {
    set inst [$sibling getInst]
    if {![$sibling isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [$output getNet] eq $leaf} continue
      set sibling_offset [leaf_offset [$output getNet] $offsets]
      if {$sibling_offset ne "" && $sibling_offset <= $offset - $move_gain} {
        lappend candidates [list [$output getNet] $sibling_offset]
      }
    }
  }
  set candidates [lsort -real -index 1 -decreasing $candidates]
  lappend candidates [list $parent ""]
  set moved 0
  foreach candidate $candidates {
    set target [lindex $candidate 0]
    $iterm disconnect
    $iterm connect $target
    sta::delays_invalid
    set offsets [clock_offsets]
    set new_offset [dict get $offsets $name]
    if {abs($new_offset) <= abs($offset) - $move_gain} {
      lappend clock_moves [list $name [$target getName]]
      puts [format "late port register %s moves from %s to %s: %.1f to %.1f ps" $name [$leaf getName] \
        [$target getName] $offset $new_offset]
      set moved 1
      break
    }
    $iterm disconnect
    $iterm connect $leaf
  }
  if {!$moved} {
    sta::delays_invalid
    set offsets [clock_offsets]
    puts [format "late port register %s at %.1f ps: no net of its clock brings it nearer" $name $offset]
  }
}
sta::delays_invalid
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [sta::time_sta_ui [dict get $clock_means slow]]
set arrivals {}
dict for {pin corners} $clock_pins {
  dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
}
set latest -1e9
set earliest 1e9
foreach name $port_registers {
  set offset [expr {[dict get $arrivals $name] - $mean}]
  set latest [expr {max($latest, $offset)}]
  set earliest [expr {min($earliest, $offset)}]
}
puts [format "port registers after the ECO's clock changes: %.1f to %.1f ps about the mean at SS" $earliest $latest]

set fh [open $out/${prefix}_clock.txt.tmp w]
foreach entry $clock_buffers {
  puts $fh $entry
}
close $fh
file rename -force $out/${prefix}_clock.txt.tmp $out/${prefix}_clock.txt

# SETUP
# Every combinational cell on a path that misses setup at SS takes SLVT. Registers keep
# their Vt, since a faster clock-to-output would also shorten their hold paths, and so does a
# cell whose hold slack at FF is under hold_guard, since its short paths end at registers
# whose clocks come late (the taps of two fences). The footprint and the pins stay,
# so these swaps need no new routing. Each round chooses its cells before it swaps any, and
# slack is read again from a full update after it, since the incremental update after
# replace_cell left worst slacks of -1,000 ps in one trial whose paths had met. Before the
# route they are left to the routed ECO, which chooses them from the extraction, and the
# stages between load no SLVT view.
# The ECO's own route still moves setup: T22's worst path (six RVT and LVT buffers from
# spine A to spine B) read no less than +2.2 ps before it and -25.3 ps at sign-off, so
# every path within setup_margin takes the swaps. They stop at slvt_cap of the top's
# standard cells, below the specification's 25%.
set swaps {}
set setup_margin 20.0
set hold_guard 15.0
set slvt_cap 0.20
set core_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr core_cells
  if {[master_vt [[$inst getMaster] getName]] eq $fast_vt} {
    incr slvt_cells
  }
}
for {set round 1} {$eco_stage eq "routed" && $round <= 20} {incr round} {
  set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set path_count [llength $paths]
  if {!$path_count} break
  set cells {}
  foreach path $paths {
    foreach cell [path_cells $path] {
      dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
  }
  set chosen {}
  foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
    if {[cell_vt $cell] ne $fast_vt && [cell_slack $cell slack_min] > $hold_guard} {
      lappend chosen [list $cell [cell_slack $cell slack_max]]
    }
  }
  # Worst setup first, so that the cap leaves out the cells with the most margin
  set count 0
  foreach entry [lsort -real -index 1 $chosen] {
    if {$slvt_cells + 1 > $slvt_cap * $core_cells} break
    set added [swap_vt [lindex $entry 0] $fast_vt]
    incr count $added
    incr slvt_cells $added
  }
  sta::delays_invalid
  puts [format "setup round %d: %d paths, %d cells to %s (%d of %d cells), setup now %.1f ps" $round $path_count \
    $count $fast_vt $slvt_cells $core_cells [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  if {!$count} break
}

# SCAN HOPS
# Between two engines that face each other across a channel, a scan hop has the first
# engine's output buffer and the second one's input buffer in the 12 um between them. The
# hop is launched by the lockup latch on the falling edge, whose latency through the tap's
# pad buffers is about 80 ps longer than the rising edge's, and the two buffers do not fit
# in what is left at SS (T18: -13 ps). Where such a hop misses setup, the input buffer is
# removed and the output buffer drives the pin. Hold on the hop keeps half a cycle.
set hop_removals {}
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {^(u_engine_\d+)/scan_in\[(\d+)\]$} $endpoint -> engine chain]} continue
  set pin_iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  set pin_net [$pin_iterm getNet]
  set input_buffer [$block findInst ${engine}_scan_input$chain]
  if {$input_buffer eq "NULL" || [[$input_buffer findITerm Y] getNet] ne $pin_net} continue
  set hop_net [[$input_buffer findITerm A] getNet]
  set driver [net_driver $hop_net]
  if {$driver eq "" || ![string match *_scan_buffer* [[$driver getInst] getName]]} continue
  $pin_iterm disconnect
  [$input_buffer findITerm A] disconnect
  odb::dbInst_destroy $input_buffer
  odb::dbNet_destroy $pin_net
  $pin_iterm connect $hop_net
  lappend hop_removals [list ${engine}_scan_input$chain $endpoint]
}
sta::delays_invalid
puts [format "%d scan hop input buffers removed, setup now %.1f ps" [llength $hop_removals] \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
set fh [open $out/${prefix}_hops.txt.tmp w]
foreach entry $hop_removals {
  puts $fh $entry
}
close $fh
file rename -force $out/${prefix}_hops.txt.tmp $out/${prefix}_hops.txt

# EARLY LAUNCH
# On the routed top, a register whose outputs still miss setup takes its clock from a net
# nearer the root of its tree (flow/tagger/eco_skew.tcl). Its moves join the list of clock
# moves, and the hold cells below mend the short paths that the earlier clock leaves.
set early_moves {}
if {$eco_stage eq "routed"} {
  source flow/tagger/eco_skew.tcl
  set early_moves [early_launch $port_registers]
}
set fh [open $out/${prefix}_moves.txt.tmp w]
foreach entry [concat $clock_moves $early_moves] {
  puts $fh $entry
}
close $fh
file rename -force $out/${prefix}_moves.txt.tmp $out/${prefix}_moves.txt

# LAUNCHING REGISTERS
# Where a register of one tap feeds one of another tap straight, no cell lies between them,
# and the launching register takes the next slower Vt instead, for a longer clock-to-output.
# It must keep launch_guard of setup at its outputs (SS), and of setup (SS) and hold (FF) at its
# own data and scan inputs, since its setup and hold times grow too.
set launch_guard 15.0
set launch_keep 2.0
set launch_refused {}
set slower [list $fast_vt {*}$vt_order]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0]
  if {![llength $paths]} break
  # The paths are read out first: a slack query on a pin frees the path objects.
  set starts {}
  foreach path $paths {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend starts [get_cells -quiet -of_objects $start]
    }
  }
  set chosen {}
  foreach cell $starts {
    if {$cell eq "" || $cell in $chosen || [dict exists $launch_refused [get_full_name $cell]]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set index [lsearch $slower [cell_vt $cell]]
    if {$index < 0 || $index == [llength $slower] - 1} continue
    if {[cell_slack $cell slack_max] < $launch_guard} continue
    set input_hold 1e9
    set input_setup 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $input_hold} {
        set input_hold $slack
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $input_setup} {
        set input_setup $slack
      }
    }
    if {$input_hold < $launch_guard || $input_setup < $launch_guard} continue
    lappend chosen $cell
  }
  set count 0
  set previous {}
  foreach cell $chosen {
    set index [lsearch $slower [cell_vt $cell]]
    lappend previous [list $cell [lindex $slower $index]]
    incr count [swap_vt $cell [lindex $slower [expr {$index + 1}]]]
  }
  sta::delays_invalid

  # A slower register's clock-to-output can grow by more than the guard at SS (a trial on T12
  # went from +2.1 to -21.8 ps of setup with 55 registers), so each one whose setup now falls
  # under launch_keep, at its output or at its own inputs, goes back and is not tried again.
  set reverted 0
  foreach entry $previous {
    lassign $entry cell vt
    set setup [cell_slack $cell slack_max]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup} {
        set setup $slack
      }
    }
    if {$setup < $launch_keep} {
      swap_vt $cell $vt
      dict set launch_refused [get_full_name $cell] 1
      incr reverted
    }
  }
  if {$reverted} {
    sta::delays_invalid
  }
  puts [format "launch round %d: %d paths, %d registers slower, %d of them back, hold now %.1f ps, setup %.1f ps" \
    $round [llength $paths] $count $reverted [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  if {$count == $reverted} break
}

# HOLD
# A path that misses hold at FF takes the next slower Vt on one combinational cell at a time,
# the one with the most setup slack at SS, as long as that leaves it 10 ps. A register in
# a slower Vt has a longer hold time, which took hold at FF from -23 to -80 ps in a trial.
for {set round 1} {$round <= 200} {incr round} {
  set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0]
  if {![llength $paths]} break
  set path_count [llength $paths]
  set candidates [lmap path $paths {path_cells $path}]
  set chosen {}
  foreach cells $candidates {
    set best ""
    set best_slack 10.0
    foreach cell $cells {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
      set index [lsearch $slower [cell_vt $cell]]
      if {$index < 0 || $index == [llength $slower] - 1} continue
      set setup_slack [cell_slack $cell slack_max]
      if {$setup_slack > $best_slack} {
        set best $cell
        set best_slack $setup_slack
      }
    }
    if {$best ne "" && $best ni $chosen} {
      lappend chosen $best
    }
  }
  set count 0
  foreach cell $chosen {
    set index [lsearch $slower [cell_vt $cell]]
    incr count [swap_vt $cell [lindex $slower [expr {$index + 1}]]]
  }
  sta::delays_invalid
  puts [format "hold round %d: %d paths, %d cells slower, hold now %.1f ps" $round $path_count $count \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  if {!$count} break
}

# SLEW
# Nets that the router ran along the spine on M2 or M3 reach about 0.43 ns of slew at SS at
# their far loads, and 0.40 ns at FF, so most of it is the wire's (ST2a: 125 pins over the
# Liberty's 0.32 ns at SS). A faster driver does not help there. Each such net gets one buffer
# for its loads over slew_target, half way from the driver to them, which leaves two wires of
# half the length. The buffers are listed for eco_route.tcl, which inserts and legalizes them
# with the hold cells, and are chosen here before those cells take the register pins.
# Before the route the target is lower. The estimate is right on the mean (T22: extracted
# over estimated 0.98 at the median) but scattered, and the 184 load pins that T22's
# extraction put over 305 ps had read 184 to 362 ps on its final global route. At 220 ps
# the estimate takes 89 of those 107 nets, for 271 nets in all.
set slew_target [dict get {routed 305.0 preroute 220.0} $eco_stage]
proc slow_loads {} {
  global slew_target
  set slow_loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_target} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend slow_loads [get_full_name $net] [list [get_full_name $pin] $slew]
  }
  return $slow_loads
}
set slow_loads [slow_loads]

# On the routed top a driver in SLVT comes first, since it keeps its footprint and needs no
# new routing. On T22 the weak drivers (BUFx2, BUFx3 and OAI22x1 in RVT) gave 200 to 400 ps
# at their own outputs, and the swap alone brought 12 of 21 such nets tried under the target.
# A register, or a cell whose hold slack at FF is under hold_guard, keeps its Vt.
set slew_swaps 0
if {$eco_stage eq "routed"} {
  dict for {net_name loads} $slow_loads {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    if {[cell_vt $cell] eq $fast_vt || [cell_slack $cell slack_min] <= $hold_guard} continue
    if {$slvt_cells + 1 > $slvt_cap * $core_cells} break
    set added [swap_vt $cell $fast_vt]
    incr slew_swaps $added
    incr slvt_cells $added
  }
  sta::delays_invalid
  puts [format "slew: %d loads over %.0f ps on %d nets at SS; %d drivers to %s" \
    [tcl::mathop::+ 0 {*}[lmap {net loads} $slow_loads {llength $loads}]] $slew_target [dict size $slow_loads] \
    $slew_swaps $fast_vt]
  set slow_loads [slow_loads]
}
proc pin_location {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set term [[ord::get_db_block] findBTerm $pin_name]
    set box [$term getBBox]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [to_um $x] [to_um $y]]
    }
    set box [[$iterm getInst] getBBox]
  }
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# Half way along the route from the driver to its loads' centre, not over an engine. The
# straight midpoint of a spine driver and loads in a channel lies over an engine (T21:
# eco_slew_8 at x = 456.7 um over E5), and legalization then pushed those buffers into the
# channel's crowded corner at the spine. The route runs along the spine and down the
# channel, so the point is taken half way along an L from the driver to the loads, the
# horizontal leg first or last, whichever keeps it off every engine.
proc route_midpoint {from to} {
  global engine_master
  lassign $from x0 y0
  lassign $to x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  set boxes [dict values [engine_boxes $engine_master]]
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    if {$half <= $first} {
      set f [expr {$first > 0 ? $half / $first : 0.0}]
      set point [list [expr {$x0 + ($cx - $x0) * $f}] [expr {$y0 + ($cy - $y0) * $f}]]
    } else {
      set rest [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
      set f [expr {$rest > 0 ? ($half - $first) / $rest : 0.0}]
      set point [list [expr {$cx + ($x1 - $cx) * $f}] [expr {$cy + ($y1 - $cy) * $f}]]
    }
    lassign $point px py
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
        set inside 1
      }
    }
    if {!$inside} {
      return $point
    }
  }
  return [off_engines [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
# A buffer takes up to four loads as a BUFx4, up to sixteen as a BUFx6f, and more as a BUFx12f.
proc slew_buffer {load_count} {
  global vt_order
  set size [expr {$load_count <= 4 ? "x4" : ($load_count <= 16 ? "x6f" : "x12f")}]
  return BUF${size}_ASAP7_75t_[lindex $vt_order 0]
}
set slew_buffers {}
set worst_slew 0.0
dict for {net_name loads} $slow_loads {
  set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set driver_location [pin_location [get_full_name $drivers]]
  } else {
    set driver_location [pin_location [get_full_name [get_ports -of_objects [get_nets $net_name]]]]
  }
  set xs {}
  set ys {}
  set names {}
  foreach load $loads {
    lassign $load name slew
    set worst_slew [expr {max($worst_slew, $slew)}]
    lassign [pin_location $name] x y
    lappend xs $x
    lappend ys $y
    lappend names $name
  }
  lassign [route_midpoint $driver_location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]] x y
  set name ${prefix}_slew_[expr {[llength $slew_buffers] + 1}]
  lappend slew_buffers [list $name [slew_buffer [llength $names]] [format %.3f $x] [format %.3f $y] {*}$names]
}
puts [format "slew: %d loads over %.0f ps on %d nets at SS, worst %.1f ps; %d buffers" \
  [tcl::mathop::+ 0 {*}[lmap {net loads} $slow_loads {llength $loads}]] $slew_target [dict size $slow_loads] \
  $worst_slew [llength $slew_buffers]]
set fh [open $out/${prefix}_slew.txt.tmp w]
foreach entry $slew_buffers {
  puts $fh $entry
}
close $fh
file rename -force $out/${prefix}_slew.txt.tmp $out/${prefix}_slew.txt

# HOLD BUFFERS
# Registers fed straight by a register of another tap have no cell to slow down. Each
# endpoint still under hold_target at FF gets a delay cell in front of its pin, the next
# larger one each round while setup at SS keeps setup_keep at that endpoint; a cell that
# takes setup below it goes back one size and stays. Where the largest cell is not enough
# (T21: the trim registers into spine A, -5.4 ps behind HB4), a second cell goes in front of
# the first. The cells are inserted here only to time them, and the list is applied to the
# routed database with incremental routing (eco_route.tcl). The new nets are a few um long
# and carry no parasitics here. The target covers what the route of the changed nets then
# moves: T18's ECO left 3 ps or more at u_channel_1.u_cfg_receiver.rdata_q[58], where
# sign-off read -1.4 ps. Before the route the estimate reads hold about 16 ps better than
# the extraction after it (T21: -21.8 against -38.1 ps), so the target there is 12 ps and
# the routed ECO takes what is left.
set hold_target [dict get {routed 5.0 preroute 12.0} $eco_stage]
# A path launched by an engine output gets engine_hold_extra more. Flat timing reads the
# engine's own tree and wires there, and its hold came 6.4 ps under the top's worst (FT8:
# u_engine_7/cfg_rdata[6] into channel 3's configuration receiver), where sign-off had
# its own worst as well (ST5: u_engine_7/score_data[2], -4.7 ps).
set engine_hold_extra 8.0
proc hold_goal {path} {
  global hold_target engine_hold_extra
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$start ne ""} {
    set inst [sta::sta_to_db_inst $start]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return [expr {$hold_target + $engine_hold_extra}]
    }
  }
  return $hold_target
}
set setup_keep 5.0
set delay_cells [lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_[lindex $vt_order 0]}]
unset_dont_use [get_lib_cells */HB*xp67*]
set inserted {}
set settled {}
set front {}
set owner {}
proc insert_delay {pin_name location} {
  global delay_cells inserted prefix
  set pin [sta::find_pin $pin_name]
  set name ${prefix}_hold_[expr {[dict size $inserted] + 1}]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location $location \
    -buffer_name $name -net_name ${name}_net
  # The tool may append a number to the name, so the cell is found as the pin's driver.
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  dict set inserted $pin_name [list $name 0 $location]
  return $name
}
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target + $engine_hold_extra}]]
  # The paths are read out first: a slack query on a pin frees the path objects.
  set ends {}
  foreach path $paths {
    if {[get_property $path slack] >= [hold_goal $path]} continue
    lappend ends [get_property $path endpoint]
  }
  foreach pin $ends {
    set pin_name [get_full_name $pin]
    if {[dict exists $settled $pin_name] || [get_property $pin direction] ne "input"} continue
    set key [expr {[dict exists $front $pin_name] ? [dict get $front $pin_name] : $pin_name}]
    if {![dict exists $inserted $key]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      insert_delay $key [off_engines [to_um [[$inst getBBox] xMin]] [to_um [[$inst getBBox] yMin]]]
      dict set owner $key $pin_name
      incr changed
      continue
    }
    lassign [dict get $inserted $key] name size location
    if {$size + 1 >= [llength $delay_cells]} {
      if {[dict exists $front $pin_name]} {
        dict set settled $pin_name 1
        continue
      }
      set outer $name/A
      insert_delay $outer $location
      dict set front $pin_name $outer
      dict set owner $outer $pin_name
      incr changed
      continue
    }
    incr size
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $delay_cells $size]] 0]
    dict set inserted $key [list $name $size $location]
    incr changed
  }
  sta::delays_invalid

  # Back one size where setup at SS fell under setup_keep
  dict for {key entry} $inserted {
    lassign $entry name size location
    set slack [get_property [sta::find_pin $key] slack_max]
    if {$slack < $setup_keep && $size > 0} {
      incr size -1
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $delay_cells $size]] 0]
      dict set inserted $key [list $name $size $location]
      dict set settled [dict get $owner $key] 1
    }
  }
  sta::delays_invalid
  puts [format "hold buffer round %d: %d changes, %d cells, hold now %.1f ps, setup %.1f ps" $round $changed \
    [dict size $inserted] [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  if {!$changed} break
}
set fh [open $out/${prefix}_hold.txt.tmp w]
dict for {pin_name entry} $inserted {
  lassign $entry name size location
  puts $fh "$name [lindex $delay_cells $size] $pin_name $location"
}
close $fh
file rename -force $out/${prefix}_hold.txt.tmp $out/${prefix}_hold.txt

# REPORT
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/${prefix}_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/${prefix}_hold_fast.rpt
set lines [list [format "setup_before_ps    %.1f" $before_setup] [format "hold_before_ps     %.1f" $before_hold] \
  [format "swapped_cells      %d" [dict size $swaps]] [format "hold_cells         %d" [dict size $inserted]] \
  [format "clock_cells        %d" [llength $clock_buffers]] [format "slew_cells         %d" [llength $slew_buffers]] \
  [format "clock_moves        %d" [llength $clock_moves]] [format "early_launch_moves %d" [llength $early_moves]] \
  [format "hop_buffers_removed %d" [llength $hop_removals]]]
write_summary $reports/${prefix}_summary.txt [concat $lines [stage_figures]]
if {$eco_stage eq "routed"} {
  file delete $out/eco.spef
}

# SWAP LIST
# Extraction drops the router's patches from the database in memory, so the swaps are applied
# to the routed database in a session of their own (eco_apply.tcl).
set fh [open $out/${prefix}_swaps.txt.tmp w]
dict for {name change} $swaps {
  lassign $change from to
  if {$from ne $to} {
    puts $fh "$name $from $to"
  }
}
close $fh
file rename -force $out/${prefix}_swaps.txt.tmp $out/${prefix}_swaps.txt
