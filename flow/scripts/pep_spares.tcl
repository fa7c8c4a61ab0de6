# =============================================================================
# pep_spares.tcl : spare cell clusters beside the placed logic
# =============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# One cluster serves one register bit with its load select and a gate of its
# next state, a compare or enable term, and a polarity change. The flop is
# the design's own scan flop, so a new bit keeps its reset and can join a
# chain. Drive 1 matches the logic around it. The buffer has drive 2 for a
# patched net that runs to the edge of the cluster's reach.
set kit {
  flop  sg13g2_sdfrbpq_1
  mux2  sg13g2_mux2_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  xnor2 sg13g2_xnor2_1
  inv   sg13g2_inv_1
  inv   sg13g2_inv_1
  buf   sg13g2_buf_2
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Names and ties of the cells, in order along the cluster's row. Each tie
# cell takes the inputs of whole cells, up to the kit's fanout limit.
set cells      {}
set counts     {}
set ties       0
set loads      $tie_fanout
set kit_width  0
set centre_sum 0.0
foreach {kind name} $kit {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "spare cell master $name is not in the libraries"
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  if {$loads + [llength $inputs] > $tie_fanout} {
    incr ties
    set loads 0
  }
  incr loads [llength $inputs]
  dict incr counts $kind
  lappend cells [list ${kind}_[expr {[dict get $counts $kind] - 1}] $master $inputs [expr {$ties - 1}]]
  set centre_sum [expr {$centre_sum + $kit_width + [$master getWidth] / 2.0}]
  incr kit_width [$master getWidth]
}
set kit_size   [llength $cells]
set kit_centre [expr {int($centre_sum / $kit_size)}]
set row_width  [expr {$kit_width + $ties * [$tie_master getWidth]}]

# -----------------------------------------------------------------------------
# Placed logic
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 61 "spare cells are already placed ([$inst getName])"
  }
}

# Clusters are planned 10 um inside the reach, which legalization may take
# back.
set reach      [expr {($::env(PEP_SPARE_REACH) - 10.0) * $micron}]
set units      $::env(PEP_SPARE_UNITS)
set logic_x    {}
set logic_y    {}
set unit_of    {}
set region_of  {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    continue
  }
  if {![$master isCoreAutoPlaceable] || ![$inst isPlaced]} {
    continue
  }
  lappend logic_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend logic_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The unit is the shortest instance path that a pattern matches.
  set unit ""
  set path ""
  foreach part [lrange [split [$inst getName] /] 0 end-1] {
    set path [expr {$path eq "" ? $part : "$path/$part"}]
    foreach pattern $units {
      if {[string match $pattern $path]} {
        set unit $path
        break
      }
    }
    if {$unit ne ""} {
      break
    }
  }
  lappend unit_of $unit

  # The region names a cluster in the report: the unit, or else the module.
  set module [join [lrange [split [$inst getName] /] 0 end-1] /]
  lappend region_of [expr {$unit ne "" ? $unit : ($module ne "" ? $module : [$block getName])}]
}
set cell_count [llength $logic_x]

foreach pattern $units {
  if {[lsearch -glob $unit_of $pattern] < 0} {
    utl::error FLW 62 "spare unit pattern $pattern matches no placed cell"
  }
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The planned share of the level's cells sets the number of clusters, and
# the grid pitch spreads them over the core that the macros leave free. A
# tile is never so large that a cluster in its middle misses its corners.
set planned   [expr {max(1, round($::env(PEP_SPARE_SHARE) / 100.0 * $cell_count / $kit_size))}]
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set pitch     [expr {sqrt($free_area / $planned)}]
set columns   [expr {max(1, round([$core dx] / $pitch))}]
set rows      [expr {max(1, round([$core dy] / $pitch))}]
while {hypot(double([$core dx]) / $columns, double([$core dy]) / $rows) > 2 * $reach} {
  if {double([$core dx]) / $columns > double([$core dy]) / $rows} {
    incr columns
  } else {
    incr rows
  }
}
set tile_width  [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

set tiles {}
foreach x $logic_x y $logic_y region $region_of {
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tiles "$column $row" [list $x $y $region]
}

# A tile gets a cluster when it holds at least half the cells that one
# cluster serves. The cluster goes to the cell nearest the centroid of the
# tile's cells, so it never lands on a macro between two channels.
set served [expr {double($cell_count) / $planned}]
set clusters {}
dict for {tile points} $tiles {
  if {[llength $points] < $served / 2} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance 1e30
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lappend clusters $best
}
set grid_clusters [llength $clusters]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

# Every cell of a listed unit must lie within the reach of a cluster. The
# cell farthest from all clusters gets a new one, at the cell nearest the
# centroid of the uncovered cells within its reach, until none is left.
set distance {}
foreach x $logic_x y $logic_y unit $unit_of {
  set nearest 1e30
  if {$unit ne ""} {
    foreach cluster $clusters {
      set nearest [expr {min($nearest, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
    }
  }
  lappend distance $nearest
}

while {1} {
  set worst -1
  set worst_distance $reach
  set index 0
  foreach d $distance unit $unit_of {
    if {$unit ne "" && $d > $worst_distance} {
      set worst_distance $d
      set worst $index
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  set worst_x [lindex $logic_x $worst]
  set worst_y [lindex $logic_y $worst]

  set near {}
  set sum_x 0.0
  set sum_y 0.0
  foreach x $logic_x y $logic_y d $distance unit $unit_of region $region_of {
    if {$unit ne "" && $d > $reach && hypot($x - $worst_x, $y - $worst_y) <= $reach} {
      lappend near [list $x $y $region]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set centre_x [expr {$sum_x / [llength $near]}]
  set centre_y [expr {$sum_y / [llength $near]}]
  set best [list $worst_x $worst_y [lindex $region_of $worst]]
  set best_distance 1e30
  foreach point $near {
    set d [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
    if {$d < $best_distance && hypot([lindex $point 0] - $worst_x, [lindex $point 1] - $worst_y) <= $reach} {
      set best_distance $d
      set best $point
    }
  }
  lappend clusters $best

  set updated {}
  foreach x $logic_x y $logic_y d $distance unit $unit_of {
    if {$unit ne ""} {
      set d [expr {min($d, hypot($x - [lindex $best 0], $y - [lindex $best 1]))}]
    }
    lappend updated $d
  }
  set distance $updated
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Clusters are numbered from south-west to north-east. Each lies on the row
# segment nearest its point, with the mean of its cells' centres as close to
# the point as the segment allows and its tie cells at the east end. Every
# input is tied low and every output stays open. The flop's clock pin is tied
# with the rest, which keeps it off the clock tree. Only the gates and ties
# are dont_touch, because a dont_touch flop stops the clock tree builder
# (ODB-0370).
#
# The cells are fixed on their sites, so that legalization moves the logic
# around them. Left free, one cluster in a crowded spot of the chip was
# spread over 80 um.
set clusters [lsort -real -index 0 $clusters]
set clusters [lsort -integer -index 3 [lmap cluster $clusters {
  list {*}$cluster [expr {int(([lindex $cluster 1] - [$core yMin]) / $tile_height)}]
}]]

set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $row_width} {
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
}

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "kit [lmap cell $cells {[lindex $cell 1] getName}]"

set placed {}
set index  0
foreach cluster $clusters {
  lassign $cluster centre_x centre_y region
  set label [format %02d $index]

  set best_offset 1e30
  foreach segment $segments {
    lassign $segment left bottom right orient
    set start  [expr {max($left, min($right - $row_width, int($centre_x) - $kit_centre))}]
    set start  [expr {$left + ($start - $left) / $site_width * $site_width}]
    set offset [expr {hypot($start + $kit_centre - $centre_x, $bottom + $row_height / 2 - $centre_y)}]
    if {$offset < $best_offset} {
      set best_offset $offset
      lassign [list $start $bottom $orient] x y row_orient
    }
  }
  set placed_x [expr {$x + $kit_centre}]
  set placed_y [expr {$y + $row_height / 2}]
  lappend placed [list $placed_x $placed_y]
  puts $report [format "cluster %s %9.2f %9.2f  %s" $label [expr {$placed_x / $micron}] \
    [expr {$placed_y / $micron}] $region]

  set tie_nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    set tie_cell [odb::dbInst_create $block $tie_master spare_${label}_tie_$tie]
    set tie_net  [odb::dbNet_create $block spare_${label}_low_$tie]
    [$tie_cell findITerm L_LO] connect $tie_net
    $tie_cell setOrient $row_orient
    $tie_cell setLocation [expr {$x + $kit_width + $tie * [$tie_master getWidth]}] $y
    $tie_cell setPlacementStatus FIRM
    lappend tie_nets $tie_net
  }

  foreach cell $cells {
    lassign $cell name master inputs tie
    set spare [odb::dbInst_create $block $master spare_${label}_$name]
    foreach pin $inputs {
      [$spare findITerm $pin] connect [lindex $tie_nets $tie]
    }
    $spare setOrient $row_orient
    $spare setLocation $x $y
    $spare setPlacementStatus FIRM
    incr x [$master getWidth]
  }
  incr index
}

# Supplies are joined before dont_touch is set, because global_connect skips
# a dont_touch cell (ODB-0383) and would leave its supply pins open.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set spare_count [expr {[llength $clusters] * $kit_size}]
set summary [format "%s: %d clusters (%d from the grid of %d x %d tiles, %.0f x %.0f um), %d spare cells for %d placed cells (%.2f%%)" \
  [$block getName] [llength $clusters] $grid_clusters $columns $rows \
  [expr {$tile_width / $micron}] [expr {$tile_height / $micron}] \
  $spare_count $cell_count [expr {100.0 * $spare_count / $cell_count}]]
utl::report "spares $summary"
puts $report "summary $summary"

# Largest distance from a unit's cells to the nearest cluster, as placed
set worst_of {}
foreach x $logic_x y $logic_y unit $unit_of {
  if {$unit eq ""} {
    continue
  }
  set d 1e30
  foreach point $placed {
    set d [expr {min($d, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  if {![dict exists $worst_of $unit] || $d > [dict get $worst_of $unit]} {
    dict set worst_of $unit $d
  }
}
set failed 0
foreach unit [lsort -dictionary [dict keys $worst_of]] {
  set d [expr {[dict get $worst_of $unit] / $micron}]
  set line [format "unit %-36s %6.1f um" $unit $d]
  utl::report "spares $line"
  puts $report $line
  if {$d > $::env(PEP_SPARE_REACH)} {
    incr failed
  }
}
close $report

if {$failed > 0} {
  utl::error FLW 63 "$failed units lie farther than $::env(PEP_SPARE_REACH) um from every spare cluster"
}
