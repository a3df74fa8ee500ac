set core [$block getCoreArea]
set x_grid [$site getWidth]
set y_grid 48                            ;# M4 pitch: macro pins land on tracks
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($bank_channel / $site_width) * $x_grid}]

proc snap {value grid direction} {
  return [expr {int(($direction eq "up" ? ceil(double($value) / $grid) : floor(double($value) / $grid)) * $grid)}]
}

# Input ports found within a few cells upstream of a pin, through data pins only.
proc fanin_ports {iterm depth} {
  set ports {}
  set frontier [list $iterm]
  set seen {}
  for {set step 0} {$step < $depth && [llength $frontier]} {incr step} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] ni {CLK SE SI}} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $ports]
}

proc fix_macro {inst x y orient} {
  global halo
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set banks {}
set weights {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master {lappend banks [list [$inst getName] $inst]} \
    $weight_master {lappend weights [list [$inst getName] $inst]}
}
set banks [lmap pair [lsort -index 0 $banks] {lindex $pair 1}]
set weights [lmap pair [lsort -index 0 $weights] {lindex $pair 1}]
if {[llength $banks] != 4 || [llength $weights] != 2} {
  error "expected 4 $bank_master and 2 $weight_master, found [llength $banks] and [llength $weights]"
}

# BANKS
# Each bank goes to the side where the pins of the stream that writes it are: the pin plan
# puts its first group at the north end. A pair lies along its edge with both banks unmirrored,
# so their pins face west into the logic, the outer one flush with the pin edge.
set north_stream [string trimright [lindex $pin_groups 0 0] *]
set north {}
set south {}
foreach bank $banks {
  set ports [fanin_ports [$bank findITerm wdata_in[0]] 6]
  if {[lsearch -glob $ports ${north_stream}*] >= 0} {
    lappend north $bank
  } else {
    lappend south $bank
  }
  puts "[$bank getName]: written from [join $ports {, }]"
}
if {[llength $north] != 2} {
  error "two banks must be written from $north_stream, found [llength $north]"
}

foreach pair [list $north $south] side {north south} {
  set x [$core xMax]
  foreach bank $pair {
    set width [[$bank getMaster] getWidth]
    set height [[$bank getMaster] getHeight]
    set x [snap [expr {$x - $width}] $x_grid down]
    if {$side eq "north"} {
      set y [snap [expr {[$core yMax] - $height}] $y_grid down]
    } else {
      set y [snap [$core yMin] $y_grid up]
    }
    fix_macro $bank $x $y [dict get $macro_orient $bank_master]
    set x [expr {$x - $channel}]
  }
}

# WEIGHT MACROS
# Both stand on the west edge, one above the other around the middle, mirrored so that
# their pins face the MAC lanes.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set height [[[lindex $weights 0] getMaster] getHeight]
set orient [dict get $macro_orient $weight_master]
fix_macro [lindex $weights 0] [$core xMin] [snap $middle $y_grid up] $orient
fix_macro [lindex $weights 1] [$core xMin] [snap [expr {$middle - $height}] $y_grid down] $orient
