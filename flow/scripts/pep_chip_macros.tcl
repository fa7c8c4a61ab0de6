# =============================================================================
# pep_chip_macros.tcl : FIFO field and beam blocks
# =============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row    [expr {round(3.78 * $micron)}]
set site   [expr {round(0.48 * $micron)}]

proc by_name {a b} {
  expr {[lindex [lsort -dictionary [list [$a getName] [$b getName]]] 0] eq [$a getName] ? -1 : 1}
}

proc place_fixed {inst x y orient} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report [format "%-60s %9.2f %9.2f %s" [$inst getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient]
}

set fifos {}
set beams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pep_beam"} {
    lappend beams $inst
  } elseif {[$master isBlock]} {
    lappend fifos $inst
  }
}
set fifos [lsort -command by_name $fifos]
set beams [lsort -command by_name $beams]
if {[llength $fifos] != 8 || [llength $beams] != 2} {
  utl::error FLW 4 "expected 8 FIFO SRAMs and 2 pep_beam, found [llength $fifos] and [llength $beams]"
}

# -----------------------------------------------------------------------------
# FIFO field
# -----------------------------------------------------------------------------

# In name order the SRAMs are port A channels 0 to 3, then port B. The slots
# put each first-level merge pair next to each other (A0 with A3, A1 with A2,
# B1 with B3) and leave the centre of row 3 to the upper tree levels.
set slots {
  A0 {0 0}  A1 {1 0}  A2 {2 0}  A3 {0 1}
  B0 {1 1}  B1 {0 2}  B2 {2 2}  B3 {1 2}
}
set names {A0 A1 A2 A3 B0 B1 B2 B3}

# Rows sit above the 50 um port band, each with a 90 um logic channel above
# its north-facing pins. Columns are 100 um apart. Release 1.1's 70 and 80 um
# left 152 tracks of global-route overflow once the self-test's muxes and
# compare sat at the FIFOs' pins, nearly all in the channel above the middle
# row at the column gaps' mouths (run 25).
set port_band   [expr {50 * $micron}]
set channel     [expr {90 * $micron}]
set column_gap  [expr {100 * $micron}]
set fifo_width  [[[lindex $fifos 0] getMaster] getWidth]
set fifo_height [[[lindex $fifos 0] getMaster] getHeight]

set field_width [expr {3 * $fifo_width + 2 * $column_gap}]
set field_left  [expr {[$core xMin] + (([$core dx] - $field_width) / 2) / $site * $site}]
set row_pitch   [expr {(($fifo_height + $channel) + $row - 1) / $row * $row}]
set field_base  [expr {[$core yMin] + ($port_band + $row - 1) / $row * $row}]
set field_top   [expr {$field_base + 3 * $row_pitch}]

foreach inst $fifos name $names {
  lassign [dict get $slots $name] row_index column
  set x [expr {$field_left + $column * ($fifo_width + $column_gap)}]
  set y [expr {$field_base + $row_index * $row_pitch}]
  # MX puts the pin edge on top, facing the channel above the row.
  place_fixed $inst $x $y MX
}

# Column gaps
# Cells dropped between the pin-less macro sides only crowd the channel
# mouths, so the gaps are kept for the buffers that repair adds.
for {set row_index 0} {$row_index < 3} {incr row_index} {
  for {set column 0} {$column < 2} {incr column} {
    set x [expr {$field_left + ($column + 1) * $fifo_width + $column * $column_gap}]
    set y [expr {$field_base + $row_index * $row_pitch}]
    set gap [odb::dbBlockage_create $block $x $y [expr {$x + $column_gap}] [expr {$y + $fifo_height}]]
    $gap setSoft
  }
}

# -----------------------------------------------------------------------------
# Beam blocks
# -----------------------------------------------------------------------------

# u_beam_a north-west and u_beam_b north-east, flush with the core's west
# and east edges, in R0 with their pins facing south towards the dispatch
# and pep_out. Eight rows stay free above each block: the north pads over
# the blocks drive their nets down past them, and repair buffers those nets
# at the pads, where a block flush with the core's top left no site within
# the legalizer's reach (DPL-0036 on the shot pad's buffer, run 24).
set beam_width  [[[lindex $beams 0] getMaster] getWidth]
set beam_height [[[lindex $beams 0] getMaster] getHeight]
set strip_rows  8
set beam_y      [expr {[$core yMin] + (([$core dy] - $beam_height) / $row - $strip_rows) * $row}]

if {$beam_y < $field_top} {
  utl::error FLW 5 [format "core too short: beams start at %.1f um, FIFO field ends at %.1f um" \
    [expr {$beam_y / double($micron)}] [expr {$field_top / double($micron)}]]
}

place_fixed [lindex $beams 0] [$core xMin] $beam_y R0
place_fixed [lindex $beams 1] [expr {[$core xMax] - $beam_width}] $beam_y R0
