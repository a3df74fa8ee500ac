yosys -import
set platform $::env(PLATFORM_DIR)

# FUNCTIONS
# Every flavor at the typical corner, read from the kit's gzipped Liberty. The clock gate's
# state table is beyond read_liberty, so that cell is skipped here and modelled in tb/scan.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -ignore_miss_func [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2\[12\]????.lib.gz]
  }
  read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# USED CELLS
set fh [open $::env(SCAN_MASTERS)]
set used [split [string trim [read $fh]] \n]
close $fh
select -none
foreach master $used {
  if {[string match *_ASAP7_75t_* $master]} {
    select -add $master
  }
}
write_verilog -noattr -selected $::env(SCAN_CELLS)
