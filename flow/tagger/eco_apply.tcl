source flow/tagger/load.tcl
load_design final.odb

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
source flow/tagger/eco_edits.tcl
apply_swaps $out/eco_swaps.txt

# DATABASE
write_db $out/swapped.odb.tmp
file rename -force $out/swapped.odb.tmp $out/swapped.odb
