set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridY]

# Natural order of bus bits: data[2] before data[10].
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# PIN ORDER
# Groups run from north to south in the order of pin_groups, and every signal port must be in exactly one.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set order {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    lappend members {*}[lsearch -all -inline -glob $ports $pattern]
  }
  foreach name [lsort -command bit_order -unique $members] {
    if {$name in $order} {
      error "port $name matches two pin groups"
    }
    lappend order $name
  }
}
foreach name $ports {
  if {$name ni $order} {
    error "port $name is in no pin group"
  }
}

# BAND
# The band is centred on the east edge, so that an engine mirrored about the vertical axis
# shows the same plan on its west edge. Pins take every second M4 track.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set first [expr {[lsearch -bisect -integer $tracks $middle] + [llength $order] * $pin_tracks / 2}]
set x [expr {double([$die xMax]) / $dbu}]
set width [expr {double([$layer getWidth]) / $dbu}]
set index $first
foreach name $order {
  set y [expr {double([lindex $tracks $index]) / $dbu}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
  incr index -$pin_tracks
}
set top [lindex $tracks $first]
set bottom [lindex $tracks [expr {$index + $pin_tracks}]]
puts [format "pin band %.3f to %.3f um on the east edge, %d pins" [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [llength $order]]

# Logic that registers the pins needs room between the banks of the two sides.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  if {[$box yMax] + $halo > $bottom && [$box yMin] - $halo < $top} {
    error "pin band overlaps bank [$inst getName]"
  }
}
