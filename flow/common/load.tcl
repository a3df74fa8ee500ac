set level $::env(LEVEL)
source flow/$level/config.tcl
set stage_dir $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_order {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# LIBERTY
source $platform/liberty_suppressions.tcl
# Standard cells first: their ps and fF set the units of the SDC.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt $vt_order {
  foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}VT_${corner_code}_nldm_*.lib]] {
    read_liberty $lib
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_code}_nldm_220123.lib]
}
# The macros have one typical view, read at both corners.
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $design
}
set_dont_use $place_dont_use
source $platform/setRC.tcl

# Reads an SDC and fails on any warning, so that a constraint that matches nothing stops the flow.
proc read_constraints {file} {
  tee -variable output [list read_sdc $file]
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $output]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings while reading constraints:\n[join $warnings \n]"
  }
}

# Fails on an endpoint without a constraint, a register without a clock or a loop.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Fails on a macro outside the core, off the manufacturing grid, unplaced or overlapping another.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} continue
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
        lappend errors "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macro placement:\n[join $errors \n]"
  }
}
