# =============================================================================
# io_timing.tcl : timing table at the chip's pins
# =============================================================================

proc stop {detail} {
  puts "io timing: $detail"
  puts "io timing: cannot run"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}

# -----------------------------------------------------------------------------
# Sections and rows of the table
# -----------------------------------------------------------------------------

set corners {slow typ fast}
set corner_titles {slow Slow typ Typical fast Fast}

#   section  mode
set section_modes {
  tdc_a    func
  tdc_b    func
  out      func
  spi      func
  status   func
  async    func
  scan     shift
}

# Each row is the worst path of one pin group, check and capture edge. Its
# budget is a number of periods of its clock less the constraints' external
# delay (plus it for an input's hold), or for a bound the delay itself. A
# valid delay counts from the edge that the data follows, so its maximum is
# checked at the next edge and its minimum at that edge.
#   section pin          ports                        check     capture clock     periods delay parameter              edge
set rows {
  {tdc_a    "data, valid" {tdc_a_data[*] tdc_a_valid}  setup     rise    tdc_a_clk 0.5     4.5  "setup time"           "tdc_a_clk rising"}
  {tdc_a    "data, valid" {tdc_a_data[*] tdc_a_valid}  setup     fall    tdc_a_clk 0.5     4.5  "setup time"           "tdc_a_clk falling"}
  {tdc_a    "data, valid" {tdc_a_data[*] tdc_a_valid}  hold      rise    tdc_a_clk 0       1.0  "hold time"            "tdc_a_clk rising"}
  {tdc_a    "data, valid" {tdc_a_data[*] tdc_a_valid}  hold      fall    tdc_a_clk 0       1.0  "hold time"            "tdc_a_clk falling"}
  {tdc_b    "data, valid" {tdc_b_data[*] tdc_b_valid}  setup     rise    tdc_b_clk 0.5     4.5  "setup time"           "tdc_b_clk rising"}
  {tdc_b    "data, valid" {tdc_b_data[*] tdc_b_valid}  setup     fall    tdc_b_clk 0.5     4.5  "setup time"           "tdc_b_clk falling"}
  {tdc_b    "data, valid" {tdc_b_data[*] tdc_b_valid}  hold      rise    tdc_b_clk 0       1.0  "hold time"            "tdc_b_clk rising"}
  {tdc_b    "data, valid" {tdc_b_data[*] tdc_b_valid}  hold      fall    tdc_b_clk 0       1.0  "hold time"            "tdc_b_clk falling"}
  {out      "data, valid" {out_data[*] out_valid}      valid_max fall    out_clk   0.5     6.5  "valid delay, maximum" "out_clk rising"}
  {out      "data, valid" {out_data[*] out_valid}      valid_max rise    out_clk   0.5     6.5  "valid delay, maximum" "out_clk falling"}
  {out      "data, valid" {out_data[*] out_valid}      valid_min rise    out_clk   0      -1.5  "valid delay, minimum" "out_clk rising"}
  {out      "data, valid" {out_data[*] out_valid}      valid_min fall    out_clk   0      -1.5  "valid delay, minimum" "out_clk falling"}
  {spi      spi_miso      spi_miso                     valid_max rise    spi_sck   0.5    25.0  "valid delay, maximum" "SCK falling"}
  {spi      spi_miso      spi_miso                     valid_min fall    spi_sck   0       0.0  "valid delay, minimum" "SCK falling"}
  {spi      spi_mosi      spi_mosi                     setup     rise    spi_sck   0.5    25.0  "setup time"           "SCK rising"}
  {spi      spi_mosi      spi_mosi                     hold      rise    spi_sck   0.5     0.0  "hold time"            "SCK rising"}
  {spi      spi_cs_n      spi_cs_n                     setup     rise    spi_sck   0.5    25.0  "recovery time"        "SCK rising"}
  {spi      spi_cs_n      spi_cs_n                     hold      rise    spi_sck   0.5     0.0  "removal time"         "SCK rising"}
  {spi      spi_cs_n      spi_cs_n                     setup     fall    spi_sck   1      25.0  "recovery time"        "SCK falling"}
  {spi      spi_cs_n      spi_cs_n                     hold      fall    spi_sck   0       0.0  "removal time"         "SCK falling"}
  {status   status        status                       valid_max rise    clk       4       1.8  "valid delay, maximum" "clk rising"}
  {status   status        status                       valid_min rise    clk       0       0.0  "valid delay, minimum" "clk rising"}
  {async    rst_n         rst_n                        bound     any     -         0       7.0  "pin to first stage"   ""}
  {async    shot          shot                         bound     any     -         0       7.0  "pin to first stage"   ""}
  {scan     scan_in       {scan_in[*]}                 setup     fall    clk       0.5    10.0  "setup time"           "clk falling"}
  {scan     scan_in       {scan_in[*]}                 hold      fall    clk       0.5     0.0  "hold time"            "clk falling"}
  {scan     scan_out      {scan_out[*]}                valid_max rise    clk       1      10.0  "valid delay, maximum" "clk rising"}
  {scan     scan_out      {scan_out[*]}                valid_min rise    clk       0       0.0  "valid delay, minimum" "clk rising"}
}

proc row_key {row} {
  lassign $row section pin ports check capture
  return "$section/$pin/$check/$capture"
}

# Minimum widths that the specification sets on the asynchronous inputs
#   pin    level  width                        source
set pulse_widths {
  rst_n    low    "100 ns"                     "specification, section 10"
  shot     high   "40 ns"                      "specification, section 5.3"
}

# -----------------------------------------------------------------------------
# Figure of one row from its worst path end
# -----------------------------------------------------------------------------

proc figure {row path_end unannotated} {
  lassign $row section pin ports check capture clock periods delay
  set key [row_key $row]
  set path     [$path_end path]
  set slack    [expr {[$path_end slack] * 1e9}]
  set start    [$path start_path]

  if {$check eq "bound"} {
    set budget $delay
    set limit [expr {([$path_end data_required_time] + [$path_end margin]) * 1e9}]
    if {abs($limit - $delay) > 0.001} {
      stop [format "%s: bounded at %.3f ns, not %.3f ns" $key $limit $delay]
    }
  } else {
    set period [expr {[[get_clocks $clock] period] * 1e9}]
    set budget [expr {$periods * $period + ($check eq "hold" ? $delay : -$delay)}]
  }

  # The constraints' external delay must be the one the budget assumes, and
  # an input must be launched at the edge that the row's periods name.
  if {$check in {setup hold}} {
    set launch_edge  [expr {[$start arrival] * 1e9 - $delay}]
    set capture_edge [expr {[[$path_end target_clk_edge] time] * 1e9}]
    if {$check eq "setup"} {
      set relation [expr {fmod($capture_edge - $launch_edge + 2 * $period, $period)}]
      if {$relation < 0.001} {
        set relation [expr {$relation + $period}]
      }
    } else {
      set relation [expr {fmod($launch_edge - $capture_edge + 2 * $period, $period)}]
      if {$period - $relation < 0.001} {
        set relation 0.0
      }
    }
    if {abs($relation - $periods * $period) > 0.001} {
      stop [format "%s: launched %.3f ns from its capture edge, not %.3f ns" $key $relation [expr {$periods * $period}]]
    }
  } elseif {$check in {valid_max valid_min}} {
    set external [expr {[$path_end margin] * 1e9 * ($check eq "valid_max" ? 1 : -1)}]
    if {abs($external - $delay) > 0.001} {
      stop [format "%s: output delay %.3f ns, not %.3f ns" $key $external $delay]
    }
  }

  set value [expr {$check eq "valid_min" ? $budget + $slack : $budget - $slack}]

  # Every net on the path must carry parasitics, the board nets aside.
  set pins [$path pins]
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} {
    set pins [concat $pins [$clock_path pins]]
  }
  foreach path_pin $pins {
    set name [get_full_name $path_pin]
    if {[dict exists $unannotated $name] && [llength [get_ports -quiet $name]] == 0
        && ![string match */pad $name]} {
      stop "$key: $name drives a net without parasitics"
    }
  }

  if {$check in {setup hold}} {
    set where [get_full_name [$start pin]]
  } else {
    set where [get_full_name [$path pin]]
  }
  return [list $budget $value $slack $where]
}

# =============================================================================
# Measurement: one mode at one corner
# =============================================================================

proc measure {} {
  global rows section_modes

  require {MODE CORNER SDC CHIP_NETLIST BEAM_NETLIST CHIP_SPEF BEAM_SPEF FIGURES}
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  if {$mode ni {func shift}} {
    stop "mode $mode is not func or shift"
  }
  foreach name {SDC CHIP_NETLIST BEAM_NETLIST CHIP_SPEF BEAM_SPEF} {
    if {![file readable $::env($name)]} {
      stop "no $name: $::env($name) does not exist"
    }
  }

  # ---------------------------------------------------------------------------
  # Design, constraints and parasitics, as flat timing reads them
  # ---------------------------------------------------------------------------

  source [file join [file dirname [info script]] flat_design.tcl]
  set libraries [flat_libraries $corner pep_chip]
  set_cmd_units -time ns -capacitance pF
  set beams [flat_link $libraries]

  set ::clock_tree_built 1
  set ::sta_recovery_removal_checks_enabled 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_load 10.0 [all_outputs]

  flat_parasitics $beams

  # Drivers without parasitics. Only the board nets between the ports and
  # the pads may lack them on a reported path.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated [dict create]
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set unannotated $name 1
    }
  }

  # ---------------------------------------------------------------------------
  # Path ends of each pin group, sorted into its rows
  # ---------------------------------------------------------------------------

  set mode_rows {}
  foreach row $rows {
    if {[dict get $section_modes [lindex $row 0]] eq $mode} {
      lappend mode_rows $row
    }
  }

  set queries [dict create]
  foreach row $mode_rows {
    lassign $row section pin ports check
    set side [expr {$check in {setup valid_max bound} ? "max" : "min"}]
    dict lappend queries [list $ports $side] $row
  }

  # Path ends live only until the next search, so each row's figure is taken
  # before the next pin group is searched.
  set results [dict create]
  dict for {query query_rows} $queries {
    lassign $query ports side
    set direction [expr {[string match valid_* [lindex $query_rows 0 3]] ? "-to" : "-from"}]
    set path_ends [find_timing_paths $direction [get_ports $ports] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 16]

    set worst [dict create]
    foreach path_end $path_ends {
      set edge [$path_end target_clk_edge]
      set clock   [expr {$edge eq "NULL" ? "-" : [get_name [$edge clock]]}]
      set capture [expr {$edge eq "NULL" ? "-" : [dict get {^ rise v fall} [$edge transition]]}]
      set kind [expr {[$path_end is_path_delay] ? "bound" : ([$path_end is_output_delay] ? "output" : "input")}]

      set match ""
      foreach row $query_rows {
        lassign $row section pin row_ports check row_capture row_clock
        set row_kind [expr {$check eq "bound" ? "bound" : ([string match valid_* $check] ? "output" : "input")}]
        if {$row_kind eq $kind && ($check eq "bound" || ($row_clock eq $clock && $row_capture eq $capture))} {
          set match $row
          break
        }
      }
      if {$match eq ""} {
        stop "$side path from [get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [[$path_end path] pin]], $kind against $clock $capture, fits no row of $ports"
      }

      set key [row_key $match]
      if {![dict exists $worst $key] || [$path_end slack] < [[dict get $worst $key] slack]} {
        dict set worst $key $path_end
      }
    }

    foreach row $query_rows {
      set key [row_key $row]
      if {![dict exists $worst $key]} {
        stop "$key: no constrained path on $ports"
      }
      dict set results $key [figure $row [dict get $worst $key] $unannotated]
    }
  }

  # ---------------------------------------------------------------------------
  # Figures in the order of the table
  # ---------------------------------------------------------------------------

  set figures [open $::env(FIGURES).tmp w]
  foreach row $mode_rows {
    lassign $row section pin ports check capture clock periods delay parameter edge_name
    lassign [dict get $results [row_key $row]] budget value slack where
    puts [format "%-8s %-9s %-22s %-18s %8.3f  budget %7.3f  margin %7.3f  %s" \
      $section $pin $parameter $edge_name $value $budget $slack $where]
    puts $figures [list [row_key $row] $corner [format %.3f $budget] [format %.3f $value] [format %.3f $slack]]
  }
  close $figures
  file rename -force $::env(FIGURES).tmp $::env(FIGURES)
  puts "io timing $mode $corner: [llength $mode_rows] rows measured"
}

# =============================================================================
# Table: every row at every corner, in reStructuredText
# =============================================================================

proc number {value} {
  set text [format %.2f $value]
  if {$text eq "-0.00"} {
    set text 0.00
  }
  return $text
}

proc table_line {widths text_columns cells} {
  set column 0
  set out {}
  foreach cell $cells width $widths {
    if {$column < $text_columns} {
      lappend out [format %-*s $width $cell]
    } else {
      lappend out [format %*s $width $cell]
    }
    incr column
  }
  return [string trimright [join $out " "]]
}

# Simple table, numbers right-aligned after the first text columns
proc table {channel header body text_columns} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach line $body {
    set column 0
    foreach cell $line {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule " "]

  puts $channel $rule
  puts $channel [table_line $widths $text_columns $header]
  puts $channel $rule
  foreach line $body {
    puts $channel [table_line $widths $text_columns $line]
  }
  puts $channel $rule
  puts $channel ""
}

# A section's table leaves out its pin column when every row has the same
# pins, which its sentence names, and its edge column when no row has one.
proc section_table {channel lines} {
  set header {Pin Parameter Edge Budget Slow Margin Typical Margin Fast Margin}
  set drop {}
  if {[llength [lsort -unique [lmap line $lines {lindex $line 0}]]] == 1} {
    lappend drop 0
  }
  if {[lsort -unique [lmap line $lines {lindex $line 2}]] eq {{}}} {
    lappend drop 2
  }
  foreach column [lsort -integer -decreasing $drop] {
    set header [lreplace $header $column $column]
    set lines [lmap line $lines {lreplace $line $column $column}]
  }
  table $channel $header $lines [expr {3 - [llength $drop]}]
}

proc heading {channel title underline} {
  puts $channel $title
  puts $channel [string repeat $underline [string length $title]]
  puts $channel ""
}

proc paragraph {channel text} {
  set line ""
  foreach word [split [string trim $text]] {
    if {$word eq ""} {
      continue
    }
    if {$line eq ""} {
      set line $word
    } elseif {[string length "$line $word"] > 78} {
      puts $channel $line
      set line $word
    } else {
      append line " " $word
    }
  }
  puts $channel $line
  puts $channel ""
}

proc write_table {} {
  global rows corners corner_titles pulse_widths

  require {FIGURES_DIR TABLE}
  set files [lsort [glob -nocomplain -directory $::env(FIGURES_DIR) *.txt]]
  if {[llength $files] == 0} {
    stop "no figures in $::env(FIGURES_DIR)"
  }
  set figures [dict create]
  foreach path $files {
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 5} {
        stop "unparsed line in $path: $line"
      }
      lassign $line key corner budget value margin
      dict set figures $key $corner [list $budget $value $margin]
    }
    close $channel
  }

  # Liberty names of each corner
  set views {}
  foreach corner $corners {
    source [file join [file dirname [info script]] corners.tcl]
    lappend views [list [dict get $corner_titles $corner] $cell_corner $sram_corner $pad_corner]
  }

  # One line per row, every corner measured and every budget the same
  set lines [dict create]
  foreach row $rows {
    lassign $row section pin ports check capture clock periods delay parameter edge_name
    set key [row_key $row]
    set line [list $pin $parameter $edge_name]
    set budgets {}
    set cells {}
    foreach corner $corners {
      if {![dict exists $figures $key $corner]} {
        stop "$key has no figure at the $corner corner"
      }
      lassign [dict get $figures $key $corner] budget value margin
      lappend budgets $budget
      lappend cells [number $value] [number $margin]
    }
    if {[llength [lsort -unique $budgets]] != 1} {
      stop "$key has budgets $budgets at the three corners"
    }
    lappend line "[expr {$check eq "valid_min" ? "min" : "max"}] [number [lindex $budgets 0]]"
    dict lappend lines $section [concat $line $cells]
  }

  set channel [open $::env(TABLE).tmp w]
  puts $channel ".. Generated by scripts/io_timing.tcl (make io-timing) from flat timing of"
  puts $channel ".. the routed chip. Run the generator again instead of editing."
  puts $channel ""

  heading $channel "9 Timing at the pins" =
  paragraph $channel "
    The figures below were measured by flat timing of the routed chip,
    with its pads, both ``pep_beam`` copies, sign-off's extraction of each
    level and 10 pF on every output. Every
    figure is in ns and counts from the clock edge at its pin. Inputs are
    driven through an ``sg13g2_buf_4``, as in the constraints of each mode,
    and every figure includes the 5% derate and the 0.2 ns setup or 0.05 ns
    hold uncertainty (specification, section 13.1). A margin is the distance
    from the budget, positive where the budget is met, and equals the slack
    of the worst path."

  heading $channel "9.1 Corners" -
  paragraph $channel "
    Each corner reads the kit's Liberty views listed below. The kit has no
    SRAM view at -40 C, so its -55 C view stands in at the fast corner."
  table $channel {Corner {Standard cells} SRAM Pads} $views 4

  heading $channel "9.2 TDC port A" -
  paragraph $channel "
    The data and valid pins of port A are captured at both edges of
    ``tdc_a_clk``. A setup or hold time is the least time for which the pins
    must be stable before or after the edge. Its budget is what a TDC leaves
    whose outputs change 1.0 ns to 4.5 ns after each edge (specification,
    section 14.2)."
  section_table $channel [dict get $lines tdc_a]

  heading $channel "9.3 TDC port B" -
  paragraph $channel "
    Port B is timed in the same way against ``tdc_b_clk``."
  section_table $channel [dict get $lines tdc_b]

  heading $channel "9.4 Output port" -
  paragraph $channel "
    ``out_data`` and ``out_valid`` change between the edges of ``out_clk``. A
    valid delay runs from the ``out_clk`` edge at its pin to the data at
    theirs. The maximum leaves the receiver 6.5 ns of setup before the next
    edge, and the minimum gives it 1.5 ns of hold after the edge that the data
    follows (specification, section 14.3)."
  section_table $channel [dict get $lines out]

  heading $channel "9.5 SPI" -
  paragraph $channel "
    The SPI budgets hold for SCK at 10 MHz, with ``spi_mosi`` and ``spi_cs_n``
    changing 0 ns to 25 ns after the falling SCK edge and ``spi_miso`` valid
    within 25 ns of it (specification, section 14.4). ``spi_cs_n`` also
    resets the SCK domain, so it has recovery and removal times against both
    SCK edges."
  section_table $channel [dict get $lines spi]

  heading $channel "9.6 Status" -
  paragraph $channel "
    ``status`` is launched by the core clock and holds each value for at
    least four core cycles. Its valid delay counts from the ``clk`` edge at
    its pin, and the maximum keeps 1.8 ns of the fourth cycle for the board
    (specification, section 14.5)."
  section_table $channel [dict get $lines status]

  heading $channel "9.7 Asynchronous inputs" -
  paragraph $channel "
    ``rst_n`` and ``shot`` have no setup or hold time. Each path from their
    pins to a first synchronizer stage, or to a register that ``rst_n``
    resets directly, is bounded by 7.0 ns (specification, section 13.2).
    That bound includes the 1.8 ns input delay of the constraints and the
    setup or recovery time of the stage."
  section_table $channel [dict get $lines async]
  paragraph $channel "
    The minimum pulse widths below are requirements of the design."
  set widths {}
  foreach {pin level width source} $pulse_widths {
    lappend widths [list $pin $level $width $source]
  }
  table $channel {Pin Level {Minimum width} Source} $widths 4

  heading $channel "9.8 Scan" -
  paragraph $channel "
    In ``shift`` the tester drives ``scan_in`` 0 ns to 10 ns after each
    ``clk`` edge and samples ``scan_out`` 10 ns before the next, at 25 MHz
    (specification, section 14.5). Each chain starts on falling-edge
    registers, so ``scan_in`` is captured at the falling edge."
  section_table $channel [dict get $lines scan]

  close $channel
  file rename -force $::env(TABLE).tmp $::env(TABLE)
  puts "io timing: [llength $rows] rows at [llength $corners] corners written to $::env(TABLE)"
}

# -----------------------------------------------------------------------------
# Step
# -----------------------------------------------------------------------------

if {[info exists ::env(TABLE)]} {
  write_table
} else {
  measure
}
