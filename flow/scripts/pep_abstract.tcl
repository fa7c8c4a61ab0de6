# =============================================================================
# pep_abstract.tcl : pep_beam LEF and one corner's Liberty
# =============================================================================

# One corner a session, so that the view carries only that corner's delays.
set view_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] pep_clock_lib.tcl]

# The top is built against the routed block; before routing exists, the
# placed block stands in with estimated wires.
set view_stage [expr { [info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$view_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The views come from the SDC without its input drivers, because the timing
# model would otherwise fold the clock port's driver into every arc.
set source [open $::env(RESULTS_DIR)/$view_stage.sdc]
set copy   [open $::env(OBJECTS_DIR)/abstract_$view_corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc

if { $view_stage eq "6_final" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Mean clock arrival at the block's registers, which the top's tree allows for
set arrivals [pep_pin_arrivals [all_registers -edge_triggered -clock_pins -clock [all_clocks]]]
if { [llength $arrivals] == 0 } {
  error "no register clock arrivals in the block"
}
set latency [open $::env(RESULTS_DIR)/pep_beam_latency_$view_corner.txt w]
puts $latency [format "%.3f" [pep_mean $arrivals]]
close $latency

write_timing_model -scene $view_corner -library_name pep_beam_$view_corner $::env(RESULTS_DIR)/pep_beam_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pep_beam.lef
