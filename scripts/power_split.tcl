# =============================================================================
# power_split.tcl : register clock-pin power and clock tree fan-out
# =============================================================================

proc stop {detail} {
  puts "power split: $detail"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {RUN_DIR BLOCK_LIB SPLIT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set run_dir $::env(RUN_DIR)

set database   $run_dir/layout/final.odb
set parasitics $run_dir/parasitics/typ_1p20V_25C.spef
set activity   $run_dir/activity/activity.tcl
set loads      $run_dir/power/ports.sdc
set groups     $run_dir/power/clocks.log

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib]
if {$::env(BLOCK_LIB) ne "none"} {
  lappend libraries $::env(BLOCK_LIB)
}
foreach file [concat $libraries [list $database $parasitics $activity $loads $groups]] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# -----------------------------------------------------------------------------
# Design, loads and the workload's activity
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $loads

# The activity file keeps its values in a namespace of its own
namespace eval ::so {}
source $activity

# -----------------------------------------------------------------------------
# Register and clock tree instances, as sign-off groups them
# -----------------------------------------------------------------------------

set registers {}
set tree {}
set stream [open $groups r]
while {[gets $stream line] >= 0} {
  if {[regexp {^GROUP sequential (\S+)$} $line -> name]} {
    lappend registers $name
  } elseif {[regexp {^GROUP clock (\S+)$} $line -> name]} {
    lappend tree $name
  }
}
close $stream
if {[llength $registers] == 0 || [llength $tree] == 0} {
  stop "no register or clock group in $groups"
}

# Names are looked up as sign-off prints them, without escapes
foreach inst [sta::network_leaf_instances] {
  set leaf([string map {\\ {}} [get_full_name $inst]]) $inst
}

proc instance_of {name} {
  if {![info exists ::leaf($name)]} {
    stop "instance $name is not in the database"
  }
  return $::leaf($name)
}

set table [open $::env(SPLIT_OUT) w]

# -----------------------------------------------------------------------------
# Clock pin power of every register
# -----------------------------------------------------------------------------

# OpenSTA gives an instance's power only as a whole. Each register is timed
# once with its activity, and once more with its clock pin held still at the
# same duty, which leaves the data and output terms as they were, so the
# difference is the clock pin's internal power.
set clocked {}
foreach name $registers {
  set inst [instance_of $name]
  if {[$inst liberty_cell] eq "NULL"} {
    stop "register $name has no Liberty cell"
  }
  # Macros (SRAMs, pep_beam) are counted whole, as sign-off counts them
  if {![string match sg13g2_* [get_property $inst ref_name]]} {
    continue
  }
  set clock_pin ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    stop "register $name ([get_property $inst ref_name]) has no clock pin"
  }
  set whole [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  set duty [lindex [get_property $clock_pin activity] 1]
  lappend clocked [list $name $inst $clock_pin $whole $duty]
}

# Every change of activity makes the next query propagate it again, so all
# clock pins are set before any is read.
foreach entry $clocked {
  lassign $entry name inst clock_pin whole duty
  sta::set_power_pin_activity $clock_pin 0 $duty
}

foreach entry $clocked {
  lassign $entry name inst clock_pin whole duty
  set still [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  puts $table [join [list CLOCK_PIN $name [expr {$whole - $still}]] \t]
}

# -----------------------------------------------------------------------------
# Loads of every clock tree instance
# -----------------------------------------------------------------------------

foreach name $tree {
  set inst [instance_of $name]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads [string map {\\ {}} [get_full_name [$load instance]]]
    }
    puts $table [join [concat [list FANOUT $name] $loads] \t]
  }
}

close $table
puts "power split: [llength $clocked] registers, [llength $tree] clock tree instances"
