set design_input $::env(STAGE_DIR)/floorplan.odb
source flow/common/load.tcl

source flow/$level/pdn.tcl
global_connect
pdngen

# SUPPLY CHECKS
# Every supply pin of every instance must be on its net, and each net must reach its pins.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are not connected: [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $stage_dir/pdn.odb.tmp
file rename -force $stage_dir/pdn.odb.tmp $stage_dir/pdn.odb
