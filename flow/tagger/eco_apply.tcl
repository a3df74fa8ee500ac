source flow/tagger/load.tcl
load_design final.odb
set block [ord::get_db_block]

# SLVT VIEWS
# swapMaster compares the two cells' timing arcs, so the SLVT Liberty is loaded with its LEF.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${tag}_*.lib]
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
}

# SWAPS
set fh [open $out/eco_swaps.txt]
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
write_db $out/swapped.odb.tmp
file rename -force $out/swapped.odb.tmp $out/swapped.odb
