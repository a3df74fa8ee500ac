set level $::env(LEVEL)
source flow/$level/config.tcl
set stage_dir $::env(STAGE_DIR)
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$stage_dir/placed.odb"}]
read_db $placed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set lines {}

proc result {name ok detail} {
  global failures lines
  lappend lines [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}

proc overlaps {a_xmin a_ymin a_xmax a_ymax b_xmin b_ymin b_xmax b_ymax} {
  return [expr {$a_xmax > $b_xmin && $b_xmax > $a_xmin && $a_ymax > $b_ymin && $b_ymax > $a_ymin}]
}

# UTILIZATION
# Standard cells, taps and macros over the core, as placed.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $utilization}]
result utilization [expr {abs($percent - $target) <= 2.0}] [format "%.1f %% against %.0f %% +- 2" $percent $target]

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
result slvt_share [expr {$slvt <= $slvt_limit * $cells}] [format "%d of %d cells, %.1f %% against %.0f %%" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set planned [dict get $macro_orient $master]
  result orientation [expr {[$inst getOrient] eq $planned}] "$name [$inst getOrient], planned $planned"

  # The side that holds the signal pins must face the middle of the core.
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shape [$iterm getBBox]
    set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
    incr count
  }
  set pins_x [expr {$sum / $count}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set facing [expr {($pins_x - $macro_middle) * ($core_middle - $macro_middle) > 0}]
  result pin_side $facing "$name pins on its [expr {$pins_x < $macro_middle ? "west" : "east"}] side"

  # Keep-out: a halo, and no row or standard cell within it.
  set halo [$inst getHalo]
  set need [expr {round($macro_halo * $dbu)}]
  if {$halo eq "NULL"} {
    result keep_out 0 "$name has no halo"
    continue
  }
  set ok [expr {[$halo xMin] >= $need && [$halo yMin] >= $need && [$halo xMax] >= $need && [$halo yMax] >= $need}]
  set keep [list [expr {[$box xMin] - $need}] [expr {[$box yMin] - $need}] [expr {[$box xMax] + $need}] [expr {[$box yMax] + $need}]]
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[overlaps {*}$keep [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set area [$cell getBBox]
    if {[overlaps {*}$keep [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
      incr intruders
    }
  }
  result keep_out [expr {$ok && $intruders == 0}] "$name halo [expr {double([$halo xMin]) / $dbu}] um, $intruders rows or cells inside it"
}

# PINS
# Every signal pin on the east edge, on the pin layer, inside the band centred on that edge.
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set pitch [expr {$pin_tracks * [[$tech findLayer $pin_layer] getPitch]}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set half [expr {($ports + 2) * $pitch / 2.0}]
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMax] != [$die xMax] || abs($y - $middle) > $half || [[$box getTechLayer] getName] ne $pin_layer} {
    lappend outside [$bterm getName]
  }
}
result pin_band [expr {[llength $outside] == 0}] [format "%d of %d signal pins outside %.2f um +- %.2f on the east edge %s" \
  [llength $outside] $ports [expr {$middle / $dbu}] [expr {$half / $dbu}] [lrange $outside 0 4]]

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops, and then through D and Q of
# one lockup latch, to scan_out[k], through buffers where the flow put them, and every scan
# flop is on exactly one chain.
proc scan_loads {net end} {
  set loads {}
  set latches {}
  set reached 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$end getNet] eq $net} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend latches $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $latches $reached]
}

set on_chain 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set end [$block findBTerm "$scan_out_port\[$chain\]"]
  set length 0
  set lockup 0
  while 1 {
    lassign [scan_loads $net $end] loads latches reached
    if {$reached && [llength $loads] == 0 && [llength $latches] == 0} break
    if {[llength $loads] == 0 && [llength $latches] == 1 && !$reached && !$lockup} {
      set net [[[lindex $latches 0] findITerm Q] getNet]
      set lockup 1
      continue
    }
    if {[llength $loads] != 1 || [llength $latches] || $reached || $lockup} {
      lappend broken "chain $chain after $length flops: [llength $loads] SI loads, [llength $latches] latches"
      break
    }
    set net [[[lindex $loads 0] findITerm QN] getNet]
    incr length
  }
  if {!$lockup} {
    lappend broken "chain $chain ends without a lockup latch"
  }
  incr on_chain $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    incr flops
  }
}
result scan_chains [expr {[llength $broken] == 0 && $on_chain == $flops}] "$on_chain of $flops scan flops on $scan_chains chains [join $broken {, }]"

# ROUTING LAYERS
set top [[$tech findLayer $max_layer] getRoutingLevel]
set allowed [$block getMaxRoutingLayer]
result layers_allowed [expr {$allowed > 0 && $allowed <= $top}] "routing allowed up to layer $allowed, limit $max_layer"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend above "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend above "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
result layers_used [expr {[llength $above] == 0}] "[llength $above] shapes above $max_layer [lrange [lsort -unique $above] 0 4]"

set report [join $lines \n]
puts $report
set fh [open $stage_dir/check_floorplan.txt.tmp w]
puts $fh $report
close $fh
if {[llength $failures]} {
  file delete $stage_dir/check_floorplan.txt.tmp
  error "floorplan check failed: [lsort -unique $failures]"
}
file rename -force $stage_dir/check_floorplan.txt.tmp $stage_dir/check_floorplan.txt
