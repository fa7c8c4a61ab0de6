# =============================================================================
# pep_chip_floorplan.tcl : die from the south pads, core from utilization
# =============================================================================

# -----------------------------------------------------------------------------
# Width from the south pad row
# -----------------------------------------------------------------------------

# The ring is 320 um deep (66 um seal-ring offset, 70 um bond pad, 4 um of
# exit metal, 180 um pad). The south row holds 32 pads of 80 um at an
# 81.25 um pitch, which leaves a filler between every pair of pads.
set ring_depth  320.0
set ring_margin  40.0
set south_pads   32
set pad_pitch    81.25

set die_width  [expr {2 * $ring_depth + $south_pads * $pad_pitch}]
set core_left  [expr {$ring_depth + $ring_margin}]
set core_width [expr {$die_width - 2 * $core_left}]

# -----------------------------------------------------------------------------
# Height from utilization
# -----------------------------------------------------------------------------

# Every standard cell and SRAM of both levels counts. pep_beam counts by its
# own synthesized area, banks included, not by its abstract's outline.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set stat [open $::env(BEAM_SYNTH_STAT)]
regexp {Chip area for top module '\\pep_beam': ([0-9.]+)} [read $stat] -> beam_area
close $stat

set cell_area  0.0
set sram_area  0.0
set beam_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master getName] eq "pep_beam"} {
    incr beam_count
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCoreAutoPlaceable]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core's south edge moves up to the row grid, which makes the ring
# margin 42.88 um there, so every row counted here is a row of the chip.
set row_height  3.78
set core_bottom [expr {ceil($core_left / $row_height) * $row_height}]
set total_area  [expr {$cell_area + $sram_area + $beam_count * $beam_area}]
set core_area   [expr {$total_area / ($::env(CHIP_UTILIZATION) / 100.0)}]
set core_rows   [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_bottom + $core_height + $ring_depth + $ring_margin}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_left $core_bottom \
  [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

utl::report [format "pep_chip: cells %.0f, FIFOs %.0f, %d x pep_beam %.0f, total %.0f um2" \
  $cell_area $sram_area $beam_count $beam_area $total_area]
utl::report [format "pep_chip: %d rows, core %.2f x %.2f um at %s%%, die %.2f x %.2f um" \
  $core_rows $core_width $core_height $::env(CHIP_UTILIZATION) $die_width $die_height]
