# =============================================================================
# spares_removed.tcl : bad floorplan input, western spare clusters removed
# =============================================================================

read_db $::env(GOOD_DB)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Clusters with a cell in the west half of the core
set western {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] < $middle} {
    dict set western [lindex [split [$inst getName] _] 1] 1
  }
}

# The floorplan check must reject the lost clusters, the units left without
# spares within reach, and a gate that repair may now remove.
set removals {}
set cleared ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[dict exists $western [lindex [split $name _] 1]]} {
    lappend removals $inst
  } elseif {$cleared eq "" && [string match spare_*_nand2_* $name]} {
    $inst setDoNotTouch 0
    set cleared $name
  }
}
foreach inst $removals {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "removed [llength $removals] spare cells of [dict size $western] clusters, cleared dont_touch on $cleared"

write_db $::env(BAD_DB)
