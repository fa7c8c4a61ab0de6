# =============================================================================
# pep_beam_pins.tcl : partition pins on the south edge
# =============================================================================

# The block's ports face the dispatch and pep_out, which lie south of it in
# the chip. Each interface keeps its pins together, in name order on every
# second Metal2 track.
set block [ord::get_db_block]

set interfaces {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict lappend interfaces [lindex [split $name _] 0] $name
}

# Each interface starts where the pin placer put it in release 1.1, so the
# block's pins, and the chip's wiring to them, stay the same whatever the
# block holds inside.
set starts {
  scan    58.08
  ev      85.92
  clk    113.76
  hit    141.60
  reg    344.16
  frame  477.60
  rec    532.32
  rst    578.40
  test   579.36
}
set pitch 0.96

set places {}
dict for {prefix names} $interfaces {
  if {![dict exists $starts $prefix]} {
    utl::error FLW 50 "ports $names have no place on the south edge"
  }
  set x [dict get $starts $prefix]
  foreach name [lsort $names] {
    lappend places [list [format %.2f $x] $name]
    set x [expr {$x + $pitch}]
  }
}

# A port added to an interface must not run into the next one.
set places [lsort -real -index 0 $places]
foreach previous [lrange $places 0 end-1] next [lrange $places 1 end] {
  if {[lindex $next 0] - [lindex $previous 0] < $pitch - 0.005} {
    utl::error FLW 51 "pins [lindex $previous 1] and [lindex $next 1] overlap"
  }
}

foreach place $places {
  lassign $place x name
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.36] -force_to_die_boundary
}
