# =============================================================================
# pep_clock_lib.tcl : clock tree procedures of the tree and repair steps
# =============================================================================

# -----------------------------------------------------------------------------
# Tree walks
# -----------------------------------------------------------------------------

proc ::pep_is_clock_buffer { inst } {
    set master [$inst getMaster]
    return [expr { [$master getType] eq "CORE" && [string match "sg13g2_buf_*" [$master getName]] }]
}

proc ::pep_is_clock_inverter { inst } {
    return [string match "sg13g2_inv_*" [[$inst getMaster] getName]]
}

proc ::pep_net_driver { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return $iterm
        }
    }
    return ""
}

proc ::pep_load_count { net } {
    set count 0
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
            incr count
        }
    }
    return $count
}

proc ::pep_input_net { inst } {
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
            return [$iterm getNet]
        }
    }
    return ""
}

# Register clock pins below a net, through buffers and inverters
proc ::pep_gate_sinks { net } {
    set sinks {}
    set nets [list $net]
    while { [llength $nets] > 0 } {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if { ![$iterm isInputSignal] } {
                    continue
                }
                set inst [$iterm getInst]
                if { [pep_is_clock_buffer $inst] || [pep_is_clock_inverter $inst] } {
                    foreach output [$inst getITerms] {
                        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
                            lappend next [$output getNet]
                        }
                    }
                } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# The first cell above a clock net, through buffers and inverters, that is
# neither: a pad, clock gate or clock mux
proc ::pep_clock_root { net } {
    for { set depth 0 } { $depth < 64 } { incr depth } {
        set driver [pep_net_driver $net]
        if { $driver eq "" } {
            return ""
        }
        set inst [$driver getInst]
        if { ![pep_is_clock_buffer $inst] && ![pep_is_clock_inverter $inst] } {
            return $inst
        }
        set net [pep_input_net $inst]
        if { $net eq "" } {
            return ""
        }
    }
    utl::error FLW 44 "pep_clock: no clock root above [$net getName]"
}

proc ::pep_is_gated { net } {
    set root [pep_clock_root $net]
    return [expr { $root ne "" && [string match "sg13g2_*lgcp_*" [[$root getMaster] getName]] }]
}

# Clock gates with both clock pins connected, as {gate clock_pin gated_net}
proc ::pep_clock_gates { } {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if { ![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set gated_net [[$inst findITerm GCLK] getNet]
        if { [$clock_pin getNet] ne "NULL" && $gated_net ne "NULL" } {
            lappend gates [list $inst $clock_pin $gated_net]
        }
    }
    return $gates
}

# A tree buffer left without loads is removed, and so on up the tree
proc ::pep_prune { net } {
    while { [pep_load_count $net] == 0 } {
        set driver [pep_net_driver $net]
        if { $driver eq "" || ![pep_is_clock_buffer [$driver getInst]] } {
            return
        }
        set inst  [$driver getInst]
        set upper [pep_input_net $inst]
        puts "pep_clock: [$inst getName] left without loads, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if { $upper eq "" } {
            return
        }
        set net $upper
    }
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# A pin that no clock reaches (a spare flop's tied clock) reads -inf, which
# Tcl takes as a double, so only finite arrivals count.
proc ::pep_finite { value } {
    return [expr { [string is double -strict $value] && abs($value) < 1e30 }]
}

proc ::pep_arrival { iterm } {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    return [expr { [pep_finite $arrival] ? $arrival : "" }]
}

proc ::pep_mean { values } {
    return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Arrivals at the timing pins given, leaving out pins without one
proc ::pep_pin_arrivals { pins } {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if { [pep_finite $arrival] } {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

# Arrivals at the register clock pins below a net, of cells matching a pattern
proc ::pep_sink_arrivals { net { cells * } } {
    set arrivals {}
    foreach sink [pep_gate_sinks $net] {
        if { ![string match $cells [[[$sink getInst] getMaster] getName]] } {
            continue
        }
        set arrival [pep_arrival $sink]
        if { $arrival ne "" } {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

# Mean arrival at a clock's rising-edge registers, once a session for each
# selection. With -single_clock 1 a pin that sees another clock too is left
# out, and -cells keeps only cells whose master matches the pattern.
proc ::pep_clock_mean { clock args } {
    set key "$clock $args"
    if { [info exists ::pep_clock_means($key)] } {
        return $::pep_clock_means($key)
    }
    set single [expr { [dict exists $args -single_clock] && [dict get $args -single_clock] }]
    set cells  [expr { [dict exists $args -cells] ? [dict get $args -cells] : "*" }]
    set pins {}
    foreach pin [all_registers -edge_triggered -rise_clock [get_clocks $clock] -clock_pins] {
        if { $single } {
            set clocks [get_property $pin clocks]
            if { [llength $clocks] != 1 || [get_property $clocks full_name] ne $clock } {
                continue
            }
        }
        if { $cells ne "*" && ![string match $cells [get_property [get_cells -of_objects $pin] ref_name]] } {
            continue
        }
        lappend pins $pin
    }
    set arrivals [pep_pin_arrivals $pins]
    if { [llength $arrivals] == 0 } {
        utl::error FLW 36 "pep_clock: no register clock arrivals for $clock"
    }
    set ::pep_clock_means($key) [pep_mean $arrivals]
    puts [format "pep_clock: %s registers' mean clock arrival %.3f ns over %d pins" \
        $clock $::pep_clock_means($key) [llength $arrivals]]
    return $::pep_clock_means($key)
}

# -----------------------------------------------------------------------------
# Landing a clock pin
# -----------------------------------------------------------------------------

# Arrival at a pin fed from a tree net through a new buffer beside the pin,
# with wire beyond the buffer at 0.4 ns a millimetre
proc ::pep_landing { arrival distance } {
    return [expr { $arrival + 0.15 + 0.0004 * $distance }]
}

# Distance of the landing from the target. The distance adds a little, so
# that the nearer of two equal nets wins.
proc ::pep_landing_cost { arrival distance target } {
    return [expr { abs([pep_landing $arrival $distance] - $target) + 0.0002 * $distance }]
}

# The pin is moved onto a new buffer of its own beside it, of the cell that
# drives the source net, and fed from that net.
proc ::pep_feed_pin { pin source name } {
    set block  [ord::get_db_block]
    set box    [$pin getBBox]
    set buffer [odb::dbInst_create $block [[[pep_net_driver $source] getInst] getMaster] $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net
    foreach term [$buffer getITerms] {
        if { [$term isOutputSignal] } {
            $term connect $net
        } elseif { [$term isInputSignal] } {
            $term connect $source
        }
    }
}

# The tree net of the given clock that brings a pin closest to its target
# arrival: a net of the free-running tree from the clock's pad (not behind a
# gate or a clock mux) with fewer than 8 loads, other than the pin's own.
# Returns the net and the pin's estimated arrival from it, or nothing.
proc ::pep_best_landing { pin target clock } {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set box   [$pin getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set own   [[$pin getNet] getName]
    set best {}
    set best_cost 1e9
    foreach net [$block getNets] {
        if { [$net getSigType] ne "CLOCK" || [pep_load_count $net] >= 8 || [$net getName] eq $own } {
            continue
        }
        set driver [pep_net_driver $net]
        if { $driver eq "" || ![pep_is_clock_buffer [$driver getInst]] } {
            continue
        }
        set root [pep_clock_root $net]
        if { $root eq "" || ![string match "sg13g2_IOPad*" [[$root getMaster] getName]] } {
            continue
        }
        set driver_clocks [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] clocks]
        if { [llength $driver_clocks] != 1 || [get_property $driver_clocks full_name] ne $clock } {
            continue
        }
        set arrival [pep_arrival $driver]
        if { $arrival eq "" } {
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set distance [expr { (abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)) / double($units) }]
        set cost [pep_landing_cost $arrival $distance $target]
        if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $net [pep_landing $arrival $distance]]
        }
    }
    return $best
}

# Moves a pin onto a new buffer of its own beside it, fed from the net, and
# prunes the pin's old branch if it is left without loads. A name that an
# earlier session gave is skipped.
proc ::pep_move_pin { pin net prefix } {
    set block [ord::get_db_block]
    set name "${prefix}_[incr ::pep_landed]"
    while { [$block findInst $name] ne "NULL" } {
        set name "${prefix}_[incr ::pep_landed]"
    }
    set old_net [$pin getNet]
    pep_feed_pin $pin $net $name
    pep_prune $old_net
}
set ::pep_landed 0

# Moves a clock pin onto the net that brings it closest to its target, and
# returns that net
proc ::pep_land_pin { pin target clock prefix } {
    set found [pep_best_landing $pin $target $clock]
    if { [llength $found] == 0 } {
        utl::error FLW 43 "pep_clock: no free-running $clock tree net for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    pep_move_pin $pin [lindex $found 0] $prefix
    return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Clock mux test inputs
# -----------------------------------------------------------------------------

# In shift each TDC port's tree takes clk through its clock mux, and the
# tree builder hangs the mux's test input on any net of clk, a leaf net
# included. Every register of the TDC tree then comes a whole TDC tree after
# the clk registers' mean: on run 21 the capture registers came 1.30 ns
# after it, over sign-off's port skew of 1.2 ns. On run 22 port A's input
# hung on a leaf net, 1.0 ns later than on release 1.0's chip, and the shift
# session after the tree gave every TDC data input two more delay cells
# (1.2 ns at the slow corner), which their func setup then paid. A mux whose
# registers come more than late_limit ns after the mean, on average, gets
# its test input moved onto a buffer of its own, fed from the clk tree net
# that lands them on the mean (slow corner). The session must hold the
# shift constraints. An input that no net brings earlier than it is, its own
# among them, stays where it is. Returns the number of inputs moved.
proc ::pep_land_test_clocks { late_limit } {
    set shift_mean [pep_clock_mean clk -cells "sg13g2_*"]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if { ![string match "sg13g2_mux2_*" [[$inst getMaster] getName]] } {
            continue
        }
        set test_pin [$inst findITerm A1]
        set out_net  [[$inst findITerm X] getNet]
        if { [$test_pin getNet] eq "NULL" || [[$test_pin getNet] getSigType] ne "CLOCK" || $out_net eq "NULL" } {
            continue
        }
        set arrivals [pep_sink_arrivals $out_net "sg13g2_*"]
        if { [llength $arrivals] == 0 } {
            continue
        }
        set late [expr { [pep_mean $arrivals] - $shift_mean }]
        if { $late <= $late_limit } {
            puts [format "pep_clock: %s/A1 registers %+.3f ns from the mean in shift, left" [$inst getName] $late]
            continue
        }
        set before [pep_arrival $test_pin]
        set target [expr { $before - $late }]
        set found  [pep_best_landing $test_pin $target clk]
        if { [llength $found] == 0 || [lindex $found 1] >= $before } {
            puts [format "pep_clock: %s/A1 registers %+.3f ns from the mean in shift; no tree net lands it earlier than %.3f ns, left" \
                [$inst getName] $late $before]
            continue
        }
        set best [lindex $found 0]
        pep_move_pin $test_pin $best test_clock_landing
        set arrivals [pep_sink_arrivals $out_net "sg13g2_*"]
        puts [format "pep_clock: %s/A1 registers %+.3f ns from the mean in shift; pin target %.3f ns, was %.3f ns, now %.3f ns from %s; registers now %+.3f ns" \
            [$inst getName] $late [expr { $before - $late }] $before [pep_arrival $test_pin] [$best getName] \
            [expr { [pep_mean $arrivals] - $shift_mean }]]
        incr moved
    }
    puts "pep_clock: $moved clock mux test inputs moved onto earlier clk tree nets"
    return $moved
}
