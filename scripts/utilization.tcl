# =============================================================================
# utilization.tcl : starting utilization of pep_chip and pep_beam
# =============================================================================

# Targets in percent, with their tolerance in points. The chip counts the
# standard cells of both levels and all twelve SRAMs over its own core.
set chip_target    52
set beam_target    56.0
set tolerance       2.0
set srams_expected 12
set beams_expected  2

set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# Standard cells, SRAMs, hardened blocks and core of one database
proc level_areas {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block  [[$db getChip] getBlock]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core   [$block getCoreArea]

  set areas [dict create name [$block getName] cells 0 cell_area 0.0 srams 0 sram_area 0.0 blocks 0 \
               core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
    set type   [$master getType]
    if {[$master getName] eq "pep_beam"} {
      dict incr areas blocks
    } elseif {$type eq "BLOCK"} {
      dict incr areas srams
      dict set areas sram_area [expr {[dict get $areas sram_area] + $area}]
    } elseif {[string match CORE* $type]} {
      dict incr areas cells
      dict set areas cell_area [expr {[dict get $areas cell_area] + $area}]
    }
  }
  return $areas
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {CHIP_DB BEAM_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 inputs "$name is not set or not readable"
    exit 1
  }
}

# The cells are counted in the synthesized netlist, as the floorplan counts
# them, since scan flops replace the plain ones within the floorplan step.
# The core comes from the floorplan.
foreach name {CHIP_CELL_DB BEAM_CELL_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 inputs "$name is not set or not readable"
    exit 1
  }
}

proc with_core {cells floorplan} {
  dict set cells core_area [dict get $floorplan core_area]
  return $cells
}

set chip [with_core [level_areas $::env(CHIP_CELL_DB)] [level_areas $::env(CHIP_DB)]]
set beam [with_core [level_areas $::env(BEAM_CELL_DB)] [level_areas $::env(BEAM_DB)]]

if {[dict get $chip name] ne "pep_chip" || [dict get $beam name] ne "pep_beam"} {
  verdict 0 inputs "databases hold [dict get $chip name] and [dict get $beam name]"
  exit 1
}
if {[dict get $chip core_area] <= 0 || [dict get $beam core_area] <= 0} {
  verdict 0 inputs "a database has no core area"
  exit 1
}

# -----------------------------------------------------------------------------
# Totals over both levels
# -----------------------------------------------------------------------------

set beams [dict get $chip blocks]
set cells [expr {[dict get $chip cells] + $beams * [dict get $beam cells]}]
set srams [expr {[dict get $chip srams] + $beams * [dict get $beam srams]}]
set cell_area [expr {[dict get $chip cell_area] + $beams * [dict get $beam cell_area]}]
set sram_area [expr {[dict get $chip sram_area] + $beams * [dict get $beam sram_area]}]

set chip_use [expr {100.0 * ($cell_area + $sram_area) / [dict get $chip core_area]}]
set beam_use [expr {100.0 * ([dict get $beam cell_area] + [dict get $beam sram_area]) / [dict get $beam core_area]}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "chip database  $::env(CHIP_DB)"
puts "beam database  $::env(BEAM_DB)"
puts ""
puts [format "%-24s %8s %14s %6s %14s %14s %8s" \
  count cells "cell um2" SRAMs "SRAM um2" "core um2" use]
puts [format "%-24s %8d %14.1f %6d %14.1f %14.1f %7.2f%%" "pep_beam, one copy" \
  [dict get $beam cells] [dict get $beam cell_area] [dict get $beam srams] [dict get $beam sram_area] \
  [dict get $beam core_area] $beam_use]
puts [format "%-24s %8d %14.1f %6d %14.1f %14s %8s" "pep_chip, own" \
  [dict get $chip cells] [dict get $chip cell_area] [dict get $chip srams] [dict get $chip sram_area] "" ""]
puts [format "%-24s %8d %14.1f %6d %14.1f %14.1f %7.2f%%" "pep_chip with $beams beams" \
  $cells $cell_area $srams $sram_area [dict get $chip core_area] $chip_use]
puts ""

verdict [expr {$beams == $beams_expected}] "pep_beam copies" "$beams placed in pep_chip, $beams_expected expected"
verdict [expr {$srams == $srams_expected}] "SRAMs" "$srams counted, $srams_expected expected"
verdict [expr {abs($chip_use - $chip_target) <= $tolerance}] "pep_chip utilization" \
  [format "%.2f%% against %.2f%% +- %.0f points" $chip_use $chip_target $tolerance]
verdict [expr {abs($beam_use - $beam_target) <= $tolerance}] "pep_beam utilization" \
  [format "%.2f%% against %.2f%% +- %.0f points" $beam_use $beam_target $tolerance]

if {$failures > 0} {
  puts "utilization: $failures failed"
  exit 1
}
puts "utilization: all passed"
