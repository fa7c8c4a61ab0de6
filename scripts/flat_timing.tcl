# =============================================================================
# flat_timing.tcl : flat chip timing with pads, one mode and corner
# =============================================================================

set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc stop {detail} {
  verdict 0 inputs $detail
  puts "flat timing: cannot run"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {CORNER MODE SDC CHIP_NETLIST BEAM_NETLIST CHIP_SPEF BEAM_SPEF CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)

foreach name {SDC CHIP_NETLIST BEAM_NETLIST CHIP_SPEF BEAM_SPEF} {
  if {![file readable $::env($name)]} {
    stop "no $name: $::env($name) does not exist yet"
  }
}

# Liberty names of the corner, and the flat design shared with the other
# timing scripts
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] flat_design.tcl]
set libraries [flat_libraries $corner pep_chip]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance pF
set beams [flat_link $libraries]

# -----------------------------------------------------------------------------
# Constraints, board load and parasitics
# -----------------------------------------------------------------------------

# A placed chip has no clock tree yet, so its clocks stay ideal and the SDC
# takes its pre-tree branch.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
set sta_recovery_removal_checks_enabled 1
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# 10 pF on the outside pin of every output pad, before the parasitics are read
set outputs [all_outputs]
set_load 10.0 $outputs

flat_parasitics $beams

# Drivers without parasitics: board nets between the ports and the pads and
# outputs that drive nothing are expected, any other one is a gap in a SPEF.
# An output without a net (a clock tree's dummy load) is counted before its
# net is asked for.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set board 0
set floating 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    incr board
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "unparsed line of the annotation report: $line"
  }
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr board
  } elseif {[$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]] == 0} {
    incr floating
  } else {
    lappend missing [get_full_name $pin]
  }
}

set label [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
puts "mode          $mode, [file tail $::env(SDC)]"
puts "corner        $corner ($cell_corner, pads $pad_corner)"
puts "clocks        $::env(CLOCKS)"
puts "pep_chip      $::env(CHIP_NETLIST)"
puts "              $::env(CHIP_SPEF)"
puts "pep_beam      $::env(BEAM_NETLIST), [llength $beams] copies"
puts "              $::env(BEAM_SPEF)"
puts "parasitics    $label"
puts "output load   10 pF on [llength $outputs] output pins"
puts "unannotated   $board board nets at pads, $floating drivers without a load, [llength $missing] others"
puts ""

verdict [expr {[llength $missing] == 0}] "parasitics cover the chip" \
  "[llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
puts ""

# The blocks' frame_close outputs load nothing in the chip. Their nets must
# still carry the block's parasitics.
foreach beam $beams {
  set net [get_nets -quiet "[get_full_name $beam]/frame_close"]
  if {[llength $net] != 1} {
    stop "no net [get_full_name $beam]/frame_close"
  }
  report_net -digits 4 [get_full_name $net]
}

# -----------------------------------------------------------------------------
# Whole chip
# -----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts [format "%-20s %10s %10s" "" "WNS ns" "TNS ns"]
puts [format "%-20s %10.3f %10.3f" setup $setup_wns $setup_tns]
puts [format "%-20s %10.3f %10.3f" hold $hold_wns $hold_tns]
puts ""

verdict [expr {$setup_wns >= 0}] "$mode $corner setup" [format "WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
verdict [expr {$hold_wns >= 0}]  "$mode $corner hold"  [format "WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]

# -----------------------------------------------------------------------------
# Interface paths
# -----------------------------------------------------------------------------

# Each port's worst slack against the budget that the SDC sets on it. A port
# that no constrained path reaches fails, because its budget is not timed.
proc interface {name budget ports} {
  set constrained 0
  set worst {}
  foreach side {max min} {
    set slack  ""
    set where  ""
    set count  0
    foreach port [get_ports $ports] {
      set value [get_property $port slack_$side]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        incr count
        if {$slack eq "" || $value < $slack} {
          set slack $value
          set where [get_full_name $port]
        }
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set total [llength [get_ports $ports]]
    if {$count < $total} {
      verdict 0 "$name $check" "[expr {$total - $count}] of $total ports without a constrained path"
    } else {
      verdict [expr {$slack >= 0}] "$name $check" [format "%7.3f ns at %s of %d ports, budget %s" \
        $slack $where $total $budget]
    }
  }
}

if {$mode eq "func"} {
  interface "TDC port A inputs" "4.5 ns max, 1.0 ns min per edge"      {tdc_a_data[*] tdc_a_valid}
  interface "TDC port B inputs" "4.5 ns max, 1.0 ns min per edge"      {tdc_b_data[*] tdc_b_valid}
  interface "output port"       "6.5 ns max, -1.5 ns min per edge"     {out_data[*] out_valid}
  interface "SPI inputs"        "up to 25 ns after SCK falling"        {spi_mosi spi_cs_n}
  interface "SPI output"        "valid within 25 ns of SCK falling"    {spi_miso}
  puts ""
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if {$failures > 0} {
  puts "flat timing $mode $corner: $failures failed"
  exit 1
}
puts "flat timing $mode $corner: all passed"
