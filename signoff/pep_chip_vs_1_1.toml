# =============================================================================
# pep_chip_vs_1_1.toml : chip layout against release 1.1's synthesis
# =============================================================================

# Run for equiv alone. Only the limits are included, because the chip's own
# configuration fixes files.synth to the current synthesis and an included
# value cannot be replaced.
include = "signoff/pep_chip.limits.toml"
design  = "designs/pep_chip.json"

# Release 1.1's netlist comes from make release-1.1-netlist.
[files]
synth = "build/release_1_1/src/build/pep_chip/results/1_2_yosys.v"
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
# Scan and self-test
# =============================================================================

# Release 1.1 has the same clock gates and test clock muxes, so test_mode is
# left free and compared in both states.
[[inserted]]
hold   = { scan_en = 0, "u_core/u_beam_a/scan_in" = 0, "u_core/u_beam_b/scan_in" = 0 }
ports  = ["scan_in*", "scan_en", "scan_out*"]
stage  = "layout"
reason = "scan flops, the chip's part of both chains and the lockup latches are added by the flow after synthesis; each block's scan input then comes from the chain, and a block reads it only in shift"

# The FIFO controller is held in its state after reset by tying the D pin of
# each register that synthesis names after its RTL register ($_DFF) to 0. A
# bare * would also catch the D input of four-input gates. The few state
# bits that the FSM recoding leaves with generated names stay free, as does
# the idle bit, which resets to 1.
[[inserted]]
hold   = { "u_core/u_mbist/*$_DFF*/D" = 0 }
ports  = []
stage  = "layout"
reason = "the memory self-test is new since release 1.1; the comparison is made with its controller idle, as after reset with no start"
