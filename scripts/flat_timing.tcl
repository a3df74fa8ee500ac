set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set views $::env(FLAT_VIEWS)
set step $::env(FLAT_STEP)

proc read_cell_libraries {corner} {
  global platform lib_dir
  set code [dict get {slow SS fast FF} $corner]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2\[12\]????.lib]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  # The SRAMs have one typical view, read at both corners and derated by the SDC.
  foreach master {fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# Runs a body at the caller's level, prints its output and returns it.
proc run_logged {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options $result
  }
  return $text
}

if {$step eq "views"} {
  # LEVEL VIEWS
  set level $::env(FLAT_LEVEL)
  set source $::env(FLAT_SOURCE)
  read_cell_libraries slow
  read_db $::env(FLAT_DB)
  set block [ord::get_db_block]

  # NAME CLASHES
  # OpenSTA resolves a SPEF node a:1 as pin 1 of an instance a before node 1 of a net a. A
  # register named after the port it drives would cut that port's net out of the parasitics,
  # so such instances are renamed here, in the exported views only. Names are compared
  # without the escapes that the database keeps on some of them.
  set net_names {}
  foreach net [$block getNets] {
    dict set net_names [string map {\\ {}} [$net getName]] 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $net_names [string map {\\ {}} $name]]} continue
    regexp {^(.*?)((?:\\?\[\d+\\?\])*)$} $name -> stem index
    set new_name ${stem}_reg$index
    if {[$block findInst $new_name] ne "NULL" || [dict exists $net_names [string map {\\ {}} $new_name]]} {
      error "$level: cannot rename $name, $new_name is taken"
    }
    $inst rename $new_name
    incr renamed
  }
  puts "$level: $renamed instances renamed after their nets"

  # NETLIST
  # Taps, fill and decaps have no timing view and no signal pin.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$level.v

  # PARASITICS
  if {$source in {final eco repair}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$level.spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $views/$level.spef
  }
  exit
}

# TIMING SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set source $::env(FLAT_SOURCE)
set out $::env(FLAT_DIR)/${mode}_$corner
file mkdir $out
set check [dict get {slow max fast min} $corner]
set check_name [dict get {slow setup fast hold} $corner]

read_cell_libraries $corner

# NETLISTS
read_verilog $views/engine.v
read_verilog $views/tagger.v
if {![link_design -no_black_boxes djt_tagger]} {
  error "djt_tagger did not link"
}
set engines [get_cells -filter "ref_name == djt_engine" *]
if {[llength $engines] != 8} {
  error "[llength $engines] engine instances, expected 8"
}
foreach engine $engines {
  if {![get_property $engine is_hierarchical] || [get_property $engine ref_name] ne "djt_engine"} {
    error "[get_full_name $engine] is not linked to the djt_engine netlist"
  }
}

# PARASITICS
# Any warning here means a net lost part of its parasitics, so it fails the run.
set spef_text [run_logged {
  read_spef $views/tagger.spef
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $views/engine.spef
  }
}]
set spef_warnings [regexp -all -line {^Warning} $spef_text]
if {$spef_warnings} {
  error "warnings while reading the parasitics: $spef_warnings"
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# CONSTRAINTS
# Before reading the SDC, so that its port budgets count from the mean arrival of the built tree
set clock_tree_built [expr {$source ne "placed"}]
set sdc $::env(SDC_DIR)/$mode.sdc

# The shift SDC holds scan_en at 1 before it takes the clocks' mean arrival. OpenSTA passes no
# rising edge through a clock gate whose enable is held at 1, so that mean left out every gated
# register (FT5: reg_clk's reference register 39 ps before the bridge's gated registers, and
# -19.9 ps of hold at their port inputs). scan_en stays free while the SDC is read, as it is
# for the rest of this session.
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[get_full_name $objects] eq "scan_en"} return
    sdc_set_case_analysis $value $objects
  }
}
set sdc_text [run_logged {read_sdc $sdc}]
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
}
set sdc_warnings [regexp -all -line {^Warning} $sdc_text]
if {$sdc_warnings} {
  error "$sdc: warnings while reading constraints: $sdc_warnings"
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# RESET INPUTS
# Both resets are asynchronous, and the SDC bounds them by set_max_delay from the ports.
# OpenSTA times that bound only from a port that has an arrival, so each reset gets one at 0
# on the clock of the domain that it resets first.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# SCAN INPUTS IN FUNCTIONAL MODE
# With scan_en held at 0 no flop selects its SI input, but the cells' Liberty puts no
# condition on the SI checks, so OpenSTA times the chains' hops between engines as one-cycle
# paths (a lockup latch's half cycle). The checks are disabled here and timed in shift mode.
if {$mode eq "func"} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

# The chains are timed with the scan enable free (see above). Held at 1, it lets only the
# falling edge through a clock gate in OpenSTA, and the flops behind the gates are not timed at all.

# CONSTRAINT CHECK
check_setup -verbose > $out/check_setup.rpt
set fh [open $out/check_setup.rpt]
set setup_text [read $fh]
close $fh
foreach line [regexp -all -inline -line {^Warning: .*$} $setup_text] {
  puts $line
}
set unconstrained 0
if {[string match *unconstrained* $setup_text]
    && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained]} {
  error "cannot read the unconstrained endpoint count from check_setup"
}

# WORST PATHS
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/$check_name.rpt

# SCAN FLOPS
# A scan flop whose active clock edge never reaches its clock pin, or whose scan input is
# reached by no timed path, is a scan path that this run does not time. A clock gate whose
# test enable is held passes only the other edge, and the pin still reports its clock, so
# the arrivals are looked up on the edge of the flop's clock-to-output arc.
proc clock_arrives {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} {
    return 0
  }
  set found 0
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (?:prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
  error "no scan flops found"
}
set unclocked {}
set untimed_scan {}
foreach flop $scan_flops {
  set name [get_full_name $flop]
  if {![clock_arrives [get_pins $name/CLK]]} {
    lappend unclocked $name
  }
  if {$mode eq "shift"} {
    set slack [get_property [get_pins $name/SI] slack_$check]
    if {[string match -nocase *inf* $slack] || ![string is double -strict $slack]} {
      lappend untimed_scan $name
    }
  }
}
set fh [open $out/scan_flops.rpt w]
puts $fh "[llength $scan_flops] scan flops, [llength $unclocked] unclocked"
puts $fh [join $unclocked \n]
if {$mode eq "shift"} {
  puts $fh "\n[llength $untimed_scan] with an untimed scan input"
  puts $fh [join $untimed_scan \n]
}
close $fh

# PATHS ACROSS THE ENGINE BOUNDARY
set engine_names {}
foreach engine $engines {
  lappend engine_names [get_full_name $engine]
}
set engine_names [lsort -dictionary $engine_names]
set boundary {}
foreach engine $engine_names {
  foreach pin [get_pins $engine/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
set crossing [find_timing_paths -path_delay $check -through $boundary -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack]
set report_options {-format full -digits 1 -fields {hierarchical_pins slew capacitance fanout}}
sta::parse_report_path_options flat_timing report_options full 1
sta::redirect_file_begin $out/${check_name}_crossing.rpt
sta::report_path_ends [lrange $crossing 0 19]
sta::redirect_file_end

# PORT BUDGETS
# The engine's own SDC gives the top 60% of the period at every port in func, but 250 ps after
# a scan output, which leaves through a lockup latch half a period late, and 40% in shift. The
# top's side is the arrival at the first engine cell for an input, and for an output the
# delay from the last engine cell to the capturing register with its setup time.
set period [get_property [get_clocks clk] period]
proc port_budget {interface direction} {
  global mode period
  if {$mode eq "shift"} {
    return [expr {round(0.4 * $period)}]
  }
  if {$interface eq "scan" && $direction eq "output"} {
    return 250
  }
  return [expr {round(0.6 * $period)}]
}
set interfaces {
  bc0     {bc0_valid bc0_data*}
  bc1     {bc1_valid bc1_data*}
  jet     {jet_valid jet_data*}
  score   {score_valid score_data*}
  cfg     {cfg_*}
  release {page_release*}
  credits {jet_credit score_credit}
  reset   {rst_n sector_id*}
  scan    {scan_*}
}
foreach pin [get_pins [lindex $engine_names 0]/*] {
  set port [get_property $pin name]
  set owners {}
  dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend owners $interface
      }
    }
  }
  if {$port ne "clk" && [llength $owners] != 1} {
    error "engine port $port belongs to [llength $owners] interfaces"
  }
}

set rows {}
set over_budget 0
foreach engine $engine_names {
  dict for {interface patterns} $interfaces {
    foreach direction {input output} {
      set pins {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $engine/$pattern] {
          if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
          }
        }
      }
      if {![llength $pins]} continue
      set ends [find_timing_paths -path_delay $check -through $pins -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend rows [list $engine $interface $direction [llength $pins] - - "no path"]
        continue
      }
      set end [lindex $ends 0]
      set slack [format %.1f [get_property $end slack]]
      set share -
      if {$check eq "max"} {
        set inside {}
        set points [get_property $end points]
        foreach point $points {
          if {[string match $engine/* [get_full_name [get_property $point pin]]]} {
            lappend inside [get_property $point arrival]
          }
        }
        if {$direction eq "input"} {
          # From the launching register's clock pin, so that the clock's own latency is left out
          set share [expr {[lindex $inside 0] - [get_property [lindex $points 0] arrival]}]
        } else {
          set arrival [get_property [lindex $points end] arrival]
          set share [expr {$arrival - [lindex $inside end] + [sta::format_time [$end margin] 3]}]
        }
        if {$share > [port_budget $interface $direction]} {
          incr over_budget
        }
        set share [format %.1f $share]
      }
      set endpoint [get_full_name [get_property $end endpoint]]
      lappend rows [list $engine $interface $direction [llength $pins] $share $slack $endpoint]
    }
  }
}

set fh [open $out/port_budgets.rpt w]
if {$check eq "max"} {
  puts $fh "Engine port budgets, $mode mode at SS: the top's side of each path against its budget"
} else {
  puts $fh "Engine port budgets, $mode mode at FF: hold slack against a minimum delay of 0 ps"
}
puts $fh "Worst path through each interface of each engine, in ps\n"
set layout "%-11s %-8s %-7s %5s %7s %8s %9s  %s"
puts $fh [format $layout instance interface dir pins budget "top side" "slack" "endpoint"]
foreach row $rows {
  lassign $row engine interface direction count share slack endpoint
  set budget_text [expr {$check eq "max" ? [port_budget $interface $direction] : 0}]
  puts $fh [format $layout $engine $interface $direction $count $budget_text $share $slack $endpoint]
}
close $fh

# SUMMARY
set wns [sta::format_time [sta::worst_slack_cmd $check] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd $check] 1]
set code [dict get {slow SS fast FF} $corner]
set summary [format "%-5s %s %-5s WNS %7s ps  TNS %8s ps" $mode $code $check_name $wns $tns]
set failures {}
if {$wns < 0} {
  lappend failures "negative $check_name slack"
}
append summary "  unclocked scan flops [llength $unclocked]"
if {[llength $unclocked]} {
  lappend failures "unclocked scan flops"
}
if {$mode eq "func"} {
  append summary "  unconstrained endpoints $unconstrained"
  if {$unconstrained > 0} {
    lappend failures "unconstrained endpoints"
  }
} else {
  append summary "  untimed scan inputs [llength $untimed_scan]"
  if {[llength $untimed_scan]} {
    lappend failures "untimed scan inputs"
  }
}
if {$check eq "max"} {
  append summary "  engine ports over budget $over_budget"
  if {$over_budget > 0} {
    lappend failures "engine ports over budget"
  }
}
append summary [expr {[llength $failures] ? "  FAIL: [join $failures {, }]" : "  PASS"}]
set fh [open $out/summary.txt w]
puts $fh $summary
close $fh
puts $summary
if {[llength $failures]} {
  exit 1
}
