# =============================================================================
# views_lef.tcl : LEF abstracts read back into OpenROAD
# =============================================================================

proc stop {detail} {
  puts "views: ERROR: $detail"
  exit 1
}

foreach name {VIEWS_DIR CHIP_DB BEAM_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set views $::env(VIEWS_DIR)

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set kit [list \
  $platform_lef/sg13g2_tech.lef \
  $platform_lef/sg13g2_stdcell.lef \
  $platform_lef/sg13g2_io.lef \
  $platform_lef/bondpad_70x70.lef \
  $sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set abstracts [list $views/lef/pep_beam.lef $views/lef/pep_chip.lef]
foreach path [concat $kit $abstracts $views/netlist/pep_chip.v $::env(CHIP_DB) $::env(BEAM_DB)] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

foreach path [concat $kit $abstracts] {
  read_lef $path
}

# -----------------------------------------------------------------------------
# Abstracts against their databases
# -----------------------------------------------------------------------------

# Each macro must have its level's die size and exactly its top pins.
foreach level {pep_beam pep_chip} path [list $::env(BEAM_DB) $::env(CHIP_DB)] {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    stop "no macro $level in [file tail $views/lef/$level.lef]"
  }

  set source [odb::dbDatabase_create]
  odb::read_db $source $path
  set block [[$source getChip] getBlock]
  set die   [$block getDieArea]
  set scale [expr {double([$block getDbUnitsPerMicron]) / [[ord::get_db] getDbuPerMicron]}]
  set width  [expr {round([$die dx] / $scale)}]
  set height [expr {round([$die dy] / $scale)}]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    stop "$level macro is [$master getWidth] x [$master getHeight], its die $width x $height (database units)"
  }

  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  if {[lsort $pins] ne [lsort $ports]} {
    set missing {}
    foreach name $ports {
      if {$name ni $pins} {
        lappend missing $name
      }
    }
    stop "$level macro pins differ from its ports, missing: [lrange $missing 0 9]"
  }
  odb::dbDatabase_destroy $source

  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  puts [format "views: %s abstract read, %.2f x %.2f um, %d pins" $level \
    [expr {$width / $micron}] [expr {$height / $micron}] [llength $pins]]
}

# -----------------------------------------------------------------------------
# Chip netlist on the block's abstract
# -----------------------------------------------------------------------------

# The slow Liberty views come too, so that every master links to its timing.
set corner slow
source [file join [file dirname [info script]] corners.tcl]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $views/lib/pep_beam_$corner.lib

read_verilog $views/netlist/pep_chip.v
link_design pep_chip

set beams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pep_beam"} {
    incr beams
  }
}
if {$beams != 2} {
  stop "$beams pep_beam instances linked, 2 expected"
}
puts "views: pep_chip netlist linked on the pep_beam abstract, [llength [[ord::get_db_block] getInsts]] instances"
