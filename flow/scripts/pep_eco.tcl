# =============================================================================
# pep_eco.tcl : repair round on the routed chip
# =============================================================================

# The flow repairs on estimated wires. This round starts from the routed
# database and its extracted parasitics, in sessions of their own:
#
#   ECO_STEP = extract     parasitics of ECO_INPUT's wires, with the flow's
#                          extraction rules, to ECO_SPEF.CORNER (no database
#                          written)
#   ECO_STEP = clock       delay in front of each hardened block's clock pin,
#                          so that the block's registers sit on the chip's
#                          mean, and late clock gates moved up the tree
#   ECO_STEP = clock_slew  clock pins over sign-off's slew bar at the typical
#                          corner, repaired at their net's driver, and the
#                          changed clock nets routed in detail, so that they
#                          are extracted before any hold repair
#   ECO_STEP = shift       hold and removal in shift mode, with the
#                          constraints as sign-off reads them (scan_en high)
#   ECO_STEP = func        slew, capacitance, fanout, setup and hold in func,
#                          then global and detailed routing of every net
#                          whose pins were added, moved or resized, antenna
#                          repair and filler cells
#   ECO_STEP = closure     what the func step's own routing left, on its
#                          extracted wires: the same repairs with smaller
#                          margins, routed the same way
#
# Cells placed before the round stay where they are: only new and resized
# cells are legalized, and only their nets lose their wires.
#
# ECO_INPUT, ECO_OUTPUT  databases; ECO_SPEF  parasitics of ECO_INPUT

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] pep_repair_lib.tcl]
source [file join [file dirname [info script]] pep_clock_lib.tcl]
pep_require {ECO_STEP ECO_INPUT ECO_SPEF}
set step $::env(ECO_STEP)

if { $step eq "extract" } {
    pep_require {RCX_RULES}
    read_db $::env(ECO_INPUT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF).nominal

    # The rules are nominal only; sign-off takes the slow corner's wires at
    # 1.12 times their capacitance and the fast corner's at 0.88, and so do
    # the SPEFs written here (every capacitance of the *CAP sections and
    # each net's total). The patterns are braced: in quotes Tcl drops the
    # backslash, "\**" then matched every line, and up to run 27 only the
    # totals were scaled, so that the round timed the slow corner's wires
    # 12% light (the dispatch's root path 0.26 ns better than sign-off).
    foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
        set in  [open $::env(ECO_SPEF).nominal r]
        set out [open $::env(ECO_SPEF).$corner w]
        set in_cap 0
        while { [gets $in line] >= 0 } {
            if { [string match {\*D_NET *} $line] } {
                set words [split $line]
                set line [join [lreplace $words end end [expr { [lindex $words end] * $factor }]]]
            } elseif { [string match {\*CAP*} $line] } {
                set in_cap 1
            } elseif { [string match {\**} $line] } {
                set in_cap 0
            } elseif { $in_cap && [string trim $line] ne "" } {
                set words [split [string trim $line]]
                set line [join [lreplace $words end end [expr { [lindex $words end] * $factor }]]]
            }
            puts $out $line
        }
        close $in
        close $out
    }
    file delete $::env(ECO_SPEF).nominal
    exit
}
if { $step ni {clock clock_slew shift func closure fix} } {
    utl::error FLW 31 "pep_eco: ECO_STEP must be extract, clock, clock_slew, shift, func, closure or fix, not $step"
}
pep_require {ECO_OUTPUT PEP_SDC PEP_SHIFT_SDC CORNERS}

# The extract step writes one SPEF a corner (ECO_SPEF.slow, .fast, .typ).
# The loader reads the first corner's for every corner, and each other
# corner's is read over it. No wire is estimated first: with placement
# estimates set, the resizer stopped inside the incremental global route
# (GRT-0703).
set corners $::env(CORNERS)
foreach corner $corners {
    if { ![file readable $::env(ECO_SPEF).$corner] } {
        utl::error FLW 32 "pep_eco: cannot read $::env(ECO_SPEF).$corner"
    }
}
pep_repair_load $::env(ECO_INPUT) [expr { $step eq "shift" ? "shift" : "func" }] $::env(ECO_SPEF).[lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    read_spef -corner $corner $::env(ECO_SPEF).$corner
}
pep_repair_report "$step, routed, extracted parasitics"

# The resizer works inside an incremental global route here; without one it
# legalized the whole chip after every hold buffer (a minute each at this
# size). The func step ends it and routes the changed nets in detail; the
# shift step writes its database with its changed nets routed globally only.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
pep_repair_begin

set hold_margin  [expr { [info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05 }]
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.10 }]

# -----------------------------------------------------------------------------
# Block clock pins
# -----------------------------------------------------------------------------

# The tree builder aims each pep_beam clock pin at the chip registers' mean
# arrival less the block's own insertion delay, on placement estimates. On
# the routed chip of run 14 the pins came 0.2 ns and 0.5 ns early, so the
# blocks' registers led the chip's. Buffers are therefore added in front of
# each pin, beside it, one at a time on the extracted wires, until the pin
# reaches its target. A pin that is late stays as it is and is reported.
if { $step eq "clock" } {
    pep_require {PEP_BLOCK_LATENCY}

    # Every routed net with loads must have parasitics before anything is
    # repaired on them. Nets between the ports and the pads have no wires.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if { $name eq "" || [string match "Found *" $name] || [llength [get_ports -quiet $name]] == 1 } {
            continue
        }
        set pin [get_pins -quiet $name]
        if { [llength $pin] != 1 } {
            utl::error FLW 39 "pep_eco: unparsed line of the annotation report: $line"
        }
        set net [get_nets -quiet -of_objects $pin]
        if { [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] } {
            continue
        }
        if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
            lappend missing $name
        }
    }
    if { [llength $missing] > 0 } {
        utl::error FLW 40 "pep_eco: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
    }
    puts "pep_eco: every routed net with loads has parasitics"

    array set block_latency $::env(PEP_BLOCK_LATENCY)
    set tolerance  [expr { [info exists ::env(ECO_BLOCK_TOLERANCE)] ? $::env(ECO_BLOCK_TOLERANCE) : 0.05 }]
    set max_stages 16

    # Chip registers on the rising edge of clk alone
    set chip_mean [pep_clock_mean clk -single_clock 1]

    set stages 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if { ![info exists block_latency($master_name)] } {
            continue
        }
        set iterm  [$inst findITerm clk]
        set name   "[$inst getName]/clk"
        set target [expr { $chip_mean - $block_latency($master_name) }]
        set before [get_property [get_pins $name] arrival_max_rise]
        set pin_box [$iterm getBBox]
        set units  [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr { double([$pin_box xMin] + [$pin_box xMax]) / 2 / $units }]
        set y [expr { double([[$inst getBBox] yMin]) / $units - 4.0 }]
        set added 0
        while { [get_property [get_pins $name] arrival_max_rise] < $target - $tolerance && $added < $max_stages } {
            incr stages
            incr added
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
                -location [list $x $y] \
                -buffer_name block_clock_$stages -net_name block_clock_net_$stages
            [$iterm getNet] setSigType CLOCK
        }
        set after [get_property [get_pins $name] arrival_max_rise]
        puts [format "pep_eco: %s target %.3f ns, was %.3f ns, now %.3f ns after %d buffers" \
            $name $target $before $after $added]
        if { $after < $target - $tolerance } {
            utl::warn FLW 37 "pep_eco: $name stays [format %.3f [expr { $target - $after }]] ns early"
        } elseif { $after > $target + $tolerance + 0.15 } {
            utl::warn FLW 38 "pep_eco: $name is [format %.3f [expr { $after - $target }]] ns late"
        }
    }

    # Clock gates whose registers come late. The tree builder takes a gate's
    # clock pin for a sink and does not count the branch below it, and on
    # run 19 (routed) a leaf's calibration registers, three buffer levels
    # below their gate, came 0.509 ns after the clk registers' mean, against
    # the specification's 0.50 ns. A gate whose latest register is more
    # than ECO_GATE_LATE ns after the mean gets its clock pin moved onto a
    # buffer of its own beside it, fed from the free-running tree net that
    # lands the gate's registers on the mean (slow corner, extracted wires;
    # the new short nets count as without wire until they are routed).
    set gate_late [expr { [info exists ::env(ECO_GATE_LATE)] ? $::env(ECO_GATE_LATE) : 0.40 }]
    set landed 0
    foreach gate [pep_clock_gates] {
        lassign $gate inst clock_pin gated_net
        set pin_name "[$inst getName]/CLK"
        set clocks [get_property [get_pins $pin_name] clocks]
        if { [llength $clocks] != 1 || [get_property $clocks full_name] ne "clk" } {
            continue
        }
        set arrivals [pep_sink_arrivals $gated_net]
        if { [llength $arrivals] == 0 } {
            utl::error FLW 42 "pep_eco: no register clock arrivals behind [$inst getName]"
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        if { $latest - $chip_mean <= $gate_late } {
            continue
        }
        set shift  [expr { [pep_mean $arrivals] - $chip_mean }]
        set target [expr { [pep_arrival $clock_pin] - $shift }]
        set before [pep_arrival $clock_pin]
        set best   [pep_land_pin $clock_pin $target clk gate_landing]
        set arrivals [pep_sink_arrivals $gated_net]
        incr landed
        puts [format "pep_eco: %s latest register %+.3f ns from the mean; pin target %.3f ns, was %.3f ns, now %.3f ns from %s; latest now %+.3f ns" \
            $pin_name [expr { $latest - $chip_mean }] $target $before [pep_arrival $clock_pin] [$best getName] \
            [expr { [tcl::mathfunc::max {*}$arrivals] - $chip_mean }]]
    }
    puts "pep_eco: $landed clock gates moved onto earlier tree nets (latest register over $gate_late ns after the mean)"
    pep_repair_finish
    global_route -end_incremental
    orfs_write_db $::env(ECO_OUTPUT)
    exit
}

if { $step eq "shift" } {
    # Test clock inputs that the shift session after the tree left late
    # (pep_shift_hold.tcl) are landed again on the extracted wires.
    set mux_late [expr { [info exists ::env(ECO_MUX_LATE)] ? $::env(ECO_MUX_LATE) : 0.30 }]
    pep_land_test_clocks $mux_late

    # Shift runs at 25 MHz, but each output has only the 10 ns between the
    # falling edge's budget and the output delay, and on run 25 out_valid
    # missed by 0.077 ns at sign-off's slow corner (its register 1,050 um
    # above its pad). Setup is therefore repaired here too, before hold.
    if { [sta::worst_slack -max] < $setup_margin } {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    }
    pep_repair_shift_hold $hold_margin
    pep_repair_finish
    global_route -end_incremental
    orfs_write_db $::env(ECO_OUTPUT)
    exit
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# The routing layers are those of set_routing_layers above. With fill set,
# filler cells go in after the antenna repair.
proc ::pep_route_changed { step fill } {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${step}_congestion.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/${step}_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route {*}$route_args

    set antenna_rounds 0
    while { [check_antennas] && $antenna_rounds < 3 } {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${step}_antennas.log

    # The final fillers are the widest that fit. Each 1 or 2 um filler adds a
    # tooth of Activ to the tie strip along its row, and the kit's Act.c rule
    # runs in time that grows with the square of such a strip's corners: with
    # only those two sizes it took over 8,000 s of the chip's DRC, against
    # 2,806 s on a copy tiled with the wider ones first (8 and 4 um fillers
    # have only the rails, like the 2 um one).
    if { $fill } {
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    }
    global_connect
    check_placement -verbose
    if { ![design_is_routed] } {
        utl::error FLW 33 "pep_eco: the design has unrouted nets after the $step step"
    }
}

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Clock pins at the far end of a long tree net: on the first routed chips two
# FIFO write-side registers hung on a trunk net of the port tree and saw
# 175 ps of clock slew at the typical corner, where sign-off allows 150 ps.
# This session has the typical corner alone, and each clock net with a pin
# over ECO_CLOCK_SLEW gets a copy of its driver beside those pins, fed from
# the driver's own input net, so that they keep their level of the tree.
# (Run 25 judged at the slow corner against 0.15 ns and put a buffer in
# front of each such pin, which left 7 of leaf 5's item registers a stage
# late, and hold missed there by 0.178 ns at sign-off.) A driver whose
# input net is full, or that is no buffer, gets a buffer at those pins'
# centre instead. The changed nets are then routed in detail, so that the
# next sessions read them extracted.
if { $step eq "clock_slew" } {
    if { $corners ne "typ" } {
        utl::error FLW 43 "pep_eco: the clock_slew step runs with CORNERS = typ alone, not $corners"
    }
    set bar   [expr { [info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.135 }]
    set block [ord::get_db_block]
    set slow  [dict create]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if { $slew eq "" || $slew <= $bar } {
                continue
            }
            set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net   [$iterm getNet]
            if { ![dict exists $slow [$net getName]] || [lsearch -exact [dict get $slow [$net getName]] $iterm] < 0 } {
                dict lappend slow [$net getName] $iterm
            }
            puts [format "pep_eco: %s has %.3f ns of clock slew at the typical corner" [get_full_name $pin] $slew]
        }
    }

    set copies  0
    set buffers 0
    foreach name [lsort [dict keys $slow]] {
        set net    [$block findNet $name]
        set pins   [dict get $slow $name]
        if { $net eq "NULL" } {
            utl::error FLW 44 "pep_eco: clock net $name went before its pins were moved"
        }
        set driver [pep_net_driver $net]
        set xs {}
        set ys {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
        set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
        set upper ""
        if { $driver ne "" && [pep_is_clock_buffer [$driver getInst]] } {
            set upper [pep_input_net [$driver getInst]]
        }
        if { $upper ne "" && [pep_net_driver $upper] ne "" && [pep_load_count $upper] < 8 } {
            incr copies
            set copy_name "clock_copy_$copies"
            pep_feed_pin [lindex $pins 0] $upper $copy_name
            set copy_net [$block findNet "${copy_name}_net"]
            foreach iterm [lrange $pins 1 end] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            [$block findInst $copy_name] setLocation $x $y
            set left [pep_load_count $net]
            if { $left == 0 } {
                pep_prune $net
            }
            puts "pep_eco: $name: [llength $pins] pins onto $copy_name beside them, fed from [$upper getName]; $left pins left on the net"
        } else {
            incr buffers
            set units [[ord::get_db_tech] getDbUnitsPerMicron]
            set loads [lmap iterm $pins { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
                -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
                -buffer_name clock_slew_$buffers -net_name clock_slew_net_$buffers
            [[lindex $pins 0] getNet] setSigType CLOCK
            puts "pep_eco: $name: [llength $pins] pins onto buffer clock_slew_$buffers beside them"
        }
    }
    puts "pep_eco: $copies clock drivers copied, $buffers clock buffers added (typical corner, bar $bar ns)"
    pep_repair_finish
    pep_route_changed $step 0
    orfs_write_db $::env(ECO_OUTPUT)
    exit
}

# -----------------------------------------------------------------------------
# Last setup fix
# -----------------------------------------------------------------------------

# Each session above judges on wires that its own edits and routing then
# move, so the round ends with a session on a fresh extraction of the
# closure's result. It only resizes cells on setup paths under the margin,
# so that its own changes to the wires stay small, and routes the changed
# nets.
if { $step eq "fix" } {
    if { [sta::worst_slack -max] < $setup_margin } {
        report_checks -path_delay max -format full_clock_expanded -digits 3
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -repair_tns 100 -verbose
    }
    pep_repair_finish
    pep_route_changed $step 1
    pep_repair_report "$step, after the fix (placement estimates for the changed nets)"
    orfs_write_db $::env(ECO_OUTPUT)
    exit
}

# SRAM inputs whose driver sits on the far side of the macro: the FIFOs'
# pins face north, and a write-address or write-data register placed south
# of its FIFO reaches the pin by a wire over or around it, which gave up to
# 2.4 ns of slew at sign-off against the pin's 0.595 ns. The resizer's
# buffers on such a net land over the macro and are legalized beside it, and
# the wire to the pin stays long. Each SRAM input over ECO_MACRO_SLEW (slow
# corner, extracted) therefore gets a buffer just outside the macro's edge
# at the pin, so that only that short wire loads the pin.
set ::pep_macro_slew [expr { [info exists ::env(ECO_MACRO_SLEW)] ? $::env(ECO_MACRO_SLEW) : 0.40 }]
set ::pep_macro_buffers 0

proc pep_macro_inputs { span_um } {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if { ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if { $pin eq "NULL" || $pin eq "" } {
                utl::error FLW 35 "pep_eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
            set span 0.0
            if { $span_um > 0 } {
                set xs {}
                set ys {}
                foreach other [[$iterm getNet] getITerms] {
                    set other_box [$other getBBox]
                    lappend xs [$other_box xMin]
                    lappend ys [$other_box yMin]
                }
                set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units }]
            }
            if { $slew <= $::pep_macro_slew && ($span_um <= 0 || $span <= $span_um) } {
                continue
            }
            # Just outside the macro edge nearest the pin
            set pin_box [$iterm getBBox]
            set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
            set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
            set gap [expr { 3 * $units }]
            set edges [list [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $gap }]] \
                            [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $gap }]] \
                            [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $gap }] $y] \
                            [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $gap }] $y]]
            lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
            incr ::pep_macro_buffers
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                -location [list [expr { double($bx) / $units }] [expr { double($by) / $units }]] \
                -buffer_name macro_input_$::pep_macro_buffers -net_name macro_input_net_$::pep_macro_buffers
            puts [format "pep_eco: %s/%s had %.3f ns of slew: buffer macro_input_%d beside it" \
                [$inst getName] [[$iterm getMTerm] getName] $slew $::pep_macro_buffers]
        }
    }
}

pep_macro_inputs 0

# Slew, capacitance and fanout on the extracted wires. The resizer gives a
# net that it creates no parasitics while the others come from the SPEF, so
# its own new nets count as short; the SRAM inputs that the extracted wires
# showed long are therefore buffered first, above. (Estimates from the
# global route or the placement, tried for the new nets, stopped the
# resizer inside the incremental global route with RSZ-0074 and GRT-0703,
# as did a repair of slew after one of setup.) test_mode is held by case
# analysis in both modes, and the resizer does not buffer a net under case
# analysis, which left the test_mode pad driving the whole net (2.0 ns of
# slew at sign-off), so the case is lifted for this repair.
#
# The hold buffers of the shift repairs (and the flow's) keep their cells:
# on run 13 the slew repair swapped one delay cell behind tdc_b_valid for a
# buffer, and shift hold missed by 0.14 ns there at sign-off. (Marked
# dont_touch, they stopped the resizer with RSZ-3006 where it buffered a net
# that they load.) Each one's cell is noted here and given back after the
# repairs.
array set hold_master {}
foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "hold*" [$inst getName]] } {
        set hold_master([$inst getName]) [[$inst getMaster] getName]
    }
}
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]
pep_repair_report "$step, slew repaired"

# Setup, then hold, on the extracted parasitics: placement and global-route
# estimates both read the scan path into u_beam_a better than sign-off did.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set restored 0
foreach name [array names hold_master] {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } {
        continue
    }
    if { [[$inst getMaster] getName] ne $hold_master($name) } {
        $inst swapMaster [[ord::get_db] findMaster $hold_master($name)]
        incr restored
    }
}
puts "pep_eco: $restored hold buffers given back their cells"

# The timing repairs move and resize drivers of SRAM inputs too, and a net
# that the resizer made has no parasitics yet, so it looks short. On run 19's
# first routed chip a read address shared with logic 300 um away was left at
# 1.41 ns of slew at sign-off. The inputs are looked at once more, and an
# input whose net spans more than 200 um is given its own buffer as well.
pep_macro_inputs 200
pep_repair_finish

pep_route_changed $step 1

estimate_parasitics -placement
pep_repair_report "$step, after the round (placement estimates)"

# Written before any extraction, which would drop the router's patches
orfs_write_db $::env(ECO_OUTPUT)
