set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($scan_row_bin * $dbu)}]

# ORDER
# Each chain takes an equal share of the flops, in horizontal bands from north to south, and
# runs through its band in rows of scan_row_bin, alternately west and east, so that every hop
# is short. Chain k starts at scan_in[k] and ends at scan_out[k].
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -decreasing -index 1 $flops]
set share [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set die [$block getDieArea]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band {}
  foreach flop [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
    lassign $flop x y inst
    set row [expr {([$die yMax] - $y) / $bin}]
    lappend band [list $row [expr {$row % 2 ? $x : -$x}] $inst]
  }
  set band [lsort -integer -index 0 [lsort -integer -index 1 $band]]

  # STITCH
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  foreach item $band {
    set inst [lindex $item 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # LOCKUP LATCH
  # The chain ends in a latch that is open while the clock is low, so the last flop's data
  # reaches the scan output half a period after the clock edge. A chain of another block that
  # follows this one, with its own clock arrival, then has half a period of hold margin.
  # The latch takes the root clock, which runs in shift whatever the clock gates do, and
  # stands by the scan output pin, since it leaves only half a period for its output path.
  if {[info exists lockup_master]} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain"]
    set pin [[$block findBTerm "$scan_out_port\[$chain\]"] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$latch getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$latch getMaster] getHeight])}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm $scan_clock] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
  }
  # The tie that held the scan output can also feed registers that synthesis found constant.
  # Its net keeps the port's name, which a netlist written later would join to the port, so
  # it is renamed.
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
    $tie_net rename "${scan_out_port}_tie\[$chain\]"
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $band] flops[expr {[info exists lockup_master] ? " and a lockup latch" : ""}]"
}

# TIES
# The constant that held SI and the scan outputs now drives nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
