source flow/tagger/config.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set out $::env(STAGE_DIR)

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_order {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ENGINE_LEF)

# LIBERTY
# Slow for setup and fast for hold, with the engine by its own view at each corner
define_corners slow fast
foreach {corner tag engine_lib} [list slow SS $::env(ENGINE_LIB_SLOW) fast FF $::env(ENGINE_LIB_FAST)] {
  foreach vt $vt_order {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_*.lib]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $engine_lib
}

proc load_design {checkpoint} {
  global out design flow_sdc
  if {$checkpoint eq ""} {
    read_verilog $out/synth.v
    link_design $design
  } else {
    read_db $out/$checkpoint
  }
  read_sdc $flow_sdc
}

proc set_flow_options {} {
  global platform synth_dont_use min_layer max_layer
  source $platform/setRC.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
  set dont_use {}
  foreach pattern $synth_dont_use {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
  }
  set_dont_use $dont_use
}

proc report_stage {name} {
  global out
  set cells 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set fh [open $out/reports/$name.txt w]
  puts $fh "top cells $cells, [format %.1f [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]] um2 (no taps, no engines)"
  puts $fh "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  puts $fh "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts $fh "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  close $fh
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/${name}_setup.txt
  report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 > $out/reports/${name}_hold.txt
}
