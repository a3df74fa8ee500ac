set design djt_engine
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/engine/*.sv]]]
set flow_sdc constraints/engine/flow.sdc

# SYNTHESIS
set vt_order {L R SL}                    ;# the first gives the flops
set tie_cells {high {TIEHIx1_ASAP7_75t_L H} low {TIELOx1_ASAP7_75t_L L}}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_enable scan_en
set abc_delay_target 670                 ;# ps of logic between registers
set slvt_limit 0.25

# FLOORPLAN
set bank_master fakeregfile_64x64
set weight_master fakeram7_128x64
set macro_masters [list $bank_master $weight_master]
set macro_orient [dict create $bank_master R0 $weight_master MY]   ;# pins toward the logic
set utilization 0.54
set growth_repair 0.02                   ;# buffers, port buffers and taps at placement
set growth_tree 0.02                     ;# clock tree and hold buffers after placement
set aspect 1.0                           ;# core height over width
set core_side 122.310                    ;# core outline fixed at RTL freeze
set core_margin 1.08
set macro_halo 2.16
set bank_channel 10.8                    ;# rows between the two banks of a pair
set pin_layer M4
set pin_tracks 2                         ;# M4 tracks from one pin to the next
set pin_groups {
  {bc0_*}
  {jet_*}
  {score_*}
  {clk}
  {cfg_*}
  {page_release*}
  {scan_*}
  {rst_n sector_id*}
  {bc1_*}
}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set max_layer M6

# PLACEMENT
set scan_flops SDF*
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_row_bin 2.16                    ;# um of height for one pass of a chain
set scan_clock clk
set lockup_master DLLx1_ASAP7_75t_L      ;# open while the clock is low
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set place_density 0.62
