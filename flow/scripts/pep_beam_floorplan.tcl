# =============================================================================
# pep_beam_floorplan.tcl : beam die and core from utilization
# =============================================================================

# The block keeps a fixed width that fits the chip's north-west and north-east
# corners, and its height follows from the utilization of its synthesized
# cells and both banks.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCoreAutoPlaceable]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------

# The core's edges lie on the site and row grid, at least 5.04 um inside the
# die, so every row counted here is a row of the block. The west edge and the
# width are those of release 1.1, which keeps the supply pins in place. Only
# the south edge moves up to the row grid, and the die ends 5.04 um above the
# core.
set site_width 0.48
set row_height 3.78
set margin     5.04

set core_left   [expr {ceil($margin / $site_width) * $site_width}]
set core_right  [expr {floor(($::env(BEAM_WIDTH) - $margin) / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set core_width  [expr {$core_right - $core_left}]

set core_area   [expr {($cell_area + $macro_area) / ($::env(BEAM_UTILIZATION) / 100.0)}]
set core_rows   [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_top    [expr {$core_bottom + $core_height}]
set die_height  [expr {$core_top + $margin}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $::env(BEAM_WIDTH) $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]

utl::report [format "pep_beam: cells %.0f um2, banks %.0f um2, %d rows, core %.2f x %.2f um at %s%%, die %s x %.2f um" \
  $cell_area $macro_area $core_rows $core_width $core_height $::env(BEAM_UTILIZATION) \
  $::env(BEAM_WIDTH) $die_height]
