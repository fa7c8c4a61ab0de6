# =============================================================================
# pep_cts.tcl : early SRAM clocks, post-tree constraints and repair
# =============================================================================

source [file join [file dirname [info script]] pep_clock_lib.tcl]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder hangs every macro clock pin on a short tree of its own and
# does not balance it. Each pin is therefore moved onto its own buffer beside
# it, fed from the register tree's net that lands the pin on its target:
# PEP_SRAM_EARLY ns ahead of the registers' mean arrival for an SRAM, whose
# read paths and input hold both gain from an early clock, and the block's own
# insertion delay ahead for a hardened block (PEP_BLOCK_LATENCY, master and
# ns), so that the block's registers line up with the top's.

# Latency of the clock's falling edge at a pin: its fall arrival less the
# time of the falling edge, half the period (the chip's clocks are created
# without -waveform)
proc ::pep_fall_latency { iterm clock } {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_fall]
    if { $arrival eq "" } {
        return ""
    }
    set edge [expr { [get_property [get_clocks $clock] period] / 2.0 }]
    return [expr { $arrival - $edge }]
}

proc ::pep_pin_clock { iterm } {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set clocks [get_property [get_pins $name] clocks]
    if { [llength $clocks] != 1 } {
        error "pep_cts: $name has [llength $clocks] clocks"
    }
    return [get_property $clocks full_name]
}

set early_ns   [expr { [info exists ::env(PEP_SRAM_EARLY)] ? $::env(PEP_SRAM_EARLY) : 0.0 }]
set sram_pins  [expr { [info exists ::env(PEP_SRAM_CLOCK_PINS)] ? $::env(PEP_SRAM_CLOCK_PINS) : "" }]
array set block_latency [expr { [info exists ::env(PEP_BLOCK_LATENCY)] ? $::env(PEP_BLOCK_LATENCY) : "" }]
set block      [ord::get_db_block]

estimate_parasitics -placement
report_worst_slack -max -digits 3

# Macro clock pins and their targets
set macro_pins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] ne "BLOCK" } {
        continue
    }
    if { [info exists block_latency($master_name)] } {
        set iterm [$inst findITerm clk]
        lappend macro_pins [list $iterm [expr { [pep_clock_mean [pep_pin_clock $iterm]] - $block_latency($master_name) }]]
        continue
    }
    foreach pin_name $sram_pins {
        set iterm [$inst findITerm $pin_name]
        if { $iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" } {
            continue
        }
        # A FIFO's port A clock comes through the self-test's clock select,
        # which passes the TDC clock or clk, so the select's functional
        # input takes the pin's place.
        set driver [[$iterm getNet] getFirstOutput]
        if { $driver ne "NULL" && [string match "sg13g2_mux2_*" [[[$driver getInst] getMaster] getName]] } {
            set iterm [[$driver getInst] findITerm A0]
        }
        lappend macro_pins [list $iterm [expr { [pep_clock_mean [pep_pin_clock $iterm]] - $early_ns }]]
    }
}

# Registers that a port's data reaches through pads and combinational cells
# (forward from an input, backward from an output), by a walk on the netlist
proc ::pep_port_registers { block ports } {
    set found {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        if { $bterm eq "NULL" } {
            error "pep_cts: no port [get_full_name $port]"
        }
        set input [expr { [$bterm getIoType] eq "INPUT" }]
        set nets [list [$bterm getNet]]
        set seen {}
        for { set depth 0 } { $depth < 16 && [llength $nets] > 0 } { incr depth } {
            set next {}
            foreach net $nets {
                if { [lsearch -exact $seen $net] >= 0 } {
                    continue
                }
                lappend seen $net
                if { [$net getSigType] in {POWER GROUND} } {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if { [$iterm getIoType] ne "INOUT" && [$iterm getIoType] ne [expr { $input ? "INPUT" : "OUTPUT" }] } {
                        continue
                    }
                    if { [[$inst getMaster] isSequential] } {
                        lappend found $inst
                        continue
                    }
                    # A pad's INOUT pin passes either way, as the pad's
                    # direction gives it.
                    foreach other [$inst getITerms] {
                        if { $other eq $iterm || [$other getNet] eq "NULL" } {
                            continue
                        }
                        set type [$other getIoType]
                        if { $type eq "INOUT" || $type eq [expr { $input ? "OUTPUT" : "INPUT" }] } {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    # Names set the order, because a handle sorts by its memory address.
    set names [lsort -unique [lmap inst $found {$inst getName}]]
    return [lmap name $names {$block findInst $name}]
}

# Falling-edge port registers. A register that captures a port's data on the
# falling edge, or launches it, takes its clock through an inverter at the
# end of the port's tree, and the pad and tree pass a falling edge later than
# a rising one: on the routed chip of run 11 these registers were clocked
# 0.7 ns to 1.0 ns after the mean of their clock's registers, where a port
# register may be 0.5 ns (clk) or 0.6 ns (the TDC clocks) from it. Each such
# inverter is moved onto its own buffer like a macro pin, fed from the tree
# net whose falling edge lands it on its clock's mean.
set port_pins {}
set port_names [expr { [info exists ::env(PEP_PORT_DATA)] ? $::env(PEP_PORT_DATA) : "" }]
if { $port_names ne "" } {
    set port_registers [pep_port_registers $block [get_ports $port_names]]
    set inverters {}
    foreach inst $port_registers {
        foreach iterm [$inst getITerms] {
            if { [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL" } {
                continue
            }
            set driver [pep_net_driver [$iterm getNet]]
            if { $driver eq "" || ![string match "sg13g2_inv_*" [[[$driver getInst] getMaster] getName]] } {
                continue
            }
            set inverter [$driver getInst]
            if { [lsearch -exact $inverters [$inverter getName]] >= 0 } {
                continue
            }
            lappend inverters [$inverter getName]
            foreach input [$inverter getITerms] {
                if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
                    set clock [pep_pin_clock $input]
                    lappend port_pins [list $input [pep_clock_mean $clock] fall]
                }
            }
        }
    }
}
puts "pep_cts: [llength $port_pins] falling-edge port register clocks"

# Clock gates. The tree builder takes each gate's clock pin for a sink and
# does not count the branch below the gate, whose registers then land up to
# 0.5 ns off their clock's mean. Each gate's clock pin is moved like a macro
# pin, onto a net that lands its registers on the mean: the mean less the
# branch's own delay from the gate's pin to its registers.
set gate_pins {}
if { [info exists ::env(PEP_GATE_LANDING)] && $::env(PEP_GATE_LANDING) } {
    foreach gate [pep_clock_gates] {
        lassign $gate inst clock_pin gated_net
        set arrivals [pep_sink_arrivals $gated_net]
        if { [llength $arrivals] == 0 } {
            error "pep_cts: no register clock arrivals behind [$inst getName]"
        }
        set branch [expr { [pep_mean $arrivals] - [pep_arrival $clock_pin] }]
        lappend gate_pins [list $clock_pin [expr { [pep_clock_mean [pep_pin_clock $clock_pin]] - $branch }] rise]
    }
}
puts "pep_cts: [llength $gate_pins] clock gate pins"

# Candidate nets: outputs of the tree's buffers ahead of every clock gate, by
# clock. Macro pins and port registers must stay on free-running nets.
set candidates {}
set gated_nets 0
foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
        continue
    }
    set driver [pep_net_driver $net]
    if { $driver eq "" || ![pep_is_clock_buffer [$driver getInst]] } {
        continue
    }
    if { [pep_is_gated $net] } {
        incr gated_nets
        continue
    }
    set arrival [pep_arrival $driver]
    if { $arrival eq "" } {
        continue
    }
    set clock [pep_pin_clock $driver]
    set fall  [pep_fall_latency $driver $clock]
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net $clock $arrival $fall [$box xMin] [$box yMin]]
}
puts "pep_cts: [llength $candidates] tree nets, $gated_nets gated tree nets left out, [llength $macro_pins] macro clock pins"

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
set old_nets {}
foreach entry [concat $macro_pins $port_pins $gate_pins] {
    lassign $entry iterm target edge
    set inst     [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set clock    [pep_pin_clock $iterm]
    set before   [expr { $edge eq "fall" ? [pep_fall_latency $iterm $clock] : [pep_arrival $iterm] }]
    set old_net  [$iterm getNet]
    set box      [$iterm getBBox]
    set pin_x    [$box xMin]
    set pin_y    [$box yMin]

    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net net_clock arrival fall x y
        if { $net_clock ne $clock || [pep_load_count $net] >= 8 } {
            continue
        }
        if { $edge eq "fall" } {
            if { $fall eq "" } {
                continue
            }
            set arrival $fall
        }
        set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($units) }]
        set cost     [pep_landing_cost $arrival $distance $target]
        if { $cost < $best_cost } {
            set best_cost $cost
            set best $net
        }
    }
    if { $best eq "" } {
        error "pep_cts: no tree net for $pin_name"
    }

    if { [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
        set name "gate_clock_[incr moved]"
    } else {
        set name [expr { $edge eq "fall" ? "port_clock_" : "macro_clock_" }][incr moved]
    }
    pep_feed_pin $iterm $best $name
    lappend old_nets $old_net
    puts [format "pep_cts: %s target %.3f ns, was %.3f ns, now from %s" $pin_name $target $before [$best getName]]
}

# Emptied branches go only after every move, so no candidate net is destroyed
# while the list above still holds it. They go in name order, because the
# order of removal decides which freed database ids the hold buffers take. A
# list of handles would sort by memory address, which moves with the
# environment. A net that an earlier branch's removal took with it is skipped.
foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
        pep_prune $net
    }
}

# Where the upper segments of a small tree are short, the tree builder puts
# no buffer on them, and one buffer then drives every buffer of a lower
# level: on run 20 the roots of the SPI clock's tree, the register hub's
# gated global clock and one queue's gated clock each drove 16 buffers,
# against the kit's fanout limit of 8. Such a buffer is copied, each copy
# beside it and fed from the same net, and its loads are shared out in
# groups of at most 8 by their place (west to east, south to north), so that
# every branch keeps one buffer stage.
set split 0
foreach inst [$block getInsts] {
    if { ![pep_is_clock_buffer $inst] } {
        continue
    }
    set output ""
    set input  ""
    foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
            set output $iterm
        } elseif { [$iterm isInputSignal] } {
            set input $iterm
        }
    }
    if { $output eq "" || $input eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
        continue
    }
    set net   [$output getNet]
    set loads [pep_load_count $net]
    if { $loads <= 8 } {
        continue
    }
    set upper [$input getNet]
    set groups [expr { ($loads + 7) / 8 }]
    if { [pep_load_count $upper] + $groups - 1 > 8 } {
        error "pep_cts: [$inst getName] drives $loads loads and its input net [$upper getName] has no room for [expr { $groups - 1 }] more"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set sinks [lsort -integer -index 1 [lsort -integer -index 2 $sinks]]
    lassign [$inst getLocation] x y
    for { set group 1 } { $group < $groups } { incr group } {
        set copy_name "[$inst getName]_split_$group"
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block "${copy_name}_net"]
        $copy_net setSigType CLOCK
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach iterm [$copy getITerms] {
            if { [$iterm isOutputSignal] } {
                $iterm connect $copy_net
            } elseif { [$iterm isInputSignal] } {
                $iterm connect $upper
            }
        }
        foreach sink [lrange $sinks [expr { $group * $loads / $groups }] [expr { ($group + 1) * $loads / $groups - 1 }]] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    puts "pep_cts: [$inst getName] drove $loads loads, now [pep_load_count $net] and [expr { $groups - 1 }] copies"
    incr split
}
puts "pep_cts: $split clock buffers over the fanout limit split"
global_connect

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# The port budgets follow the built tree, so the SDC is read again now that
# clock_tree_built is set. SDC_FILE is no longer set at this step.
set ::clock_tree_built 1
source $::env(PEP_SDC)

detailed_placement
estimate_parasitics -placement

foreach entry [concat $macro_pins $port_pins $gate_pins] {
    lassign $entry iterm target edge
    if { $edge eq "fall" } {
        set arrival [pep_fall_latency $iterm [pep_pin_clock $iterm]]
    } else {
        set arrival [pep_arrival $iterm]
    }
    puts [format "pep_cts: %s/%s arrives at %.3f ns, target %.3f ns" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $arrival $target]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
