# =============================================================================
# pep_repair_lib.tcl : procedures of the chip's repair sessions
# =============================================================================

# Sourced by pep_shift_hold.tcl (after the tree) and pep_eco.tcl (on the
# routed chip). A session loads a database with one mode's constraints,
# notes each net's pins, repairs, then legalizes only the cells that the
# repair added or resized and removes the wires of every net whose pins
# changed, so that only those nets are routed again.

proc ::pep_require { names } {
    foreach name $names {
        if { ![info exists ::env($name)] || $::env($name) eq "" } {
            utl::error FLW 30 "pep_repair: $name is not set"
        }
    }
}

# The database, one mode's constraints as after the tree, and parasitics:
# from a SPEF, or estimated from the placement. Sign-off reads the shift
# constraints with scan_en held high, and so does a shift session; the flow's
# variant leaves it free, which would time every scan enable as a data input.
proc ::pep_repair_load { db mode spef } {
    if { ![file readable $db] } {
        utl::error FLW 32 "pep_repair: cannot read $db"
    }
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $db
    set ::clock_tree_built 1
    if { $mode eq "shift" } {
        unset -nocomplain ::env(PEP_FLOW)
        read_sdc $::env(PEP_SHIFT_SDC)
    } else {
        read_sdc $::env(PEP_SDC)
    }
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    if { $spef ne "" } {
        if { ![file readable $spef] } {
            utl::error FLW 32 "pep_repair: cannot read $spef"
        }
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        estimate_parasitics -placement
    }
    set pads [get_lib_cells -quiet */sg13g2_IOPad*]
    if { [llength $pads] > 0 } {
        set_dont_use $pads
    }
}

proc ::pep_repair_report { label } {
    puts "pep_repair: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Each net's pins, with each pin's instance master and place, so that a net
# whose pins were added, removed, moved or resized is found afterwards.
proc ::pep_net_signature { net } {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return [lsort $pins]
}

proc ::pep_signal_nets { block } {
    set nets {}
    foreach net [$block getNets] {
        if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# State before the edits
proc ::pep_repair_begin { } {
    set block [ord::get_db_block]
    array unset ::pep_signature_before
    array unset ::pep_master_before
    foreach net [pep_signal_nets $block] {
        set ::pep_signature_before([$net getName]) [pep_net_signature $net]
    }
    foreach inst [$block getInsts] {
        set ::pep_master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set ::pep_cells_before [llength [$block getInsts]]
}

# A cell with a pin on a clock net (register, clock buffer, gate, macro)
proc ::pep_on_clock { inst } {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
            return 1
        }
    }
    return 0
}

proc ::pep_inside { x y box } {
    lassign $box x0 y0 x1 y1
    return [expr { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 }]
}

# Legalization of new and resized cells, then the wires of changed nets
proc ::pep_repair_finish { } {
    set block [ord::get_db_block]

    # A buffer that the resizer drops over a macro (a pep_beam block is 105
    # rows tall) is beyond the legalizer's reach, so each one is first moved
    # to the nearest point beside the macro, in the core.
    set core [$block getCoreArea]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if { [string match "BLOCK*" $type] || [string match "PAD*" $type] } {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { ![info exists ::pep_master_before($name)] || $::pep_master_before($name) ne [[$inst getMaster] getName] } {
            dict set changed $name 1
        }
    }
    set gap [expr { 2 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
    set moved_off 0
    foreach name [dict keys $changed] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach box $macro_boxes {
            if { ![pep_inside $x $y $box] } {
                continue
            }
            lassign $box x0 y0 x1 y1
            set best ""
            set best_distance 1e18
            foreach candidate [list [list [expr { $x0 - $width - $gap }] $y] [list [expr { $x1 + $gap }] $y] \
                                   [list $x [expr { $y0 - $height - $gap }]] [list $x [expr { $y1 + $gap }]]] {
                lassign $candidate cx cy
                if { $cx < [$core xMin] || $cx + $width > [$core xMax] || $cy < [$core yMin] || $cy + $height > [$core yMax] } {
                    continue
                }
                set blocked 0
                foreach other $macro_boxes {
                    if { [pep_inside $cx $cy $other] } {
                        set blocked 1
                    }
                }
                set distance [expr { abs($cx - $x) + abs($cy - $y) }]
                if { !$blocked && $distance < $best_distance } {
                    set best_distance $distance
                    set best $candidate
                }
            }
            if { $best ne "" } {
                $inst setLocation {*}$best
                incr moved_off
            }
            break
        }
    }
    puts "pep_repair: [dict size $changed] new or resized cells, $moved_off moved off macros"

    # Cells from before the round are locked while the new ones are legalized,
    # except logic cells close to a new or resized cell, which may make room
    # for it. With every old cell locked, a register resized in a full row
    # on run 20 found its first free place 200 um away, and the nets of its
    # D and of the FIFO output that it loads broke the slew and capacitance
    # limits there. Cells with a pin on a clock net stay locked.
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_x [expr { 12 * $units }]
    set reach_y [expr { 8 * $units }]
    set start {}
    set bins {}
    foreach name [dict keys $changed] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        dict set start $name [list $x $y]
        dict set bins "[expr { $x / $reach_x }],[expr { $y / $reach_y }]" 1
    }
    set locked {}
    set freed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { [dict exists $changed $name] || [$inst getPlacementStatus] ne "PLACED" } {
            continue
        }
        set near 0
        lassign [$inst getLocation] x y
        set bx [expr { $x / $reach_x }]
        set by [expr { $y / $reach_y }]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if { [dict exists $bins "[expr { $bx + $dx }],[expr { $by + $dy }]"] } {
                    set near 1
                }
            }
        }
        if { $near && ![pep_on_clock $inst] } {
            dict set start $name [list $x $y]
            lappend freed $name
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement {2000 500}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # How far legalization took each cell, new or old
    set far {}
    set moved_old 0
    set worst 0.0
    dict for {name place} $start {
        lassign $place x0 y0
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr { double(abs($x - $x0) + abs($y - $y0)) / $units }]
        set worst [expr { max($worst, $distance) }]
        if { ![dict exists $changed $name] && $distance > 0 } {
            incr moved_old
        }
        if { $distance > 30 } {
            lappend far [format "%s %.1f um" $name $distance]
        }
    }
    puts [format "pep_repair: %d old cells near them free to move, %d moved; largest move %.1f um" \
        [llength $freed] $moved_old $worst]
    foreach line $far {
        utl::warn FLW 41 "pep_repair: legalization moved $line"
    }

    set destroyed 0
    foreach net [pep_signal_nets $block] {
        set name [$net getName]
        if { [info exists ::pep_signature_before($name)] && $::pep_signature_before($name) eq [pep_net_signature $net] } {
            continue
        }
        set wire [$net getWire]
        if { $wire ne "NULL" && $wire ne "" } {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "pep_repair: [expr { [llength [$block getInsts]] - $::pep_cells_before }] cells added, wires of $destroyed changed nets removed"
}

# Shift mode runs at 25 MHz, so setup has 40 ns and the repair may spend it.
proc ::pep_repair_shift_hold { margin } {
    if { [sta::worst_slack -min] < $margin } {
        repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose
    } else {
        puts "pep_repair: shift hold is met with the margin; nothing to repair"
    }
}
