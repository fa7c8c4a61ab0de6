# =============================================================================
# views_liberty.tcl : Liberty views read back at one corner
# =============================================================================

proc stop {detail} {
  puts "views: ERROR: $detail"
  exit 1
}

foreach name {CORNER VIEWS_DIR SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)

source [file join [file dirname [info script]] corners.tcl]
set kit [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
  $platform_dir/lib/sg13g2_io_$pad_corner.lib \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]
set models [list $views/lib/pep_beam_$corner.lib $views/lib/pep_chip_$corner.lib]
foreach path [concat $kit $models $views/netlist/pep_chip.v $::env(SDC) $::env(SPEF)] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

foreach path [concat $kit $models] {
  read_liberty $path
}

foreach level {pep_beam pep_chip} {
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] != 1} {
    stop "no cell $level in library ${level}_$corner"
  }
  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  if {$arcs == 0} {
    stop "$level model at $corner has no timing arcs"
  }
  set model_pins($level) {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set model_pins($level) [get_name $pin] [get_property $pin direction]
  }
  puts "views: ${level}_$corner read, [dict size $model_pins($level)] pins, $arcs arc sets"
}

# -----------------------------------------------------------------------------
# Chip netlist on the block's model
# -----------------------------------------------------------------------------

# The chip model is loaded as well, but no netlist instantiates it.
read_verilog $views/netlist/pep_chip.v
link_design pep_chip

set beams [get_cells -filter "ref_name == pep_beam"]
if {[llength $beams] != 2} {
  stop "[llength $beams] pep_beam instances linked, 2 expected"
}
foreach beam $beams {
  if {[get_name [get_lib_cells -of_objects $beam]] ne "pep_beam"} {
    stop "[get_full_name $beam] is not linked to the pep_beam model"
  }
}

# Every chip port must be a model pin of the same direction. Model pins that
# the netlist lacks are the supplies, listed only.
set ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  lappend ports $name
  if {![dict exists $model_pins(pep_chip) $name]} {
    stop "port $name of the chip netlist is not in the pep_chip model"
  }
  if {[dict get $model_pins(pep_chip) $name] ne [get_property $port direction]} {
    stop "port $name is [get_property $port direction] in the netlist and [dict get $model_pins(pep_chip) $name] in the model"
  }
}
set extra {}
foreach name [dict keys $model_pins(pep_chip)] {
  if {$name ni $ports && [lsearch -glob $ports "$name\\\[*"] < 0} {
    lappend extra $name
  }
}
puts "views: pep_chip netlist linked at $corner, [llength $ports] ports in the model, model pins without a port: [lsort $extra]"

# -----------------------------------------------------------------------------
# Timing through the block's model
# -----------------------------------------------------------------------------

# The slack is printed to show that the views time together. Sign-off judges it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: pep_chip on pep_beam_%s, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
