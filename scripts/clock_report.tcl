# =============================================================================
# clock_report.tcl : clock skew and insertion delay of one level
# =============================================================================

set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc stop {detail} {
  verdict 0 inputs $detail
  puts "clock report: cannot run"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {LEVEL CORNER MODE SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)

# pep_beam is read from its database. The chip is read as flat timing reads
# it, from each level's final netlist and extracted parasitics, so that each
# block copy's registers are measured through its own tree and not its view.
if {$level eq "pep_chip"} {
  set inputs {SDC CHIP_NETLIST BEAM_NETLIST CHIP_SPEF BEAM_SPEF}
} else {
  set inputs {SDC DB}
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "missing $name[expr {[info exists ::env($name)] ? ": $::env($name)" : ""}]"
  }
}

# Liberty files of the corner, and the flat design, shared with the other
# timing scripts
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] flat_design.tcl]
set libraries [flat_libraries $corner $level]

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

set beams {}
if {$level eq "pep_chip"} {
  set beams [flat_link $libraries]
  set source "$::env(CHIP_NETLIST), $::env(BEAM_NETLIST)"
} else {
  foreach path $libraries {
    read_liberty $path
  }
  read_db $::env(DB)
  if {[[ord::get_db_block] getName] ne $level} {
    stop "$::env(DB) holds [[ord::get_db_block] getName], not $level"
  }
  set source $::env(DB)
}
if {[llength [get_cells -hierarchical -quiet clkbuf*]] == 0} {
  stop "$source has no clock tree"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$level eq "pep_chip"} {
  flat_parasitics $beams
  set parasitics "extracted, $::env(CHIP_SPEF), $::env(BEAM_SPEF)"
} elseif {[info exists ::env(SPEF)] && [file readable $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  # Placement estimates stand in only until the block is routed and extracted.
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement, no SPEF"
}

# -----------------------------------------------------------------------------
# Sinks by kind
# -----------------------------------------------------------------------------

# Late arrival of the rising edge at a clock pin from one clock, counted from
# the source edge that causes it, as {edge arrival}. The edge is rise for a
# register clocked on the source's rising edge and fall for one behind an odd
# number of inversions. Pins that several clocks reach keep only this one's,
# and a pin that this clock reaches on both edges gives "both".
proc sink_arrival {pin clock} {
  set name  [get_property $clock name]
  set edges [$clock waveform]
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> source mark] || $source ne $name} {
        continue
      }
      set edge    [expr {$mark eq "^" ? "rise" : "fall"}]
      set arrival [sta::time_sta_ui [expr {[$path arrival] - [lindex $edges [expr {$edge eq "rise" ? 0 : 1}]]}]]
      if {![dict exists $found $edge] || $arrival > [dict get $found $edge]} {
        dict set found $edge $arrival
      }
    }
    $paths finish
  }
  if {[dict size $found] == 0} {
    return ""
  }
  if {[dict size $found] > 1} {
    return "both"
  }
  return [list [dict keys $found] [dict values $found]]
}

# Clock pins of the registers behind each clock gate, found by walking the
# gate's branch through the tree's buffers and inverters
proc gated_pins {} {
  set gated [dict create]
  set pins [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ *lgcp*"] \
              -filter "direction == output"]
  while {[llength $pins] > 0} {
    set next {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf* [get_property $cell ref_name]] ||
            [string match sg13g2_inv* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          dict set gated [get_full_name $load] 1
        }
      }
    }
    set pins $next
  }
  return $gated
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------

# Skew and insertion budgets of the specification's timing budgets (clock
# skew and insertion), at every corner: each group of registers about its
# own mean, and each pep_beam copy's registers' mean about the chip's mean
# on the same edge. A clock or edge not listed falls back to the larger of
# 2% of the period and 300 ps.
set budgets {
  func  clk       rise 0.50
  func  clk       fall 1.00
  func  tdc_a_clk rise 0.40
  func  tdc_a_clk fall 0.60
  func  tdc_b_clk rise 0.40
  func  tdc_b_clk fall 0.60
  func  spi_sck   rise 2.00
  func  spi_sck   fall 2.00
  shift clk       rise 1.50
  shift clk       fall 1.50
}
set block_budget [dict create func 0.30 shift 1.50]

proc budget {mode clock edge period} {
  foreach {budget_mode budget_clock budget_edge limit} $::budgets {
    if {$budget_mode eq $mode && $budget_clock eq $clock && $budget_edge eq $edge} {
      return $limit
    }
  }
  return [expr {max(0.02 * $period, 0.300)}]
}

# -----------------------------------------------------------------------------
# Report per clock
# -----------------------------------------------------------------------------

puts "level        $level"
puts "mode         $mode"
puts "corner       $corner ($cell_corner)"
puts "design       $source"
puts "parasitics   $parasitics"
puts ""

# Path skew from the timer, for reference only: it counts clock gate pins as
# sinks, which the arrivals leave out. Its -clocks option fails in this
# OpenSTA build on an unset variable, so every clock is reported at once and
# the text is split by clock. This also runs the arrival search.
sta::redirect_string_begin
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
set text [sta::redirect_string_end]
set timer_skew {}
set name ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew} $line -> value side]} {
    dict set timer_skew $name $side $value
  }
}
set unused [worst_slack -max]

set beam_names [lmap beam $beams {get_full_name $beam}]
proc beam_of {pin} {
  set name [get_full_name $pin]
  foreach beam $::beam_names {
    if {[string first "$beam/" $name] == 0} {
      return $beam
    }
  }
  return ""
}

set gated_sinks [gated_pins]
puts "clock gates' sinks: [dict size $gated_sinks] pins"
puts ""

set sinks_total 0
foreach clock [all_clocks] {
  set name   [get_property $clock name]
  set period [get_property $clock period]

  # Sinks by edge, the blocks' registers apart. The scan lockup latches are
  # left out: they sit between chain segments to absorb the skew between
  # them, and time only in shift.
  set registers {}
  set gated_registers {}
  set block_registers {}
  set srams {}
  set unreached 0
  set ambiguous 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match *lgcp* $cell] || [string match RM_IHPSG13* $cell]} {
      continue
    }
    # A register behind a test clock mux is listed for every clock that the
    # mux can pass, while case analysis lets only one of them arrive.
    set arrival [sink_arrival $pin $clock]
    if {$arrival eq "both"} {
      incr ambiguous
    } elseif {$arrival ne ""} {
      set beam [beam_of $pin]
      if {$beam eq ""} {
        dict lappend registers {*}$arrival
        if {[dict exists $::gated_sinks [get_full_name $pin]]} {
          dict lappend gated_registers {*}$arrival
        }
      } else {
        dict lappend block_registers "$beam [lindex $arrival 0]" [lindex $arrival 1]
      }
    } elseif {![string is double -strict [get_property $pin arrival_max_rise]]} {
      incr unreached
    }
  }
  foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $inst -filter "lib_pin_name =~ *_CLK"] {
      set arrival [sink_arrival $pin $clock]
      if {$arrival ni {"" both}} {
        dict lappend srams {*}$arrival
      }
    }
  }

  if {[dict size $registers] == 0 && [dict size $block_registers] == 0} {
    puts [format "clock %-10s period %7.3f ns: no registers" $name $period]
    puts ""
    continue
  }
  puts [format "clock %-10s period %7.3f ns" $name $period]
  puts [format "  %-30s %6s %8s %8s %8s %8s %8s %6s" "sinks by source edge" count min mean max spread worst limit]

  set means {}
  set judged {}
  dict for {edge values} $registers {
    incr sinks_total [llength $values]
    set average [mean $values]
    set early   [tcl::mathfunc::min {*}$values]
    set late    [tcl::mathfunc::max {*}$values]
    set worst   [expr {max($late - $average, $average - $early)}]
    set limit   [budget $mode $name $edge $period]
    dict set means $edge $average
    puts [format "  %-30s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %6.3f" "registers, $edge" [llength $values] \
      $early $average $late [expr {$late - $early}] $worst $limit]
    lappend judged [list "$name $edge registers" $worst $limit]
  }
  # Registers behind gates are already in their edge's group; their own
  # spread is printed for reference
  dict for {edge values} $gated_registers {
    puts [format "  %-30s %6d %8.3f %8.3f %8.3f %8.3f" "  of which behind gates, $edge" [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  dict for {key values} $block_registers {
    incr sinks_total [llength $values]
    set average [mean $values]
    set early   [tcl::mathfunc::min {*}$values]
    set late    [tcl::mathfunc::max {*}$values]
    puts [format "  %-30s %6d %8.3f %8.3f %8.3f %8.3f" "[lindex $key 0], [lindex $key 1]" [llength $values] \
      $early $average $late [expr {$late - $early}]]
  }
  dict for {edge values} $srams {
    set early [tcl::mathfunc::min {*}$values]
    set late  [tcl::mathfunc::max {*}$values]
    puts [format "  %-30s %6d %8.3f %8s %8.3f %8.3f" "SRAM clock pins, $edge" [llength $values] \
      $early "" $late [expr {$late - $early}]]
  }
  foreach side {setup hold} {
    if {[dict exists $timer_skew $name $side]} {
      puts [format "  %-30s %6s %8.3f" "timer $side skew" "" [dict get $timer_skew $name $side]]
    }
  }

  verdict [expr {$unreached == 0}] "$name clock reaches registers" "$unreached registers without a clock arrival"
  verdict [expr {$ambiguous == 0}] "$name one edge a register" "$ambiguous registers clocked on both edges"
  foreach entry $judged {
    lassign $entry item worst limit
    verdict [expr {$worst <= $limit}] $item [format "%.3f ns from their mean, limit %.3f ns" $worst $limit]
  }
  dict for {edge values} $srams {
    if {[dict exists $means $edge]} {
      puts [format "     SRAM clock pins, %s: %+.3f to %+.3f ns from the registers' mean" $edge \
        [expr {[tcl::mathfunc::min {*}$values] - [dict get $means $edge]}] \
        [expr {[tcl::mathfunc::max {*}$values] - [dict get $means $edge]}]]
    }
  }

  # Each copy's registers, through its own tree, against the chip's
  dict for {key values} $block_registers {
    lassign $key instance edge
    set limit [dict get $block_budget $mode]
    if {![dict exists $means $edge]} {
      verdict 0 "$name $instance" "no chip register on the $edge edge to compare with"
      continue
    }
    set centre [expr {[mean $values] - [dict get $means $edge]}]
    verdict [expr {abs($centre) <= $limit}] "$name $instance $edge" \
      [format "registers centred %+.3f ns from the chip's mean, limit %.3f ns" $centre $limit]
  }
  puts ""
}

if {$sinks_total == 0} {
  verdict 0 registers "no clock reaches any register"
}

if {$failures > 0} {
  puts "clock report: $failures failed"
  exit 1
}
puts "clock report: all passed"
