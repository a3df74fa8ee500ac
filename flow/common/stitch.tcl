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
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
  puts "scan chain $chain: [llength $band] flops"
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
