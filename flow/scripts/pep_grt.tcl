# =============================================================================
# pep_grt.tcl : layer capacity and block antenna diodes before routing
# =============================================================================

# -----------------------------------------------------------------------------
# Layer capacity
# -----------------------------------------------------------------------------

# Metal2 is kept light for pin access and Metal3 half free, which detailed
# routing finishes in far less time than with one flat reduction. The chip
# keeps only 10% of Metal4 and Metal5 back: at 15%, nine tiles at the east
# FIFOs' west ends, where the macro grid's Metal5 straps end, were one track
# over capacity.
set upper_adjustment [expr { $::env(DESIGN_NAME) eq "pep_chip" ? 0.10 : 0.15 }]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 $upper_adjustment
set_global_routing_layer_adjustment Metal5 $upper_adjustment

# The chip's FIFO field leaves a few tracks of overflow at the east column
# gap's mouth (12 in run 25's trial, against 850 in run 24 before the compare
# moved beside each FIFO). The route goes on with them and detailed routing
# clears them. More rounds do not pay: 50 left 5 in a probe, but the flow
# then repeats them once for each clock net whose rule it drops (133 rounds
# in 17 minutes, run 25). The flow's antenna repair here reroutes without
# the congestion allowance and stops on the overflow (GRT-0232, runs 24 and
# 25), so the chip repairs antennas after detailed routing only, where the
# flow does it again in any case.
set route_args {-congestion_iterations 30 -verbose}
if { $::env(DESIGN_NAME) eq "pep_chip" } {
    set route_args {-congestion_iterations 10 -verbose -allow_congestion}
    set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"
    set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

    # The flow's incremental rounds after power recovery take no arguments
    # from GLOBAL_ROUTE_ARGS and stop on the same overflow (GRT-0116).
    if { [info commands ::pep_global_route] eq "" } {
        rename ::global_route ::pep_global_route
        proc ::global_route { args } {
            if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
                lappend args -allow_congestion
            }
            return [uplevel 1 [list ::pep_global_route {*}$args]]
        }
    }
}

# -----------------------------------------------------------------------------
# Antenna diodes at hardened blocks
# -----------------------------------------------------------------------------

# A hardened block's abstract carries no antenna areas, so the router cannot
# see the gates behind its input pins or the wire behind its outputs. A diode
# goes beside each block input and beside each gate that a block output drives.
set diode_blocks [expr { [info exists ::env(PEP_DIODE_BLOCKS)] ? $::env(PEP_DIODE_BLOCKS) : "" }]
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc ::pep_place_diode { block master net iterm } {
    set name "block_diode_[incr ::pep_diode_index]"
    set diode [odb::dbInst_create $block $master $name]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set ::pep_diode_index 0
foreach inst [$block getInsts] {
    if { [lsearch -exact $diode_blocks [[$inst getMaster] getName]] < 0 } {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
            continue
        }
        if { [$iterm isInputSignal] } {
            pep_place_diode $block $diode_master $net $iterm
        } elseif { [$iterm isOutputSignal] } {
            foreach sink [$net getITerms] {
                if { [$sink isInputSignal] && [$sink getInst] ne $inst } {
                    pep_place_diode $block $diode_master $net $sink
                }
            }
        }
    }
}
puts "pep_grt: $::pep_diode_index antenna diodes beside [join $diode_blocks {, }] pins"

global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing repair on global-route wires, chip only
# -----------------------------------------------------------------------------

# The flow's slew repair after global routing drops a buffer on a pep_beam
# block, which is 105 rows tall, and the resizer's own legalizer cannot reach
# past it (DPL-0036 on one buffer, with or without a wider reach for the
# placer's later calls). Slew and capacitance were repaired at placement and
# after the tree, against a flow-only 0.5 ns limit, so the chip runs only the
# timing repair here, and the flow's repair in this step is skipped
# (SKIP_INCREMENTAL_REPAIR, set by flow/flow.mk).
if { $::env(DESIGN_NAME) eq "pep_chip" } {
    source [file join [file dirname [info script]] pep_supply_pins.tcl]
    set_propagated_clock [all_clocks]
    global_route {*}$route_args
    estimate_parasitics -global_routing
    repair_timing_helper
    detailed_placement -max_displacement {2000 500}
    check_placement -verbose
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
