# =============================================================================
# flat_design.tcl : the flat chip as the timing scripts read it
# =============================================================================
#
# Sourced by flat_timing.tcl, io_timing.tcl and clock_report.tcl, so that all
# three time the same design: the kit's Liberty views of one corner, both
# levels' final netlists with pep_beam linked in as gates, and each level's
# extracted parasitics. The caller defines 'stop {detail}', which ends the run
# as failed.

set ::flat_design_dir [file dirname [file normalize [info script]]]

# The kit's Liberty files of one corner; the chip adds its pads and FIFO SRAMs
# to what pep_beam reads. Stops on a missing file.
proc flat_libraries {corner level} {
  source [file join $::flat_design_dir corners.tcl]
  set libraries [list \
    $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
    $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_corner.lib]
  if {$level eq "pep_chip"} {
    lappend libraries \
      $platform_dir/lib/sg13g2_io_$pad_corner.lib \
      $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  }
  foreach path $libraries {
    if {![file readable $path]} {
      stop "missing $path"
    }
  }
  return $libraries
}

# Reads the libraries and links pep_chip with both pep_beam copies as their
# own final netlist (BEAM_NETLIST), so that each copy is timed through its
# gates and not through the block's view. Returns the two copies.
proc flat_link {libraries} {
  foreach path $libraries {
    read_liberty $path
  }
  read_verilog $::env(BEAM_NETLIST)
  read_verilog $::env(CHIP_NETLIST)
  link_design pep_chip
  set beams [get_cells -hierarchical -filter "ref_name == pep_beam"]
  if {[llength $beams] != 2} {
    stop "[llength $beams] pep_beam copies linked, 2 expected"
  }
  return $beams
}

# The chip's extraction, and the block's under each copy's path. A SPEF node
# that the reader cannot join to its net (warning 1655) drops that net's
# parasitics, so it stops the run.
proc flat_parasitics {beams} {
  sta::redirect_string_begin
  read_spef $::env(CHIP_SPEF)
  foreach beam $beams {
    read_spef -path [get_full_name $beam] $::env(BEAM_SPEF)
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unjoined [regexp -all -inline {(?n)^Warning 1655: .*$} $messages]
  if {[llength $unjoined] > 0} {
    stop "[llength $unjoined] SPEF nodes not joined to their nets, first: [lindex $unjoined 0]"
  }
}
