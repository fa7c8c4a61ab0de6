# =============================================================================
# pep_chip_vs_1_2.toml : changed chip against release 1.2's final netlist
# =============================================================================

# Release 1.3 only. Its inputs are built by the ECO stages, which run at
# commit ba9af3f (README, section 5).

# Run for equiv alone. The ECO's chip is compared with release 1.2's own
# final netlist, so with CONTROL[4] held at its reset value the two must be
# equal. Only the limits are included and the settings that equiv reads are
# repeated here, since an included value cannot be replaced.
include = "signoff/pep_chip.limits.toml"
design  = "designs/pep_chip.json"

# Release 1.2's final netlist is written by the flow from its 6_final.odb.
[files]
synth = "build/pep_chip/results/6_final.v"
odb   = "build/pep_chip_eco/results/6_final.odb"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "pep_beam"
lef  = "build/pep_beam/results/pep_beam.lef"
gds  = "build/pep_beam/results/6_final.gds"
lib  = { slow = "build/pep_beam/results/pep_beam_slow.lib", typical = "build/pep_beam/results/pep_beam_typ.lib", fast = "build/pep_beam/results/pep_beam_fast.lib" }

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/pep_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pep_chip_shift.sdc"]

# =============================================================================
# Corners: the pad ring's own Liberty
# =============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# =============================================================================
# New register held in reset
# =============================================================================

# The spare flop that holds CONTROL[4] has its clock and reset pins tied low
# in release 1.2, and on the global registers' gated clock and the core
# reset in the changed chip, so both pins are held low here and both designs
# give it the same clock and reset. equiv starts a register from any state
# matched between the designs, and the flop has no partner whose state
# could pin it, so the three spare inputs that read its output are held at
# its reset value, 0, as well; in release 1.2 they are tied low. scan_en is
# low because the flop also joins scan chain 1, which changes scan_out[1]
# in shift.
[[inserted]]
hold   = { scan_en = 0, "spare_48_flop_0/CLK" = 0, "spare_48_flop_0/RESET_B" = 0, "spare_47_a21oi_0/A1" = 0, "spare_47_xnor2_0/A" = 0, "spare_47_mux2_0/A1" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "CONTROL[4] held at its reset value, 0, and its spare flop's clock and reset held as in release 1.2; scan_en low because the flop joins chain 1, which changes scan_out[1] in shift"
