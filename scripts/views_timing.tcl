# =============================================================================
# views_timing.tcl : chip Liberty model at one corner
# =============================================================================

proc stop {detail} {
  puts "views: ERROR: $detail"
  exit 1
}

foreach name {CORNER DB SDC SPEF BEAM_LIB LIB_OUT WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)

source [file join [file dirname [info script]] corners.tcl]
set libraries [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
  $platform_dir/lib/sg13g2_io_$pad_corner.lib \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
  $::env(BEAM_LIB)]
foreach path [concat $libraries $::env(DB) $::env(SDC) $::env(SPEF)] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

# -----------------------------------------------------------------------------
# Design at this corner alone
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output.
foreach path $libraries {
  read_liberty $path
}
read_db $::env(DB)

# Sign-off's constraints without their input drivers, which the model would
# otherwise fold into every arc from the clock pad. The forwarded clock is
# left out as well and out_clk becomes a plain output timed from clk, because
# a Liberty cell cannot carry a clock generated on its own output pin and the
# model would relate out_clk to itself.
set source [open $::env(SDC)]
set copy   [open $::env(WORK_DIR)/pep_chip_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  set command [string trim $line]
  if {[string match "set_driving_cell*" $command]} {
    continue
  }
  if {[string match "*out_clk*" $command] || [string match "*out_div*" $command]} {
    continue
  }
  puts $copy $line
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $::env(WORK_DIR)/pep_chip_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

write_timing_model -library_name pep_chip_$corner $::env(LIB_OUT)
if {![file exists $::env(LIB_OUT)] || [file size $::env(LIB_OUT)] == 0} {
  stop "no model written to $::env(LIB_OUT)"
}
puts "views: pep_chip_$corner written, [file size $::env(LIB_OUT)] bytes"
