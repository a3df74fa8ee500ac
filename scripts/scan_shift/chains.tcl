set level $::env(SCAN_LEVEL)
set out $::env(SCAN_DIR)
set engine_master djt_engine

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne "djt_$level"} {
  error "$::env(SCAN_DB) holds [$block getName], not djt_$level"
}

# NET NAMES
# write_verilog names a port's net after the port. A net of another driver that carries the
# port's name (a tie left over from synthesis) would then be joined to the port in the
# netlist, so such nets are renamed here, in the written netlist only.
set port_names {}
foreach bterm [$block getBTerms] {
  dict set port_names [$bterm getName] $bterm
}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $port_names $name] || [[dict get $port_names $name] getNet] eq $net} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  puts "$level: net $name is renamed $new_name, since it is not on port $name"
}

# NETLIST
# Taps, fill and decaps have no signal pin and no model.
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name] || $name in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  } else {
    dict set masters $name 1
  }
}
write_verilog -remove_cells $physical $out/$level.v
set fh [open $out/$level.masters w]
puts $fh [join [lsort [dict keys $masters]] \n]
close $fh

# CELL CLASSES
# Names of the ASAP7 cells that a chain may pass: scan flops (QN only, so every one
# inverts), lockup latches, buffers and inverters.
proc cell_class {master} {
  switch -glob -- $master {
    SDFH* { return rise_flop }
    SDFL* { return fall_flop }
    DLL* { return low_latch }
    DHL* { return high_latch }
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
    ICG* { return clock_gate }
  }
  return other
}

# Follows a net through buffers and inverters to the next element of a chain: a scan flop's
# SI, a latch's D, an engine's scan input or a scan output port. Returns each as
# {kind object inversions}.
proc next_elements {net} {
  global engine_master
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set class [cell_class $master]
      if {$class in {rise_flop fall_flop} && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$class in {low_latch high_latch} && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {$master eq $engine_master && [regexp {^scan_in\[(\d+)\]$} $pin]} {
        lappend found [list engine $iterm $inversions]
      } elseif {$class in {buffer inverter}} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($class eq "inverter")}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
  }
  return $found
}

# Traces a clock pin back through the tree and the clock gates to a port. Returns
# {port inversions}, with port "?" where the tree starts at anything else.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set root [list ? 0]
  dict set clock_roots $key $root
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set class [cell_class [[$inst getMaster] getName]]
    set inputs {buffer A inverter A clock_gate CLK}
    if {![dict exists $inputs $class]} continue
    set input [$inst findITerm [dict get $inputs $class]]
    if {[$input getNet] ne "NULL"} {
      lassign [clock_root [$input getNet]] port inversions
      set root [list $port [expr {($inversions + ($class eq "inverter")) % 2}]]
    }
  }
  dict set clock_roots $key $root
  return $root
}

# The element's capture edge as one letter: R and F for flops on the rising and falling
# edge of their clock port, L and H for latches open while that clock is low and high.
proc element_edge {inst} {
  set class [cell_class [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list ? R]
  }
  lassign [clock_root $net] port inversions
  set letters [dict get {rise_flop {R F} fall_flop {F R} low_latch {L H} high_latch {H L}} $class]
  return [list $port [lindex $letters $inversions]]
}

# ENGINE CHAINS
# At the top, each engine's chains come from the engine's own trace, as edge letters
# relative to the engine's clock port.
set engine_chains {}
set engine_flops 0
if {$level eq "tagger"} {
  set fh [open $::env(SCAN_ENGINE_CHAINS)]
  set engine_trace [read $fh]
  close $fh
  set engine_chains [dict get $engine_trace chains]
  set engine_flops [dict get $engine_trace scan_flops]
}

# TRACE
# Chains 0 to 3 shift on clk, and the top's chain 4 on reg_clk.
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 reg_clk}
set faults {}
set chains {}
set visited {}
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins $index
  }
}
foreach chain [lsort -integer $scan_ins] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set edges ""
  set clocks {}
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  set where "scan_in\[$chain\]"
  while {$end eq ""} {
    if {$net eq "NULL"} {
      lappend faults "chain $chain: $where drives no net"
      break
    }
    set elements [next_elements $net]
    if {[llength $elements] == 0} {
      lappend faults "chain $chain: nothing follows $where (net [$net getName]) after $flops flops"
      break
    }
    if {[llength $elements] > 1} {
      set names {}
      foreach element $elements {
        lappend names [[lindex $element 1] getName]
      }
      lappend faults "chain $chain: $where (net [$net getName]) forks to [join $names {, }]"
      break
    }
    lassign [lindex $elements 0] kind object path_inversions
    incr inversions $path_inversions
    switch $kind {
      flop - latch {
        set name [$object getName]
        if {[dict exists $visited $name]} {
          lappend faults "chain $chain: $name is reached twice"
          break
        }
        dict set visited $name $chain
        lassign [element_edge $object] port edge
        if {$port eq "?"} {
          lappend faults "chain $chain: the clock of $name comes from no clock port"
        }
        dict set clocks $port 1
        append edges $edge
        if {$kind eq "flop"} {
          incr flops
          incr inversions
          set net [[$object findITerm QN] getNet]
          set where "$name/QN"
        } else {
          incr latches
          set net [[$object findITerm Q] getNet]
          set where "$name/Q"
        }
      }
      engine {
        set inst [$object getInst]
        regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> engine_chain
        set pin "[$inst getName]/scan_in\[$engine_chain\]"
        if {[dict exists $visited $pin]} {
          lappend faults "chain $chain: $pin is reached twice"
          break
        }
        dict set visited $pin $chain
        if {![dict exists $engine_chains $engine_chain]} {
          lappend faults "chain $chain: the engine has no traced chain $engine_chain"
          break
        }
        set inner [dict get $engine_chains $engine_chain]
        lassign [clock_root [[$inst findITerm clk] getNet]] port clock_inversions
        if {$port eq "?"} {
          lappend faults "chain $chain: the clock of [$inst getName] comes from no clock port"
        }
        dict set clocks $port 1
        set inner_edges [dict get $inner edges]
        if {$clock_inversions} {
          set inner_edges [string map {R F F R L H H L} $inner_edges]
        }
        append edges $inner_edges
        incr flops [dict get $inner flops]
        incr latches [dict get $inner latches]
        incr inversions [dict get $inner inversions]
        set net [[$inst findITerm "scan_out\[[dict get $inner end]\]"] getNet]
        set where "[$inst getName]/scan_out\[[dict get $inner end]\]"
      }
      port {
        regexp {^scan_out\[(\d+)\]$} [$object getName] -> end
      }
    }
  }
  if {$end eq ""} continue
  if {$end != $chain} {
    lappend faults "chain $chain: starts at scan_in\[$chain\] and ends at scan_out\[$end\]"
  }
  if {![dict exists $chain_clocks $chain] || [dict keys $clocks] ne [dict get $chain_clocks $chain]} {
    lappend faults "chain $chain: shifts on [join [dict keys $clocks] { and }]"
  }

  # SHIFT LATENCY
  # Time counts clock edges: rising edges are even, falling edges odd. A bit put on
  # scan_in before edge 0 is stable ahead of edge 'ready' after each element, and the
  # tester reads scan_out before a rising edge.
  set ready 0
  foreach edge [split $edges ""] {
    switch $edge {
      R { set ready [expr {($ready % 2 ? $ready + 1 : $ready) + 1}] }
      F { set ready [expr {($ready % 2 ? $ready : $ready + 1) + 1}] }
      L { set ready [expr {$ready % 2 ? $ready + 1 : $ready}] }
      H { set ready [expr {$ready % 2 ? $ready : $ready + 1}] }
    }
  }
  dict set chains $chain [dict create end $end flops $flops latches $latches inversions $inversions \
    cycles [expr {($ready + 1) / 2}] clocks $clocks edges $edges]
}

# COVERAGE
# Every scan flop and every engine chain must lie on exactly one chain.
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class [$master getName]]
  if {$class in {rise_flop fall_flop}} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  } elseif {[$master getName] eq $engine_master} {
    incr scan_flops $engine_flops
    foreach engine_chain [dict keys $engine_chains] {
      if {![dict exists $visited "[$inst getName]/scan_in\[$engine_chain\]"]} {
        lappend unchained "[$inst getName]/scan_in\[$engine_chain\]"
      }
    }
  }
}
if {[llength $unchained]} {
  set shown [lrange $unchained 0 9]
  lappend faults "[llength $unchained] scan flops or engine chains lie on no chain: [join $shown {, }][expr {[llength $unchained] > 10 ? ", ..." : ""}]"
}

set fh [open $out/$level.chains w]
puts $fh [list scan_flops $scan_flops chains $chains faults $faults]
close $fh

# SUMMARY
# One line a traced chain and one a fault, for the shell and the testbench.
set fh [open $out/$level.trace w]
puts $fh "ports [llength $scan_ins]"
dict for {chain record} $chains {
  dict with record {
    puts $fh "chain $chain end $end flops $flops latches $latches inversions $inversions cycles $cycles clocks [join [dict keys $clocks] +]"
  }
}
foreach fault $faults {
  puts $fh "fault $fault"
}
close $fh
puts "$level: [dict size $chains] chains traced, $scan_flops scan flops, [llength $faults] faults"
foreach fault $faults {
  puts "  $fault"
}
