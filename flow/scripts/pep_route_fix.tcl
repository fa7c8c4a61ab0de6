# =============================================================================
# pep_route_fix.tcl : routing faults left by the repair round
# =============================================================================

# The repair round's last detailed route can end with a violation that its
# own iterations do not clear. In run 31 a wire buffer's net crossed FIFO A2
# on Metal5 just under a VDD strap and climbed across it beside the FIFO's
# north edge, a short that 60 iterations kept. Each signal net named in the
# round's last DRC report loses its wires and is routed again, with Metal5
# over the FIFOs closed to global routing, so that its new guide goes round
# them. The session fails on any violation that is left.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_INPUT)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets of the report
set nets {}
set report [open $::env(FIX_DRC_REPORT) r]
while { [gets $report line] >= 0 } {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
        continue
    }
    foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
            set net [$block findNet $name]
            if { $net eq "NULL" } {
                utl::error FLW 50 "pep_route_fix: net $name of the report is not in the database"
            }
            if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $nets } {
                lappend nets $name
            }
        }
    }
}
close $report
puts "pep_route_fix: [llength $nets] nets to route again: $nets"

# Cells moved before routing, each for a net of the report. Run 31's short
# stayed on net8840 in two tries: the net runs from a wire buffer south of
# FIFO A2 (wire8841) to one just above its north edge (wire8840), and each
# new route came up the FIFO's east end and climbed across its edge strap
# to reach that buffer. The buffer goes beside the east end, so that the net
# rises beside the FIFO and the buffer's output net crosses above the edge
# row.
set moves {
    net8840 wire8840 1180.0 1024.38
}
if { [llength $nets] > 0 } {
    remove_fillers
    set moved {}
    foreach {for_net name x y} $moves {
        if { $for_net ni $nets } {
            continue
        }
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
            utl::error FLW 53 "pep_route_fix: cell $name is not in the database"
        }
        $inst setLocation [expr { round($x * $units) }] [expr { round($y * $units) }]
        lappend moved $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets } {
                lappend nets [$net getName]
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved } {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $moved {
        lassign [[$block findInst $name] getLocation] x y
        puts [format "pep_route_fix: %s placed at %.2f %.2f um" $name [expr { double($x) / $units }] [expr { double($y) / $units }]]
    }
    check_placement -verbose
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    puts "pep_route_fix: nets to route again with the moved cells' nets: $nets"

    source $::env(FASTROUTE_TCL)

    # Metal5 over each FIFO closed to the new guides, with the row of global
    # routing cells along its north edge, which holds the FIFO's edge strap.
    # Closed over the FIFO alone, the second try climbed across that strap
    # again 160 um further east.
    set edge_row 7.2
    set fifos 0
    foreach inst [$block getInsts] {
        if { ![string match "RM_IHPSG13_2P_256x32*" [[$inst getMaster] getName]] } {
            continue
        }
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [list [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] \
                  [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units + $edge_row }]] \
            -layer Metal5 -adjustment 1.0
        incr fifos
    }
    puts "pep_route_fix: Metal5 closed to global routing over $fifos FIFOs"

    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if { $wire ne "NULL" && $wire ne "" } {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_fix_congestion.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/route_fix_drc.rpt -verbose 1]
    append_env_var route_args OR_SEED -or_seed 1
    detailed_route {*}$route_args
    check_antennas -report_file $::env(REPORTS_DIR)/route_fix_antennas.log
    global_connect
}

# What is left
set left 0
if { [file exists $::env(REPORTS_DIR)/route_fix_drc.rpt] && [llength $nets] > 0 } {
    set report [open $::env(REPORTS_DIR)/route_fix_drc.rpt r]
    while { [gets $report line] >= 0 } {
        if { [string match "violation type:*" $line] } {
            incr left
        }
    }
    close $report
}
if { $left > 0 } {
    utl::error FLW 51 "pep_route_fix: $left routing violations left"
}
if { ![design_is_routed] } {
    utl::error FLW 52 "pep_route_fix: the design has unrouted nets"
}
puts "pep_route_fix: no routing violation left"
orfs_write_db $::env(FIX_OUTPUT)
