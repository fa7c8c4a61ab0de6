# =============================================================================
# pep_cts_top.tcl : pep_chip's tree step: registers taken off the tree's
# upper nets, then the tree step that both levels share (pep_cts.tcl)
# =============================================================================

source [file join [file dirname [info script]] pep_clock_lib.tcl]

# The tree builder hangs a register that its sink clustering leaves alone
# straight on an upper level's net, where the tree's buffers branch, one or
# more buffer stages ahead of the registers around it. On run 26, 15 clk
# registers on fifth-level nets came 0.50 to 0.55 ns before the clk
# registers' mean at the slow corner, where the specification's clock skew
# budget allows 0.50 ns (make clock-report), and the TDC trees held 13 more
# the same way. Each register on a net that also drives tree buffers is
# moved onto the nearest leaf net of the same tree: a net under the same
# root (pad, clock gate or clock mux), driven by a tree buffer, that drives
# no macro, at least one register and fewer than 8 loads (the tree
# builder's dummy loads count), with its driver within PEP_REGISTER_REACH um
# of the register, and whose arrival, directly or through a buffer of the
# register's own, lands it nearest its clock's mean. A register without such
# a net stays where it is and is listed.

set reach_um [expr { [info exists ::env(PEP_REGISTER_REACH)] ? $::env(PEP_REGISTER_REACH) : 200 }]
set block    [ord::get_db_block]
set units    [[ord::get_db_tech] getDbUnitsPerMicron]

proc ::pep_is_register { inst } {
    set master [$inst getMaster]
    return [expr { [$master getType] eq "CORE" && [string match "sg13g2_*df*" [$master getName]] }]
}

# A tree buffer that drives something. The tree builder also hangs dummy
# loads (clkload*), buffers with their outputs open, on leaf nets.
proc ::pep_is_branch { inst } {
    if { ![pep_is_clock_buffer $inst] } {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [pep_load_count [$iterm getNet]] > 0 } {
            return 1
        }
    }
    return 0
}

# Clock nets of the tree, each as {net root kind}: kind is upper for a net
# that drives a branch and a register, leaf for a net that may take one
# more register, other for the rest
proc ::pep_tree_nets { } {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if { [$net getSigType] ne "CLOCK" } {
            continue
        }
        set driver [pep_net_driver $net]
        if { $driver eq "" || ![pep_is_clock_buffer [$driver getInst]] } {
            continue
        }
        set buffers 0
        set registers 0
        set macros 0
        set loads 0
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if { [pep_is_branch $inst] } {
                incr buffers
            } elseif { [pep_is_clock_buffer $inst] } {
                continue
            } elseif { [[$inst getMaster] getType] ne "CORE" } {
                incr macros
            } elseif { [pep_is_register $inst] } {
                incr registers
            }
        }
        if { $buffers > 0 && $registers > 0 } {
            set kind upper
        } elseif { $macros == 0 && $registers > 0 && $loads < 8 } {
            set kind leaf
        } else {
            set kind other
        }
        set root [pep_clock_root $net]
        lappend found [list $net [expr { $root eq "" ? "" : [$root getName] }] $kind]
    }
    return $found
}

estimate_parasitics -placement

set tree_nets [pep_tree_nets]
set leaves {}
set upper_pins {}
foreach entry $tree_nets {
    lassign $entry net root kind
    if { $kind eq "leaf" } {
        set driver [pep_net_driver $net]
        set box [[$driver getInst] getBBox]
        lappend leaves [list $net $root [$box xMin] [$box yMin] [pep_arrival $driver]]
    } elseif { $kind eq "upper" } {
        foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] && [pep_is_register [$iterm getInst]] } {
                lappend upper_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root]
            }
        }
    }
}
puts "pep_cts_top: [llength $upper_pins] registers on upper tree nets, [llength $leaves] leaf nets with room"

# Each pin goes onto the net, directly or through a buf_2 of its own beside
# it, that brings it nearest its clock's mean (the arrival estimate of the
# clock landings, pep_landing). Its own net, through a buffer, is one choice.
set moved 0
set buffered 0
set left 0
foreach entry [lsort -index 0 $upper_pins] {
    lassign $entry inst_name pin_name root
    set iterm   [[$block findInst $inst_name] findITerm $pin_name]
    set clocks  [get_property [get_pins "$inst_name/$pin_name"] clocks]
    set old_net [$iterm getNet]
    set before  [pep_arrival $iterm]
    if { [llength $clocks] != 1 || $before eq "" } {
        puts "pep_cts_top: $inst_name/$pin_name on [$old_net getName] left: [llength $clocks] clocks"
        incr left
        continue
    }
    set target [pep_clock_mean [get_property $clocks full_name]]
    set box    [$iterm getBBox]
    set best ""
    set best_cost [expr { abs($before - $target) }]
    set own_cost  [expr { abs([pep_landing $before 0] - $target) }]
    if { $own_cost < $best_cost } {
        set best_cost $own_cost
        set best [list $old_net buffer 0.0]
    }
    foreach leaf $leaves {
        lassign $leaf net leaf_root x y arrival
        if { $leaf_root ne $root || $arrival eq "" || [pep_load_count $net] >= 8 } {
            continue
        }
        set distance [expr { (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($units) }]
        if { $distance > $reach_um } {
            continue
        }
        foreach via {direct buffer} {
            set landing [expr { $via eq "direct" ? $arrival + 0.0004 * $distance : [pep_landing $arrival $distance] }]
            set cost [expr { abs($landing - $target) + 0.0002 * $distance }]
            if { $cost < $best_cost } {
                set best_cost $cost
                set best [list $net $via $distance]
            }
        }
    }
    if { $best eq "" } {
        puts [format "pep_cts_top: %s/%s on %s left at %.3f ns: no leaf net of %s within %s um lands it nearer %.3f ns" \
            $inst_name $pin_name [$old_net getName] $before $root $reach_um $target]
        incr left
        continue
    }
    lassign $best net via distance
    if { $via eq "direct" } {
        $iterm disconnect
        $iterm connect $net
    } else {
        incr buffered
        set name "register_clock_$buffered"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
        set feed   [odb::dbNet_create $block "${name}_net"]
        $feed setSigType CLOCK
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $feed
        [$buffer findITerm X] connect $feed
        [$buffer findITerm A] connect $net
    }
    incr moved
    puts [format "pep_cts_top: %s/%s from %s (%.3f ns) to %s %s (%.3f ns, target %.3f ns), driver %.1f um away" \
        $inst_name $pin_name [$old_net getName] $before [$net getName] $via [pep_arrival $iterm] $target $distance]
}
puts "pep_cts_top: $moved registers moved off upper tree nets ($buffered through a buffer of their own), $left left"

# The shared step takes its clock means afresh
array unset ::pep_clock_means

source [file join [file dirname [info script]] pep_cts.tcl]
