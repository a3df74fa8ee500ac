source flow/tagger/load.tcl
source flow/tagger/geometry.tcl
source flow/tagger/spine_load.tcl
source flow/tagger/legalize.tcl
load_design pdn.odb
set_flow_options
file mkdir $out/reports
set block [ord::get_db_block]

# NOTCH BLOCKAGE
# The floorplan left a placement blockage over the notch, where there are no rows anyway.
# The global placer counts it against the free area of every fence, so it is removed.
foreach blockage [$block getBlockages] {
  if {[$blockage isSystemReserved]} {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
  }
}

# GLOBAL PLACEMENT
# Each block keeps to its fence, and the placer weighs the nets of the worst paths.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/tagger/stitch.tcl

# ENGINE TIES
# Synthesis gives each constant one tie cell, so the engines' constant pins (sector_id) of
# the whole die hang on one net along the spine. Each engine gets tie cells of its own,
# beside its pins in the channel.
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set tie_count 0
foreach tie $ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_output $iterm
    }
  }
  set net [$tie_output getNet]
  if {$net eq "NULL"} continue
  set by_engine {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend by_engine [$iterm getInst] $iterm
    }
  }
  dict for {engine iterms} $by_engine {
    set master [$tie getMaster]
    set local [odb::dbInst_create $block $master "[$engine getName]_[[$tie_output getMTerm] getName]_tie[incr tie_count]"]
    set local_net [odb::dbNet_create $block "[$local getName]_out"]
    foreach local_iterm [$local getITerms] {
      if {[$local_iterm isOutputSignal]} {
        $local_iterm connect $local_net
      }
    }
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set box [$engine getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMax] + [to_dbu $engine_halo]}]
    } else {
      set x [expr {[$box xMin] - [to_dbu $engine_halo] - [$master getWidth]}]
    }
    $local setLocation $x $pin_y
    $local setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $local_net
    }
  }
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "$tie_count tie cells beside the engines' pins"

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port that switches gets its own buffer, then slew, capacitance and fanout are repaired.
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_off_engines $repair_slew_margin $repair_cap_margin
join_fences

# LEGALIZATION
# Fenced cells can start up to a fence's length from a free site.
legalize {100 100}
check_placement -verbose
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -skip_pin_swap
move_off_engines
join_fences
legalize {100 100}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage placed
spine_load $out/reports/spine_load_placed.txt 1
write_db $out/placed.odb
