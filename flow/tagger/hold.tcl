source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/legalize.tcl
source flow/tagger/figures.tcl
set ::clock_tree_built 1
load_design tree.odb
set_flow_options
set reports $out/reports
set block [ord::get_db_block]
lassign $clock_wire_rc h_resistance h_capacitance v_resistance v_capacitance
set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
  -v_resistance $v_resistance -v_capacitance $v_capacitance
estimate_parasitics -placement

# HOLD REPAIR
# The flow SDC leaves the scan enable free, so the shift paths (SI pins and the hops between
# chains) are repaired together with the functional ones. Hold binds at the fast corner; the
# slow corner stays loaded so that no repair takes setup below its margin. The margin is kept
# small, since the ECO repairs hold on extracted timing. At 20 ps the stage added about 3,100
# more cells (T14, whose detailed route then stalled at the engines' pins in the channels),
# and at 5 ps the spine's worst stretch carries 636 nets against 726 (T15).
set hold_margin 5
set setup_margin 5

# The track inputs need about 40 ps each at this corner (their minimum input delay is 0
# against the registers' mean arrival), so the kit's delay cells are allowed here: one
# takes the place of three or four buffers.
unset_dont_use [get_lib_cells */HB*xp*]
set before_hold [placed_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 40

# LEGALIZATION
# The fences have served placement. Inside them, the ingress and the channel crossings are
# full, and a legalization that keeps new cells in their fence moves buffers 100 um along
# the strip or shifts whole rows. The fences are dropped, so the new cells take the nearest
# free site in any row while the placed cells stay.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
legalize_added $before_hold
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage hold
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 1 > $reports/hold_fast.txt
write_summary $reports/hold_summary.txt [stage_figures]

write_db $out/cts.odb.tmp
file rename -force $out/cts.odb.tmp $out/cts.odb
