# =============================================================================
# views_flat.tcl : flat chip netlist linked in OpenSTA
# =============================================================================

proc stop {detail} {
  puts "views: ERROR: $detail"
  exit 1
}

foreach name {VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set netlist $::env(VIEWS_DIR)/netlist/pep_chip_flat.v

set corner slow
source [file join [file dirname [info script]] corners.tcl]
set kit [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
  $platform_dir/lib/sg13g2_io_$pad_corner.lib \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
  $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_corner.lib]
foreach path [concat $kit $netlist] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

# No pep_beam model is loaded, so both copies must link to the module.
foreach path $kit {
  read_liberty $path
}
read_verilog $netlist
link_design pep_chip

set beams [get_cells -filter "ref_name == pep_beam"]
if {[llength $beams] != 2} {
  stop "[llength $beams] pep_beam instances linked, 2 expected"
}
foreach beam $beams {
  if {![get_property $beam is_hierarchical]} {
    stop "[get_full_name $beam] is not linked to the pep_beam module"
  }
}

set leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0"]]
set banks  [llength [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x16_c2_bm_bist"]]
set fifos  [llength [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]]
puts "views: flat pep_chip linked, $leaves leaf instances, $fifos FIFO and $banks bank SRAMs"
if {$fifos != 8 || $banks != 4} {
  stop "flat netlist holds $fifos FIFO and $banks bank SRAMs, 8 and 4 expected"
}
