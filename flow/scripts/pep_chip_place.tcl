# =============================================================================
# pep_chip_place.tcl : FIFO pin drivers, read buffers and reset trees
# =============================================================================

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]

proc ::pep_center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::pep_sta_pin { iterm } {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
        utl::error FLW 50 "pep_chip_place: no timing pin for $name"
    }
    return $pin
}

proc ::pep_net_pins { net output } {
    set pins {}
    foreach iterm [$net getITerms] {
        if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
            lappend pins $iterm
        }
    }
    return $pins
}

proc ::pep_net_loads { net } {
    return [pep_net_pins $net 0]
}

proc ::pep_net_drivers { net } {
    return [pep_net_pins $net 1]
}

# FIFO input pins on a signal net of one driver, as {fifo pin driver}
proc ::pep_fifo_inputs { fifos } {
    set inputs {}
    foreach fifo $fifos {
        foreach iterm [$fifo getITerms] {
            set net [$iterm getNet]
            if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
                continue
            }
            set drivers [pep_net_drivers $net]
            if { [llength $drivers] == 1 } {
                lappend inputs [list $fifo $iterm [lindex $drivers 0]]
            }
        }
    }
    return $inputs
}

# Pin centre in x, and whether the pin lies on the macro's north edge
proc ::pep_pin_edge { iterm box units } {
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set north [expr { [$pin_box yMax] >= [$box yMax] - $units }]
    return [list $pin_x $north]
}

set fifos {}
foreach inst [$block getInsts] {
    if { [string match "RM_IHPSG13_2P_*" [[$inst getMaster] getName]] } {
        lappend fifos $inst
    }
}
if { [llength $fifos] != 8 } {
    utl::error FLW 51 "pep_chip_place: [llength $fifos] FIFO macros found, 8 expected"
}

# -----------------------------------------------------------------------------
# Input drivers on the pin edge
# -----------------------------------------------------------------------------

# Global placement left the self-test's data muxes of some FIFOs on the far
# side of their macro (run 25: 85 of 416 driven inputs, up to 390 um from
# the pin), and their routes then crossed the macro's edge; one shorted to
# the macro grid on Metal5 and 72 inputs needed slew buffers after routing.
# A cell whose output drives pins of one macro only is therefore moved onto
# that macro's pin edge, above its pin, before the cells are legalized.
set edge_gap [expr { round(1.0 * $units) }]
set moved 0
foreach input [pep_fifo_inputs $fifos] {
    lassign $input fifo iterm driver_pin
    set driver [$driver_pin getInst]
    set master [$driver getMaster]
    if { [$master isBlock] || [$master isPad] || [string match "sg13g2_tie*" [$master getName]]
         || [$driver getPlacementStatus] ne "PLACED" } {
        continue
    }
    set only_this 1
    foreach load [pep_net_loads [$iterm getNet]] {
        if { [$load getInst] ne $fifo } {
            set only_this 0
        }
    }
    if { !$only_this } {
        continue
    }
    set box [$fifo getBBox]
    lassign [pep_pin_edge $iterm $box $units] pin_x north
    set x [expr { $pin_x - [$master getWidth] / 2 }]
    set y [expr { $north ? [$box yMax] + $edge_gap : [$box yMin] - $edge_gap - [$master getHeight] }]
    lassign [$driver getLocation] old_x old_y
    if { abs($old_x - $x) + abs($old_y - $y) < 10 * $units } {
        continue
    }
    $driver setLocation [expr { round($x) }] [expr { round($y) }]
    incr moved
}
puts "pep_chip_place: $moved FIFO input drivers moved onto their pin edge"

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------

# The self-test's address muxes end in an o21ai_1, which has no stronger
# size in the library. On run 26, 56 FIFO address pins were reached with
# 0.40 to 0.61 ns of slew after routing, though each driver sat beside its
# pin, and the repair round buffered every one. An input pin whose driver
# has no stronger size therefore gets a buf_2 on the pin edge now.
set input_buffers 0
set weak_masters {}
foreach input [pep_fifo_inputs $fifos] {
    lassign $input fifo iterm driver_pin
    set master [[$driver_pin getInst] getMaster]
    set name   [$master getName]
    if { [$master getType] ne "CORE" || ![regexp {^(sg13g2_[a-z0-9]+)_1$} $name -> base]
         || [string match "sg13g2_tie*" $name]
         || [[ord::get_db] findMaster ${base}_2] ne "NULL" } {
        continue
    }
    dict incr weak_masters $name
    set box [$fifo getBBox]
    lassign [pep_pin_edge $iterm $box $units] pin_x north
    set y [expr { $north ? [$box yMax] + 2 * $edge_gap : [$box yMin] - 2 * $edge_gap }]
    incr input_buffers
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [pep_sta_pin $iterm]] \
        -location [list [expr { $pin_x / $units }] [expr { $y / $units }]] \
        -buffer_name fifo_input_$input_buffers -net_name fifo_input_net_$input_buffers
}
puts "pep_chip_place: $input_buffers FIFO input pins buffered on their pin edge (drivers without a stronger size: $weak_masters)"

# -----------------------------------------------------------------------------
# Read data buffers
# -----------------------------------------------------------------------------

# Each read data pin loads its leaf's capture register and the compare
# beside the macro. On run 24 one such net moved from 51.7 to 65.5 fF
# between two routes of one netlist, and on run 25 two pins of FIFO A2 ended
# over the pin's 64 fF. An output pin whose loads lie more than
# PEP_READ_REACH um away gets a buffer on the pin edge, so that the pin sees
# one short wire and one input whatever the route. The read paths had
# 1.35 ns of setup slack or more at sign-off's slow corner on run 25.
set reach [expr { [info exists ::env(PEP_READ_REACH)] ? $::env(PEP_READ_REACH) : 40.0 }]
set read_buffers 0
foreach fifo $fifos {
    set box [$fifo getBBox]
    foreach iterm [$fifo getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
            continue
        }
        set loads [pep_net_loads $net]
        if { [llength $loads] == 0 } {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
        set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
        set far 0.0
        foreach load $loads {
            lassign [pep_center [$load getInst]] x y
            set far [expr { max($far, (abs($x - $pin_x) + abs($y - $pin_y)) / $units) }]
        }
        if { $far <= $reach } {
            continue
        }
        set north [expr { [$pin_box yMax] >= [$box yMax] - $units }]
        set y [expr { $north ? [$box yMax] + 2 * $edge_gap : [$box yMin] - 2 * $edge_gap }]
        incr read_buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap load $loads { pep_sta_pin $load }] \
            -location [list [expr { $pin_x / $units }] [expr { $y / $units }]] \
            -buffer_name fifo_read_$read_buffers -net_name fifo_read_net_$read_buffers
    }
}
puts "pep_chip_place: $read_buffers FIFO output pins buffered on their pin edge (loads over $reach um away)"

# -----------------------------------------------------------------------------
# Reset trees
# -----------------------------------------------------------------------------

# The resizer's fanout repair strings buf_1 cells along a reset net: on
# run 25 the path from the core reset's synchronizer to FIFO A2's pointer
# synchronizers ran through 20 buffers in 6.9 ns, and recovery missed by
# 0.275 ns at the slow corner. A net with more than 16 loads, most of them
# asynchronous reset pins, gets a tree instead. Its loads are halved along
# the wider side until a group has at most 8, each group gets a buffer at
# its centre, and the driver's new loads are grouped the same way until it
# has at most 8.
proc ::pep_split { items limit } {
    if { [llength $items] <= $limit } {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $items]
    set half [expr { [llength $sorted] / 2 }]
    return [concat [pep_split [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                   [pep_split [lrange $sorted $half end] $limit]]
}

set reset_nets {}
foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [pep_net_drivers $net]] != 1 } {
        continue
    }
    set loads [pep_net_loads $net]
    if { [llength $loads] <= 16 } {
        continue
    }
    set resets 0
    foreach load $loads {
        if { [[$load getMTerm] getName] in {RESET_B SET_B} } {
            incr resets
        }
    }
    if { 2 * $resets > [llength $loads] } {
        lappend reset_nets [$net getName]
    }
}

set reset_buffers 0
foreach name [lsort $reset_nets] {
    set net [$block findNet $name]
    set before [llength [pep_net_loads $net]]
    set level 0
    while { [llength [pep_net_loads $net]] > 8 && $level < 6 } {
        set items {}
        foreach load [pep_net_loads $net] {
            lassign [pep_center [$load getInst]] x y
            lappend items [list $load $x $y]
        }
        foreach group [pep_split $items 8] {
            if { [llength $group] < 2 } {
                continue
            }
            set x [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group] / $units }]
            set y [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group] / $units }]
            incr reset_buffers
            insert_buffer -buffer_cell [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }] \
                -load_pins [lmap item $group { pep_sta_pin [lindex $item 0] }] -location [list $x $y] \
                -buffer_name reset_tree_$reset_buffers -net_name reset_tree_net_$reset_buffers
        }
        incr level
    }
    puts [format "pep_chip_place: reset net %s, %d loads, %d levels" $name $before $level]
}
puts "pep_chip_place: [llength $reset_nets] reset nets, $reset_buffers tree buffers"

# -----------------------------------------------------------------------------
# Clock gates across a macro
# -----------------------------------------------------------------------------

# The tree builder moves each clock gate to the centre of its registers'
# bounding box before it builds the trees (139 of the 141 gates on run 26's
# placement, 116 of them by more than 50 um). Where that centre lies inside
# a macro, legalization puts the gate on one side of it and the tree reaches
# round the macro: on run 25 leaf 5's item gate, with 12 registers below
# FIFO B2 and 12 above it, went from below the macro to above it, its tree
# net ran 477 fF round the macro, and the gated registers came 0.61 ns after
# the leaf's other registers at the typical corner. The registers of such a
# gate are therefore split by the side of the macro they lie on, and each
# side but the largest gets a copy of the gate, fed like it, at its
# registers' centre.
set macro_boxes {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc ::pep_side { x y x0 y0 x1 y1 } {
    set sides [list [list [expr { $y0 - $y }] south] [list [expr { $y - $y1 }] north] \
                    [list [expr { $x0 - $x }] west] [list [expr { $x - $x1 }] east]]
    return [lindex [lsort -real -decreasing -index 0 $sides] 0 1]
}

set gate_copies 0
foreach inst [$block getInsts] {
    if { ![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
        continue
    }
    set output [$inst findITerm GCLK]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
    }
    set gated_net [$output getNet]
    set sinks [pep_net_loads $gated_net]
    if { [llength $sinks] < 2 } {
        continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [pep_center [$sink getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    set inside ""
    foreach macro $macro_boxes {
        lassign $macro name x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
            set inside $macro
            break
        }
    }
    if { $inside eq "" } {
        continue
    }
    lassign $inside name x0 y0 x1 y1
    set groups [dict create]
    foreach sink $sinks sink_x $xs sink_y $ys {
        dict lappend groups [pep_side $sink_x $sink_y $x0 $y0 $x1 $y1] [list $sink $sink_x $sink_y]
    }
    set order [lsort -command { apply { { a b } { expr { [llength [lindex $a 1]] - [llength [lindex $b 1]] } } } } \
                   -decreasing [lmap side [dict keys $groups] { list $side [dict get $groups $side] }]]
    set summary {}
    foreach entry $order {
        lappend summary "[lindex $entry 0] [llength [lindex $entry 1]]"
    }
    foreach entry [lrange $order 1 end] {
        lassign $entry side members
        incr gate_copies
        set copy_name "[$inst getName]_$side"
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block "${copy_name}_clock"]
        $copy_net setSigType CLOCK
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [$iterm isOutputSignal] } {
                continue
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach member $members {
            set sink [lindex $member 0]
            $sink disconnect
            $sink connect $copy_net
        }
        set cx [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])) }]
        set cy [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members])) }]
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
    }
    puts "pep_chip_place: [$inst getName], registers' centre in $name: [join $summary {, }]"
}
puts "pep_chip_place: $gate_copies clock gate copies for registers on both sides of a macro"
global_connect

source $::env(PEP_SCRIPTS)/pep_spares.tcl
