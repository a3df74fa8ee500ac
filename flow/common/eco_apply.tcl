set design_input $::env(STAGE_DIR)/final.odb
source flow/common/load.tcl
set block [ord::get_db_block]

# SWAPS
set fh [open $stage_dir/eco_swaps.txt]
set count 0
while {[gets $fh line] >= 0} {
  lassign [split $line " "] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco swap: $name is not a $from in the routed database"
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
    error "eco swap: $name cannot take $to"
  }
  incr count
}
close $fh
puts "$count cells swapped"

# DATABASE
write_def $stage_dir/eco.def.tmp
write_db $stage_dir/eco.odb.tmp
file rename -force $stage_dir/eco.def.tmp $stage_dir/eco.def
file rename -force $stage_dir/eco.odb.tmp $stage_dir/eco.odb
