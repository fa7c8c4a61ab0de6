# =============================================================================
# pep_chip_vs_1_0.toml : chip layout against release 1.0's synthesis
# =============================================================================

# Run for equiv alone. The chip's own configuration fixes files.synth to the
# current synthesis, and an included value cannot be replaced, so only the
# limits are included and the settings that equiv reads are repeated here.
include = "signoff/pep_chip.limits.toml"
design  = "designs/pep_chip.json"

# Release 1.0's netlist comes from make release-1.0-netlist.
[files]
synth = "build/release_1_0/src/build/pep_chip/results/1_2_yosys.v"
odb   = "build/pep_chip/results/6_final.odb"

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
# Scan and test mode
# =============================================================================

# Release 1.0 has no clock gates in the chip, and a gate's test enable
# passes the clock in test mode, so test_mode is held low as well. Test mode
# is compared against the current RTL by the chip's own configuration.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_core/u_beam_a/scan_in" = 0, "u_core/u_beam_b/scan_in" = 0 }
ports  = ["scan_in*", "scan_en", "scan_out*"]
stage  = "layout"
reason = "scan flops, the chip's part of both chains and the lockup latches are added by the flow after synthesis, and the clock gates' test enables are new since release 1.0; the comparison with release 1.0 is made in the functional mode, test_mode and scan_en low"
