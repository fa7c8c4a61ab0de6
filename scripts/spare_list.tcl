# =============================================================================
# spare_list.tcl : spare cell clusters of a final database, by region
# =============================================================================

read_db $::env(SPARE_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set level  [$block getName]
set reach  [expr {100.0 * $micron}]

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set clusters [dict create]
set logic    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    if {$kind eq "tie"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $kind $x $y [[$inst getMaster] getName]]
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] || [string match "*fill*" [$master getName]] \
      || [string match "*tap*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  }
  set parts [split $name "./"]
  if {[llength $parts] < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic [list [join [lrange $parts 0 end-1] /] $x $y]
}

if {[dict size $clusters] == 0} {
  puts stderr "spare_list: no spare cluster in $::env(SPARE_DB)"
  exit 1
}

# The region of a cluster is the unit that owns most logic cells within
# 100 um of its centre, named down to two levels below the core.
proc unit_of {module} {
  set parts [split $module /]
  if {[lindex $parts 0] eq "u_core"} {
    return [join [lrange $parts 0 2] /]
  }
  return [lindex $parts 0]
}

set rows {}
set total 0
dict for {cluster cells} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set kinds [dict create]
  foreach cell $cells {
    lassign $cell kind x y master
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr kinds $master
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  incr total [llength $cells]

  set owners [dict create]
  foreach cell $logic {
    lassign $cell module x y
    if {abs($x - $centre_x) <= $reach && abs($y - $centre_y) <= $reach} {
      dict incr owners [unit_of $module]
    }
  }
  set region "none within 100 um"
  set best 0
  dict for {owner count} $owners {
    if {$count > $best} {
      set best $count
      set region $owner
    }
  }
  lappend rows [list $cluster [expr {$centre_x / $micron}] [expr {$centre_y / $micron}] [llength $cells] $region]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set out [open $::env(SPARE_LIST) w]
set title "Spare cells of $level"
puts $out $title
puts $out [string repeat "-" [string length $title]]
puts $out ""
puts $out "Written by scripts/spare_list.tcl (make spare-list) from the level's"
puts $out "[file tail $::env(SPARE_DB)]. $level holds [dict size $clusters] clusters of spare cells, $total cells without"
puts $out "their ties,"
puts $out "listed below with the centre of each cluster in die coordinates and the unit"
puts $out "that owns most of the logic within 100 um of it."
puts $out ""
set rule "======= ========== ========== ===== ==============================="
puts $out $rule
puts $out [format "%-7s %-10s %-10s %-5s %s" Cluster "x (um)" "y (um)" Cells Region]
puts $out $rule
foreach row [lsort -index 4 [lsort -index 0 $rows]] {
  lassign $row cluster x y count region
  puts $out [format "%-7s %-10.1f %-10.1f %-5d ``%s``" $cluster $x $y $count $region]
}
puts $out $rule
close $out
puts "spare_list: [dict size $clusters] clusters, $total cells, written to $::env(SPARE_LIST)"
