# Cells that carry a chain's data from one element to the next: buffers, inverters and
# delay cells added by repair.
proc scan_passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Chain elements that a net feeds, looked up through buffers: {INST PIN} for the SI pin of a
# flop or the scan input of an engine, {port NAME} for a scan output port.
proc scan_successors {net} {
  global scan_in_port scan_out_port
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[scan_passes_through $inst]} {
          set output [scan_output_net $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match "$scan_in_port\\\[*" $pin])} {
          lappend found [list $inst $pin]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Name of the clock port that reaches a clock pin, followed back through clock gates and
# buffers; empty when none does.
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
