# =============================================================================
# pep_shift_hold.tcl : hold and removal in shift mode, after the tree
# =============================================================================

# The flow repairs in func mode, where crossings are asynchronous and the
# reset synchronizers are in use. In shift every register clock comes from
# clk, so crossings become same-clock paths, the inputs count from the pin
# edge and rst_n reaches every register directly: hold and removal miss by
# up to 2.4 ns. This session repairs them on placement estimates, with the
# shift constraints as sign-off reads them, before global routing.
#
# ECO_INPUT, ECO_OUTPUT  databases (4_1_cts.odb in, 4_cts.odb out)

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] pep_repair_lib.tcl]
source [file join [file dirname [info script]] pep_clock_lib.tcl]
pep_require {ECO_INPUT ECO_OUTPUT PEP_SDC PEP_SHIFT_SDC}

pep_repair_load $::env(ECO_INPUT) shift ""
pep_repair_report "shift, after the tree"
pep_repair_begin

# The clock muxes' test inputs are landed before the hold repair, so that
# the delay put on each TDC data input is sized against the shift clock that
# the repair round would otherwise set only after routing. Cells added there
# stay, and func setup pays them.
if { [pep_land_test_clocks [expr { [info exists ::env(ECO_MUX_LATE)] ? $::env(ECO_MUX_LATE) : 0.30 }]] > 0 } {
    estimate_parasitics -placement
    pep_repair_report "shift, test clock inputs landed"
}

pep_repair_shift_hold [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05 }]
pep_repair_finish
estimate_parasitics -placement
pep_repair_report "shift, after the repair"
orfs_write_db $::env(ECO_OUTPUT)
