# =============================================================================
# views_layout.tcl : final netlist and LEF abstract of one level
# =============================================================================

proc stop {detail} {
  puts "views: ERROR: $detail"
  exit 1
}

foreach name {DB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(DB)]} {
  stop "missing $::env(DB)"
}

read_db $::env(DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Fill, taps, I/O fillers and supply pads have no signal pin and stay out.
# Antenna diodes stay in, because sign-off's extraction names their pins and
# a SPEF net that names a missing instance is dropped whole when it is read.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

set kept 0
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  } else {
    incr kept
  }
}
puts "views: [$block getName] netlist, $kept instances, $left_out without a signal pin left out"

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  puts "views: [$block getName] abstract, [llength [$block getBTerms]] pins"
}
